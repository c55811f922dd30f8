# DRIVERS AND LOADS
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
    source [file join [file dirname [info script]] dds_top.drivers.sdc]
}
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fab_clk]
set sample [at_mean_arrival smp_clk]

# FABRIC CLOCK: AHB-LITE SLAVE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 5.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_output_delay {*}$fabric -max 5.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# FABRIC CLOCK: HRESETN
set_input_delay {*}$fabric -max 5.0 [get_ports fab_rst_n]
set_input_delay {*}$fabric -min 0.0 [get_ports fab_rst_n]

# FABRIC CLOCK: ELECTRODE BUS
set ebus_inputs [get_ports {ebus_in_data[*] ebus_in_valid ebus_out_ready}]
set_input_delay {*}$fabric -max 4.5 $ebus_inputs
set_input_delay {*}$fabric -min 0.0 $ebus_inputs
set ebus_outputs [get_ports {ebus_out_data[*] ebus_out_valid ebus_in_ready}]
set_output_delay {*}$fabric -max 4.0 $ebus_outputs
set_output_delay {*}$fabric -min 0.0 $ebus_outputs

# RESET CROSSINGS
# Each bound below holds in both modes.

# smp_rst_n is asynchronous to both clocks and is released through a reset synchronizer in each domain,
# so only its wire is bounded, to one sample period.
set_max_delay $smp_period -ignore_clock_latency -from [get_ports smp_rst_n]
set_false_path -hold -from [get_ports smp_rst_n] ;# an asynchronous pin has no hold relation
# fab_rst_n also empties the ring's sample side through a reset synchronizer on smp_clk, which is asynchronous to it,
# so its wire into that domain is bounded to one fabric period.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_clocks smp_clk]
set_false_path -hold -from [get_ports fab_rst_n] -to [get_clocks smp_clk] ;# asynchronous clocks have no hold relation

# CLOCK-DOMAIN CROSSINGS
# Every crossing ends on a synchronizer's first stage or on a register that loads only after a synchronized
# toggle, so only the wire is bounded, to the sample period, the shorter one, from the launching register.
set smp_synchronizers [get_cells {u_ring.u_wr_gray_sync.meta* u_ring.u_fab_open_sync.meta* u_lead.u_req_sync.meta* u_snapshot.u_ack_sync.meta*}]
set fab_synchronizers [get_cells {u_ring.u_rd_gray_sync.meta* u_ring.u_open_sync.meta* u_lead.u_ack_sync.meta* u_snapshot.u_req_sync.meta*}]
set lead_copy [get_cells {u_lead.lead_smp*}]
set mirrors [get_cells {u_snapshot.mirror_* u_snapshot.late_changed* u_snapshot.mismatch_changed* u_snapshot.stray_changed*}]

# Write pointer in Gray code, the fabric side's open flag and the handshake toggles into synchronizers on smp_clk.
set_max_delay $smp_period -ignore_clock_latency -from [get_clocks fab_clk] -to $smp_synchronizers
set_false_path -hold -from [get_clocks fab_clk] -to $smp_synchronizers ;# asynchronous clocks have no hold relation

# Read pointer in Gray code, the sample side's open flag and the handshake toggles into synchronizers on fab_clk.
set_max_delay $smp_period -ignore_clock_latency -from [get_clocks smp_clk] -to $fab_synchronizers
set_false_path -hold -from [get_clocks smp_clk] -to $fab_synchronizers ;# asynchronous clocks have no hold relation

# LEAD is held in the handshake's own fabric copy from its request toggle until the acknowledgement returns,
# and the sample copy loads two smp_clk edges after the toggle reaches its synchronizer.
set_max_delay $smp_period -ignore_clock_latency -from [get_clocks fab_clk] -to $lead_copy
set_false_path -hold -from [get_clocks fab_clk] -to $lead_copy ;# asynchronous clocks have no hold relation

# The snapshot is held from its request toggle until the acknowledgement, and the fabric mirrors and their
# change flags load only when the synchronized toggle lands.
set_max_delay $smp_period -ignore_clock_latency -from [get_clocks smp_clk] -to $mirrors
set_false_path -hold -from [get_clocks smp_clk] -to $mirrors ;# asynchronous clocks have no hold relation

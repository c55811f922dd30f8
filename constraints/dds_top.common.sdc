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

# SAMPLE CLOCK: SAMPLES AND SYNC
# The DAC sends smp_clk beside these pins, so they are timed from the clock pin and not from the registers.
set_output_delay -clock smp_clk -max 2.6 [get_ports {smp_data[*]}]
set_output_delay -clock smp_clk -min 0.0 [get_ports {smp_data[*]}]
set_input_delay -clock smp_clk -max 3.0 [get_ports smp_sync]
set_input_delay -clock smp_clk -min 0.0 [get_ports smp_sync]

# RESET CROSSINGS
# smp_rst_n is asynchronous to both clocks and is released through a reset synchronizer in each domain,
# so only its wire is bounded, to one sample period.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports smp_rst_n]
set_false_path -hold -from [get_ports smp_rst_n] ;# an asynchronous pin has no hold relation
# fab_rst_n also empties the ring's sample side through a reset synchronizer on smp_clk, which is asynchronous to it.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_clocks smp_clk]
set_false_path -hold -from [get_ports fab_rst_n] -to [get_clocks smp_clk] ;# asynchronous clocks have no hold relation

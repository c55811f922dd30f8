set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# CHIP
# A chip top that only instantiates the block reads its abstract and its timing view of one corner,
# and places it as a macro.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(HANDOFF_LEF)
foreach lib $::env(LIBS_[string toupper $corner]) { read_liberty $lib }
read_liberty $::env(HANDOFF_LIB)
read_verilog $::env(HANDOFF_WRAPPER)
link_design chip
set block [ord::get_db_block]
set macro [[$block findInst u_dds] getMaster]
set margin 100
set chip_width [expr { [ord::dbu_to_microns [$macro getWidth]] + 2 * $margin }]
set chip_height [expr { [ord::dbu_to_microns [$macro getHeight]] + 2 * $margin }]
initialize_floorplan -die_area [list 0 0 $chip_width $chip_height] -core_area [list 10 10 [expr { $chip_width - 10 }] [expr { $chip_height - 10 }]] -site CoreSite
make_tracks
place_macro -macro_name u_dds -location [list $margin $margin] -orientation R0

# CLOCKS
# The block's insertion delay is inside its view, so the chip brings each clock to the pin ideal.
# The sample clock's period, its setup uncertainty and the scan budget are the grade's.
create_clock -name smp_clk -period $::env(HANDOFF_SMP_PERIOD) [get_ports smp_clk]
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup $::env(HANDOFF_SMP_UNCERTAINTY) [get_clocks smp_clk]
set_clock_uncertainty -setup 0.300 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.050 [get_clocks {smp_clk fab_clk}]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# BUDGETS
# The fabric-clocked budgets count from the block's register nearest the mean clock arrival, so the
# chip adds that register's late arrival to a launch and its early arrival to a capture. The sample
# pins count from the clock pin.
set file [open $::env(HANDOFF_ARRIVALS)]
foreach line [split [read $file] \n] {
  if { [lindex $line 0] eq "reference" } {
    set early([lindex $line 1]) [lindex $line 3]
    set late([lindex $line 1]) [lindex $line 4]
  }
}
close $file
proc budget { clock direction value ports } {
  set ports [get_ports $ports]
  if { $direction eq "in" } {
    set_input_delay -clock $clock -max [expr { $value + $::late($clock) }] $ports
    set_input_delay -clock $clock -min $::early($clock) $ports
  } else {
    set_output_delay -clock $clock -max [expr { $value - $::early($clock) }] $ports
    set_output_delay -clock $clock -min [expr { -$::late($clock) }] $ports
  }
}
budget fab_clk in 5.0 {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fab_rst_n}
budget fab_clk out 5.0 {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}
budget fab_clk in 4.5 {ebus_in_data[*] ebus_in_valid ebus_out_ready}
budget fab_clk out 4.0 {ebus_out_data[*] ebus_out_valid ebus_in_ready}
budget smp_clk in $::env(HANDOFF_SCAN_BUDGET) {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}
budget smp_clk out $::env(HANDOFF_SCAN_BUDGET) {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}
budget fab_clk in 2.5 {scan_in[10] scan_in[11]}
budget fab_clk out 2.5 {scan_out[10] scan_out[11]}
set_output_delay -clock smp_clk -max 2.6 [get_ports {smp_data[*]}]
set_output_delay -clock smp_clk -min 0.0 [get_ports {smp_data[*]}]
set_input_delay -clock smp_clk -max 3.0 [get_ports smp_sync]
set_input_delay -clock smp_clk -min 0.0 [get_ports smp_sync]

# RESETS
# A timing view carries no path exception, so the chip gives the reset crossings the block's own.
set_max_delay $::env(HANDOFF_SMP_PERIOD) -ignore_clock_latency -from [get_ports smp_rst_n]
set_false_path -hold -from [get_ports smp_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_clocks smp_clk]
set_false_path -hold -from [get_ports fab_rst_n] -to [get_clocks smp_clk]

# PORT SLACKS
set file [open $out w]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_name $port }]] {
  set object [get_ports $port]
  puts $file [format "port %s %s %s %s" $port [get_property $object direction] \
    [get_property $object slack_max] [get_property $object slack_min]]
}
close $file

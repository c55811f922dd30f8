set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/spares/$design_top.odb
set out $::env(FLOW_BUILD)/place
source flow/common/setup.tcl

# RULES OF THE MASK SET
source $::env(FLOW_BUILD)/rules/rules.tcl

# GLOBAL PLACEMENT
# Placement goes by wire length, and timing is left to the repairs below.
global_placement -density 0.68 -skip_initial_place -skip_io

# DESIGN REPAIR
# Every port gets a buffer at the pin, and scan_en gets its own buffer tree here.
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
foreach corner { slow fast } {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 > $out/hold_$corner.rpt
}
set report [open $out/timing.rpt w]
foreach corner { slow fast } {
  puts $report [format "%s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/drv.rpt
report_design_area > $out/area.rpt

# Utilization is standard-cell area over the rows, which cover the core outside macros and halos.
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } { continue }
  incr cells
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / 1e6 }]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [$box dx] * [$box dy] / 1e6 }]
}
set report [open $out/placed.rpt w]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "row_area_um2 %.0f" $row_area]
puts $report [format "utilization_pct %.1f" [expr { 100 * $cell_area / $row_area }]]
close $report

write_db $out/$design_top.odb
write_def $out/$design_top.def
write_verilog $out/$design_top.v

# CONGESTION
# A trial global route, not saved, shows whether the placement will route. The adjustments
# leave Metal2 and Metal3 room for pin access, which the detailed router needs on this kit.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion -congestion_report_file $out/congestion.rpt

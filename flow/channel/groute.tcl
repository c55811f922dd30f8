set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/cts/$design_top.odb
set out $::env(FLOW_BUILD)/groute
source flow/common/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# RULES OF THE MASK SET
source $::env(FLOW_BUILD)/rules/rules.tcl

# LAYERS
# Partition signals stay below TopMetal1, which holds the supply pins. Metal2 and Metal3 keep
# room for pin access, which the detailed router needs on this kit, and every fourth Metal5
# track is already taken out by the reserved-track obstructions.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# CLOCK TRUNKS
source flow/common/trunks.tcl
hold_trunk_layers

# GLOBAL ROUTE
global_route -congestion_report_file $out/congestion.rpt

# TIMING REPAIR
# Global routes give the first wires on real layers, so slew and timing are repaired again
# against them, and the touched nets are routed anew.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.45
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt

# ANTENNAS
# Diodes go in on the global routes, so that the detailed router has little left to bridge.
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_antenna.rpt
check_placement

# REPORTS
estimate_parasitics -global_routing
foreach corner { slow fast } {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold_$corner.rpt
}
set report [open $out/timing.rpt w]
foreach corner { slow fast } {
  puts $report [format "%s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/drv.rpt
source flow/common/clock_report.tcl
clock_report $out/clock.rpt
source flow/channel/clock_spread.tcl
clock_spread $out/clock_spread.rpt

write_db $out/$design_top.odb

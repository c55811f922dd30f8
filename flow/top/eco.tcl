set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/fill/$design_top.odb
set out $::env(FLOW_BUILD)/eco
source flow/common/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_BUILD)/rules/rules.tcl
source flow/top/band.tcl
set block [ord::get_db_block]

# EXTRACTED TIMING
source flow/common/extract.tcl
# Slack under these margins counts as a miss, which leaves room for the sign-off's own timer.
set setup_margin 0.05
set hold_margin 0.03
proc misses { } {
  set count 0
  foreach corner { slow fast } {
    if { [worst_slack -max -corner $corner] < $::setup_margin } { incr count }
    if { [worst_slack -min -corner $corner] < $::hold_margin } { incr count }
  }
  foreach check { max_slew max_capacitance max_fanout } {
    incr count [sta::${check}_violation_count]
  }
  return $count
}
proc summary { file } {
  report_checks -corner slow -path_delay max -group_path_count 5 -fields {cap slew} -format full_clock_expanded > [file rootname $file]_setup_slow.rpt
  report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > [file rootname $file]_hold_fast.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [file rootname $file]_drv.rpt
  set report [open $file w]
  foreach corner { slow fast } {
    puts $report [format "%s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  foreach check { max_slew max_capacitance max_fanout } {
    puts $report "$check [sta::${check}_violation_count]"
  }
  close $report
}
extract_corners $out before
summary $out/before.rpt

# REPAIR ROUND
# Only a layout that misses gets a round: the fill makes way, repairs work on extracted wires, and
# only the touched nets are routed again, with another antenna check, before the fill comes back.
if { [misses] > 0 } {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  adopt_band_cells
  detailed_placement
  global_route -end_incremental
  source flow/common/trunks.tcl
  hold_trunk_layers
  source flow/top/mouth.tcl
  hold_mouth_layers
  set_routing_layers -signal Metal2-Metal5
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $out/route_drc.rpt -verbose 1
  if { [check_antennas -report_file $out/antenna.rpt] > 0 } {
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 20
    adopt_band_cells
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $out/route_drc.rpt -verbose 1
  }
  reroute_trunk_strays $out/route_drc.rpt
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  extract_corners $out after
}
summary $out/after.rpt

write_db $out/$design_top.odb

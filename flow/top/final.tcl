set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/eco/$design_top.odb
set out $::env(FLOW_BUILD)/final
source flow/common/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# LAYOUT
# The DEF and the netlist are written before extraction, which drops the router's patches.
write_db $out/$design_top.odb
write_def $out/$design_top.def
write_verilog $out/$design_top.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/${design_top}_power.v

# CHECKS
check_placement
check_antennas -report_file $out/antenna.rpt
detailed_route -check_only -output_drc $out/route_drc.rpt

# EXTRACTED TIMING
source flow/common/extract.tcl
extract_corners $out $design_top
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

# SCAN ENABLE TREE
# The buffers and inverters between the scan_en port and its loads, by level, with the largest
# fanout.
set report [open $out/scan_en.rpt w]
set level 0
set nets [list [[$block findBTerm scan_en] getNet]]
while { [llength $nets] > 0 } {
  set next {}
  set loads 0
  set widest 0
  foreach net $nets {
    set fanout 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      incr fanout
      incr loads
      set master [[$iterm getInst] getMaster]
      if { [string match sg13g2_buf_* [$master getName]] } {
        lappend next [[[$iterm getInst] findITerm X] getNet]
      } elseif { [string match sg13g2_inv_* [$master getName]] } {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set widest [expr { max($widest, $fanout) }]
  }
  puts $report [format "level %d nets %d loads %d drivers_below %d widest_fanout %d" $level [llength $nets] $loads [llength $next] $widest]
  set nets $next
  incr level
}
close $report

# AREA
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match sg13g2_fill_* [$master getName]] } { continue }
  incr cells
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / 1e6 }]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [$box dx] * [$box dy] / 1e6 }]
}
set die [$block getDieArea]
set report [open $out/placed.rpt w]
puts $report [format "die_um %.2f x %.2f" [expr { [$die dx] / 1000.0 }] [expr { [$die dy] / 1000.0 }]]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "row_area_um2 %.0f" $row_area]
puts $report [format "utilization_pct %.1f" [expr { 100 * $cell_area / $row_area }]]
close $report

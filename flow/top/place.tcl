set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/spares/$design_top.odb
set out $::env(FLOW_BUILD)/place
source flow/common/setup.tcl
set block [ord::get_db_block]

# RULES OF THE MASK SET
# Padding and the trunk layers live in the session, so they are set again here.
source $::env(FLOW_BUILD)/rules/rules.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.68 -skip_io

# PORT BUFFERS
# Every port that switches meets a buffer before any logic, so that the wire outside sees one
# known load and driver. The clock ports get their buffers with the trunks.
buffer_ports -inputs -outputs

# ELECTRODE BUS INPUTS
# The bus's input registers sit behind their stage's clock gate and clock about 0.19 ns after the
# fabric mean that the minimum input delay counts from, and their data path is 0.15 ns. Their port
# buffers are delay cells, kept from sizing, which give the hold check about 0.08 ns at the fast
# corner out of 3.5 ns of setup budget.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd2_1]
set delayed 0
foreach bterm [$block getBTerms] {
  if { ![string match ebus_in_* [$bterm getName]] || [$bterm getIoType] ne "INPUT" } { continue }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      $inst swapMaster $delay_master
      $inst setDoNotTouch 1
      incr delayed
    }
  }
}
puts "electrode bus inputs: $delayed delay cells"

# CONTROL NETS
source flow/top/control_trees.tcl
build_control_trees

# REPAIR
# Both corners are loaded, so repair sees slew and capacitance at the slow one and delay at both.
estimate_parasitics -placement
repair_design
repair_timing -setup

# RING BAND
source flow/top/band.tcl

# Timing repair resizes and moves drivers, and buffers move into the band, so slew and load are
# repaired once more after each, and setup last.
repair_design
adopt_band_cells
detailed_placement
repair_design
adopt_band_cells
detailed_placement
repair_timing -setup

# AREA RECOVERY
# Repair sizes up on the first estimate, and paths with slack to spare give that back. The margin
# lies under the placement's worst slack (about 0.58 ns at 150 MHz): at 0.8 ns, over it, the step
# took every change back and recovered nothing, and the top placed 60.0% to 60.1% against its
# bound of 60.0%. The tree and global-route stages repair setup again against their own margins.
# The wires are estimated afresh on the legal placement first.
estimate_parasitics -placement
repair_timing -recover_power 50 -setup_margin 0.5
adopt_band_cells
detailed_placement

# REVISION BITS
source flow/top/revision.tcl
place_revision_pairs
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out/$design_top.odb
write_def $out/$design_top.def
write_verilog $out/$design_top.v

# CELLS AND AREA
# Utilization counts standard cells with their scan flops and without padding, over the rows
# left between the macros, the partitions and their halos.
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } { continue }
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

# TIMING BY CLOCK
proc clock_slack { clock corner } {
  with_output_to_variable text { report_checks -path_delay max -path_group $clock -corner $corner \
    -format end -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint }
  set worst ""
  set total 0.0
  foreach line [split $text \n] {
    if { [llength $line] != 6 || ![string is double -strict [lindex $line 4]] } { continue }
    set slack [lindex $line 4]
    if { $worst eq "" || $slack < $worst } { set worst $slack }
    if { $slack < 0 } { set total [expr { $total + $slack }] }
  }
  return [list $worst $total]
}
set report [open $out/timing.rpt w]
foreach clock { smp_clk fab_clk } {
  lassign [clock_slack $clock slow] worst total
  puts $report [format "%s slow wns %.3f tns %.3f" $clock $worst $total]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields { slew cap fanout } > $out/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $out/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/drv.rpt
report_design_area

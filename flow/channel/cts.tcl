set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/place/$design_top.odb
set out $::env(FLOW_BUILD)/cts
source flow/common/setup.tcl
set block [ord::get_db_block]

# RULES OF THE MASK SET
source $::env(FLOW_BUILD)/rules/rules.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds clock nets too, so no leaf buffer drives more than 8 sinks.
# The skew bound keeps the tree builder from spending skew on data paths, which would leave
# the port registers apart from the mean arrival that the port budgets count from. Without a
# diameter, a cluster took in a FIFO register 170 um from its buffer, whose clock pin then
# broke the slew limit.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -max_skew 0.15

# SRAM CLOCK OFFSET
# The SRAM inputs need up to 1.1 ns of hold at the slow corner. Their clock pins are therefore
# taken off the tree and driven from the clock port through a branch of their own, two strong
# buffers towards the SRAMs and then one beside each SRAM, which clocks them about 0.5 ns ahead
# of the registers. Their read data gains as much setup, and their write paths, which have
# over 2 ns of slack, give it up.
proc clock_buffer { name master input x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  return $net
}

set srams {}
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set clock_pins {}
  set x 0
  set y 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } { continue }
    lappend clock_pins $iterm
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  if { [llength $clock_pins] == 0 } { error "SRAM [$inst getName] has no pin on the clock tree" }
  set x [expr { $x / [llength $clock_pins] }]
  set y [expr { $y / [llength $clock_pins] }]
  lappend srams [list $inst $clock_pins $x $y]
  incr sum_x $x
  incr sum_y $y
}
set sram_x [expr { $sum_x / [llength $srams] }]
set sram_y [expr { $sum_y / [llength $srams] }]

set port [[ord::get_db_block] findBTerm smp_clk]
set port_x [[$port getBBox] xMin]
set port_y [expr { [[$port getBBox] yMax] + [ord::microns_to_dbu 10] }]
set trunk [clock_buffer sram_clock_port sg13g2_buf_16 [$port getNet] $port_x $port_y]
set trunk [clock_buffer sram_clock_trunk sg13g2_buf_16 $trunk \
  [expr { ($port_x + $sram_x) / 2 }] [expr { ($port_y + $sram_y) / 2 }]]
foreach sram $srams {
  lassign $sram inst clock_pins x y
  set name sram_clock_[string map {. _} [$inst getName]]
  set net [clock_buffer $name sg13g2_buf_8 $trunk $x $y]
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $net
  }
}
global_connect
detailed_placement

# TIMING REPAIR
# Port budgets count from the mean clock arrival at the registers, which exists only once the
# tree is built, so the constraints are read again first.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
source flow/common/clock_report.tcl
clock_report $out/clock.rpt
set srams [get_cells -filter "ref_name =~ RM_IHPSG13*"]
foreach corner { slow fast } {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold_$corner.rpt
  report_checks -corner $corner -path_delay min -through [get_pins -of_objects $srams -filter "direction == input"] \
    -group_path_count 5 -format full_clock_expanded > $out/sram_hold_$corner.rpt
}
set report [open $out/timing.rpt w]
foreach corner { slow fast } {
  puts $report [format "%s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/drv.rpt

write_db $out/$design_top.odb
write_def $out/$design_top.def

set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/cts/$design_top.odb
set out $::env(FLOW_BUILD)/groute
source flow/common/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# RULES OF THE MASK SET
source $::env(FLOW_BUILD)/rules/rules.tcl
source flow/top/band.tcl

# PARTITION PIN DIODES
# The partition's abstract states nothing of the gates and wires behind its pins, so a top-level
# wire into a partition input, or from a partition output to a gate of the top, can break the
# antenna rule in the GDS while check_antennas passes. A diode therefore goes beside every
# partition input and beside every gate that a partition output drives.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode { net x y { prefix partition_diode } } {
  set name ${prefix}_$::diodes
  incr ::diodes
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set inst [odb::dbInst_create [ord::get_db_block] $::diode $name]
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}
set spine_y [expr { ([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2 }]
foreach partition [$block getInsts] {
  if { ![[$partition getMaster] isBlock] || [[$partition getMaster] getName] ne "dds_channel" } { continue }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } } { continue }
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      set toward [expr { $y > $spine_y ? -1 : 1 }]
      add_diode $net $x [expr { $y + $toward * [ord::microns_to_dbu 6] }]
      continue
    }
    foreach load [$net getITerms] {
      if { [$load getInst] eq $partition || ![$load isInputSignal] } { continue }
      lassign [$load getAvgXY] found x y
      add_diode $net $x $y
    }
  }
}
puts "partition pins: $diodes diodes"

# PORT DIODES
# An input whose port buffer stands far from its pin, as the electrode-bus inputs do across the
# ring band, is a long wire into one gate. Such a buffer gets a diode beside its input, since the
# router's own repair can only bridge to another layer, and the wire runs on Metal5 already.
set port_diodes $diodes
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
  set pin [$bterm getBBox]
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock] } { continue }
    lassign [$load getAvgXY] found x y
    if { abs($x - ([$pin xMin] + [$pin xMax]) / 2) + abs($y - ([$pin yMin] + [$pin yMax]) / 2) > [ord::microns_to_dbu 100] } {
      add_diode $net $x $y port_diode
    }
  }
}
puts "far port buffers: [expr { $diodes - $port_diodes }] diodes"

# CLOCK BUFFERS BESIDE STRAPS
# Each trunk climbs to Metal4 straight above the input of every clock buffer it drives. Where that
# pin lay within a track or two of a Metal4 strap, the router jogged on Metal3 to a free track, so
# such a buffer moves until its input stands 1.5 um clear of the strap.
source flow/common/trunks.tcl
set straps {}
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "Metal4" || [$box getDY] < [$box getDX] } { continue }
      lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}
set clearance [ord::microns_to_dbu 1.5]
set moved 0
foreach name [trunk_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in { FIRM LOCKED FIXED } } { continue }
    lassign [$iterm getAvgXY] found x y
    foreach strap $straps {
      lassign $strap low high bottom top
      if { $y < $bottom || $y > $top || $x < $low - $clearance || $x > $high + $clearance } { continue }
      set shift [expr { $x < ($low + $high) / 2 ? $low - $clearance - $x : $high + $clearance - $x }]
      lassign [$inst getLocation] inst_x inst_y
      $inst setLocation [expr { $inst_x + $shift }] $inst_y
      incr moved
      break
    }
  }
}
puts "clock buffers beside straps: $moved moved"
global_connect
detailed_placement
check_placement

# LAYERS
# Top-level signals stay below TopMetal1, which carries only the supply grid. The top's wires
# crowd where they run far over few pins, up the channels and out of the east end of the ring
# band, which every wire of the west SRAM pair and the electrode bus on Metal3 passes. Metal2
# therefore keeps less in reserve for pin access than in the partition, and Metal3 no more than
# the upper layers. Every fourth Metal5 track is taken out by the reserved-track obstructions
# already.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

source flow/top/mouth.tcl
hold_mouth_layers

# CLOCK TRUNKS
source flow/common/trunks.tcl
hold_trunk_layers

# GLOBAL ROUTE
global_route -congestion_report_file $out/congestion.rpt

# TIMING REPAIR
# Setup is repaired against tighter bounds than the constraints give where later steps are known
# to take more. The fabric clock's worst paths run from the AHB-Lite inputs, after half the period
# of input budget, through the read mux. They are repaired against 0.6 ns more setup uncertainty
# than the constraints' 0.300 ns, so that they keep release 1.0's margin after routing.
# The sample clock's paths are repaired against 0.2 ns more setup uncertainty than the grade's,
# because the slow corner's extracted capacitance, 12% over these estimates, costs its longest
# paths (the sample outputs, the phase multiplier and the dispatch word) 0.14 to 0.27 ns.
# The test controls are free in layout, so the shift mode's bound from fab_rst_n through the
# test-mode bypass into the ring's read-side resets is timed and repaired here too. It is
# repaired against 9.5 ns instead of the constraints' 10 ns, so that it keeps its margin through
# routing, because its buffers sit on the longest wires of the top.
proc repair_setup { } {
  set_clock_uncertainty -setup 0.900 [get_clocks fab_clk]
  set_clock_uncertainty -setup [expr { $::smp_uncertainty + 0.2 }] [get_clocks smp_clk]
  set_max_delay 9.5 -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_clocks smp_clk]
  repair_timing -setup -setup_margin 0.3
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_clocks smp_clk]
  set_clock_uncertainty -setup $::smp_uncertainty [get_clocks smp_clk]
  set_clock_uncertainty -setup 0.300 [get_clocks fab_clk]
}

# Global routes give the first wires on real layers, so slew and timing are repaired again
# against them, and the touched nets are routed anew.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_setup
repair_timing -hold -hold_margin 0.1
adopt_band_cells
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt

# ANTENNAS
# Diodes go in on the global routes, so that the detailed router has little left to bridge.
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_antenna.rpt

# The diodes load their nets, so slew is repaired once more, and setup after it, because the
# slew buffers that this adds to long nets are small.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_setup
adopt_band_cells
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_final.rpt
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

write_db $out/$design_top.odb

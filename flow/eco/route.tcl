set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/patch/$design_top.odb
set out $::env(FLOW_BUILD)/eco
source flow/common/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(ECO_RULES)
source flow/top/band.tcl
source flow/common/trunks.tcl
source flow/common/extract.tcl
source flow/eco/places.tcl
set block [ord::get_db_block]

# START CELLS
# The cells of the release keep their places and sizes through the repairs. New cells, and the
# buffers that the repairs add, are the only ones that move.
set start_cells {}
foreach line [split [read [open $::env(ECO_START_CELLS)]] \n] {
  if { $line ne "" } { dict set start_cells $line 1 }
}
proc lock_start { } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } { $inst setPlacementStatus LOCKED }
  }
}
proc unlock_start { } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED" } { $inst setPlacementStatus PLACED }
  }
}
proc cell_names { } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
  return $names
}
proc new_cells { before } {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![dict exists $before [$inst getName]] } { lappend added [$inst getName] }
  }
  return $added
}
proc pin_map { } {
  set map {}
  foreach net [[ord::get_db_block] getNets] {
    dict set map [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  }
  return $map
}

# ROUTE OF THE PATCH
hold_trunk_layers
set_routing_layers -signal Metal2-Metal5
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $out/route_drc_patch.rpt -verbose 1

# EXTRACTED TIMING
# Slack under these margins counts as a miss, as in the closure stage of the top.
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
extract_corners $out patched
summary $out/patched.rpt

# REPAIR ROUNDS
# Rounds go on while the layout misses, up to four. The repairs may size start cells but not move them. A start cell that grew into a neighbour gets
# its old size back, and fill under a grown cell goes. Each net whose pins changed loses its wires
# and is routed again.
proc row_index { } {
  set index {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } { continue }
    set box [$inst getBBox]
    dict lappend index [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $index
}
set repaired {}
set resized {}
set crowded {}
foreach name [split [read [open $::env(FLOW_BUILD)/patch/crowded.txt]] \n] {
  if { $name ne "" && [$block findNet $name] ne "NULL" } { lappend crowded $name }
}
set best [worst_slack -max -corner slow]
for { set round 1 } { $round <= 4 && [misses] > 0 } { incr round } {
  begin_trial
  set kept_lists [list $repaired $resized]
  set masters {}
  set places {}
  foreach inst [$block getInsts] {
    if { ![dict exists $start_cells [$inst getName]] } { continue }
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
  # Control leaves that the patch filled past the fanout limit are opened to buffering.
  foreach name $crowded { [$block findNet $name] setDoNotTouch 0 }
  set pins_before [pin_map]
  set cells_before [cell_names]
  global_route -start_incremental

  # On each path under 0.1 ns of slack, a new gate whose output edge is slower than 0.45 ns drives a buffer
  # beside it. The repairs judge such nets by their global routes and kept single-strength gates
  # on the read mux's 200 um wires.
  with_output_to_variable paths { report_checks -corner slow -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0.1 -fields {slew} }
  set slow_nets {}
  foreach line [split $paths \n] {
    if { ![regexp {^\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+ [v^] (\S+)/(\S+) \((\S+)\)} $line -> slew name pin master] } { continue }
    if { $slew < 0.45 || [dict exists $start_cells $name] || [string match sg13g2_buf_* $master] } { continue }
    set inst [$block findInst $name]
    if { $inst eq "NULL" } { continue }
    set net [[$inst findITerm $pin] getNet]
    if { $net ne "NULL" } { dict set slow_nets [$net getName] [$inst getLocation] }
  }
  dict for { name place } $slow_nets {
    set net [get_nets -quiet $name]
    if { $net eq "" } { continue }
    lassign $place x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
      -buffer_name eco_drive -net_name eco_drive
  }
  puts "eco repair round $round: [dict size $slow_nets] slow nets buffered at their drivers"

  # The new cones may be rebuilt and paid for in area, since the start cells keep their places.
  set_opt_config -effort high -keep_cones 0 -area_per_period 30
  repair_design
  # Repair aims 0.25 ns above the margin, since it judges the rerouted nets on global routes, and
  # extraction after detailed routing read the long wires of the read mux up to 0.4 ns slower. A
  # higher aim reaches the release's own paths (0.6 ns at worst) and resized hundreds of cells.
  repair_timing -setup -setup_margin [expr { $setup_margin + 0.25 }]
  repair_timing -hold -hold_margin $hold_margin
  adopt_band_cells

  set grown {}
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] } { continue }
    lassign [dict get $places $name] location orient
    if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr restored
    }
    if { [[$inst getMaster] getName] ne [dict get $masters $name] } { lappend grown $inst }
  }
  puts "eco repair round $round: $restored start cells put back where they stood"
  # A cell grows to the right from where it stands. The sites that it gains and one more, since
  # padding belongs to most of the cells that grow, must hold nothing but fill.
  set index [row_index]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set reverted 0
  foreach inst $grown {
    set box [$inst getBBox]
    set gained [expr { [$box xMin] + [[[ord::get_db] findMaster [dict get $masters [$inst getName]]] getWidth] }]
    set clash 0
    foreach item [dict get $index [$box yMin]] {
      lassign $item low high other
      if { $other ne $inst && $low < [$box xMax] + $site && $high > $gained } { set clash 1; break }
    }
    if { $clash } {
      $inst swapMaster [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
      lassign [dict get $places [$inst getName]] location orient
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr reverted
      continue
    }
    lappend resized [$inst getName]
    foreach fill [$block getInsts] {
      if { ![string match sg13g2_fill_* [[$fill getMaster] getName]] } { continue }
      set area [$fill getBBox]
      if { [$area yMin] == [$box yMin] && [$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] } { odb::dbInst_destroy $fill }
    }
  }
  puts "eco repair round $round: [llength $resized] start cells resized in place, $reverted sizes taken back"

  lock_start
  set added [new_cells $cells_before]
  set places [lmap name $added { [$block findInst $name] getLocation }]
  set fill_removed [legalize_near $added $places]
  puts "eco repair round $round: [llength $added] cells added, $fill_removed fill cells removed"
  set pins_after [pin_map]
  dict for { name pins } $pins_after {
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins } {
      set wire [[$block findNet $name] getWire]
      if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
      lappend repaired $name
    }
  }
  foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } || [$net getName] in $repaired } { continue }
      if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
      lappend repaired [$net getName]
    }
  }
  global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
  foreach name $crowded { [$block findNet $name] setDoNotTouch 1 }
  unlock_start
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $out/route_drc.rpt -verbose 1
  extract_corners $out round
  summary $out/round_$round.rpt

  # A round that leaves the worst setup slack no better is taken back, wires and all, and ends the
  # repairs: later rounds were seen to undo earlier gains and then diverge.
  set slack [worst_slack -max -corner slow]
  if { $slack <= $best } {
    end_trial -undo
    lassign $kept_lists repaired resized
    puts "eco repair round $round: taken back, setup slack [format %.3f $slack] against [format %.3f $best]"
    break
  }
  end_trial -keep
  set best $slack
}
puts "eco repair: [llength $repaired] nets routed again"

# ANTENNA REPAIR
for { set round 1 } { $round <= 3 } { incr round } {
  set violations [check_antennas -report_file $out/antenna_$round.rpt]
  puts "antenna round $round: $violations nets"
  if { $violations == 0 } { break }
  lock_start
  set cells_before [cell_names]
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 20
  adopt_band_cells
  set added [new_cells $cells_before]
  legalize_near $added [lmap name $added { [$block findInst $name] getLocation }]
  global_route -end_incremental
  unlock_start
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $out/route_drc.rpt -verbose 1
}
reroute_trunk_strays $out/route_drc.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $out/antenna.rpt

extract_corners $out after
summary $out/after.rpt

write_db $out/$design_top.odb

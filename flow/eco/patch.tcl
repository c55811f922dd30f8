set design_top $::env(FLOW_TOP)
set design_input $::env(ECO_START)
set out $::env(FLOW_BUILD)/patch
source flow/common/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(ECO_RULES)
set block [ord::get_db_block]

# START CELLS
# Every cell of the release is locked, so that legalization moves only the new ones.
set start_placed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lappend start_placed [$inst getName]
    $inst setPlacementStatus LOCKED
  }
}
set file [open $out/start_cells.txt w]
foreach inst [$block getInsts] { puts $file [$inst getName] }
close $file

# PATCH
set records {}
set file [open $::env(ECO_PATCH)]
while { [gets $file line] >= 0 } { lappend records [split [string trim $line]] }
close $file

proc inst_named { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } { error "no instance $name in the start" }
  return $inst
}
proc net_named { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } { error "no net $name" }
  return $net
}

# Control and clock nets are kept from the repairs, and a new pin joins them with that lifted.
proc attach { iterm net } {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}
proc detach { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } { return }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}

global_route -start_incremental

# NEW NETS AND CELLS
set new_cells {}
set new_flops {}
foreach record $records {
  lassign $record kind name master
  switch $kind {
    net { odb::dbNet_create $block $name }
    register - cell {
      set cell_master [[ord::get_db] findMaster $master]
      if { $cell_master eq "NULL" } { error "no master $master" }
      set inst [odb::dbInst_create $block $cell_master $name]
      lappend new_cells $name
      if { $kind eq "register" } { lappend new_flops $name }
    }
  }
}

# BOUNDARY NETS
# A register or gate of the start is met through the net on its pin. A port is met after its port
# buffer, past any diode beside it; a port that feeds a control tree instead is met on the same
# pin of the nearest register that it reached, which is chosen once the new cells have places.
proc source_net { source } {
  set kind [lindex $source 0]
  if { $kind eq "net" } { return [net_named [lindex $source 1]] }
  if { $kind eq "instance" } {
    set iterm [[inst_named [lindex $source 1]] findITerm [lindex $source 2]]
    set net [$iterm getNet]
    if { $net eq "NULL" } { error "pin [lindex $source 1]/[lindex $source 2] has no net" }
    return $net
  }
  set net [[[ord::get_db_block] findBTerm [lindex $source 1]] getNet]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$buffer getMaster] getName]] } { return [[$buffer findITerm X] getNet] }
  }
  return $net
}

set deferred {}
set touched {}
set rewired_nets {}
foreach record $records {
  set kind [lindex $record 0]
  if { $kind ni { connect rewire } } { continue }
  lassign $record kind name pin
  set source [lrange $record 3 end]
  set iterm [[inst_named $name] findITerm $pin]
  if { $iterm eq "NULL" } { error "no pin $name/$pin" }
  if { [lindex $source 0] eq "port" && [llength $source] > 2 } {
    lappend deferred [list $name $pin [lrange $source 2 end]]
    continue
  }
  if { $kind eq "rewire" } {
    set old [$iterm getNet]
    if { $old ne "NULL" } { lappend rewired_nets [$old getName] }
    detach $iterm
  }
  set net [source_net $source]
  attach $iterm $net
  lappend touched [$net getName]
}
puts "eco patch: [llength $new_cells] cells, [llength $rewired_nets] pins rewired"

# DEAD CONES
# A gate of an old cone goes once none of its outputs has a load. Registers, macros, ports and
# clock cells are never taken.
proc has_load { net } {
  if { [llength [$net getBTerms]] > 0 } { return 1 }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { return 1 }
  }
  return 0
}
set removed {}
set swept {}
set pending $rewired_nets
while { [llength $pending] > 0 } {
  set next {}
  foreach name [lsort -unique $pending] {
    lappend swept $name
    set net [$block findNet $name]
    if { $net eq "NULL" || [has_load $net] || [$net getSigType] in { POWER GROUND CLOCK } } { continue }
    set drivers [lmap iterm [$net getITerms] { if { ![$iterm isOutputSignal] } { continue }; $iterm getInst }]
    foreach inst $drivers {
      set master [$inst getMaster]
      if { [$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm SCD] ne "NULL" } { continue }
      set alive 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]] } { set alive 1 }
      }
      if { $alive } { continue }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { lappend inputs [[$iterm getNet] getName] }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      set next [concat $next $inputs]
    }
    set net [$block findNet $name]
    if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
  set pending $next
}
puts "eco patch: [llength $removed] dead gates removed"
set file [open $out/removed.txt w]
puts $file [join [lsort $removed] \n]
close $file

# SCAN FLOPS
set swapped_names $new_flops
source flow/common/scan_swap.tcl

# FIRST PLACES
# Each new cell starts at the mean of the pins that it connects to, among cells that have places,
# and the mean is taken again a few times, so that cells behind other new cells follow them.
set placed_new {}
proc mean_place { inst } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in { POWER GROUND CLOCK } || [[$iterm getMTerm] getName] in { SCE SCD } } { continue }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour eq $inst || ![$neighbour isPlaced] && [$neighbour getName] ni $::placed_new } { continue }
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if { $count == 0 } { return "" }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}
for { set round 0 } { $round < 8 } { incr round } {
  foreach name $new_cells {
    set inst [$block findInst $name]
    set place [mean_place $inst]
    if { $place eq "" } { continue }
    $inst setLocation {*}$place
    if { $name ni $placed_new } { lappend placed_new $name }
  }
}
if { [llength $placed_new] != [llength $new_cells] } { error "[expr { [llength $new_cells] - [llength $placed_new] }] new cells have no placed neighbour" }

# LEGALIZATION
set first_places [lmap name $new_cells { [$block findInst $name] getLocation }]
foreach name $new_cells { [$block findInst $name] setPlacementStatus PLACED }
source flow/eco/places.tcl
# The first places only average the neighbours, so timing-driven placement of the new cells alone
# follows, in the room that the fill around them leaves.
set fill_removed [remove_fill_near $first_places [ord::microns_to_dbu 15] [ord::microns_to_dbu 8]]
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density 0.95
set placed_places [lmap name $new_cells { [$block findInst $name] getLocation }]
incr fill_removed [legalize_near $new_cells $placed_places]
puts "eco patch: $fill_removed fill cells removed"
check_placement

# CLOCKS
# Each new flop takes the nearest fabric-clock leaf that has room under the fanout limit. Only
# leaves that reach the slave's own registers are taken, and the tree's cells stay as they are.
set fanout_limit 8
set leaves {}
foreach item $deferred {
  lassign $item name pin siblings
  if { $pin ne "CLK" } { continue }
  foreach sibling $siblings {
    lassign [split $sibling /] name sibling_pin
    set inst [$block findInst $name]
    if { $inst eq "NULL" } { continue }
    set net [[$inst findITerm $sibling_pin] getNet]
    if { $net ne "NULL" } { dict set leaves [$net getName] 1 }
  }
  break
}
proc sinks { net } { llength [lmap iterm [$net getITerms] { if { ![$iterm isInputSignal] } { continue }; set iterm }] }
proc nearest { iterm nets { limit 0 } } {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach net $nets {
    if { $limit > 0 && [sinks $net] >= $limit } { continue }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [$net getITerms] {
      if { ![$other isInputSignal] } { continue }
      lassign [[$other getInst] getLocation] other_x other_y
      incr sum_x $other_x
      incr sum_y $other_y
      incr count
    }
    if { $count == 0 } { continue }
    set distance [expr { abs($sum_x / $count - $x) + abs($sum_y / $count - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
set leaf_nets [lmap name [dict keys $leaves] { $block findNet $name }]
set clock_leaves {}
foreach item $deferred {
  lassign $item name pin siblings
  if { $pin ne "CLK" } { continue }
  set iterm [[inst_named $name] findITerm $pin]
  set net [nearest $iterm $leaf_nets $fanout_limit]
  if { $net eq "" } { error "no fabric-clock leaf with room for [[$iterm getInst] getName]" }
  attach $iterm $net
  lappend clock_leaves [$net getName]
  lappend touched [$net getName]
}
puts "eco patch: new flops on leaves [lsort -unique $clock_leaves]"

# CONTROL PINS
# Reset and scan enable come from the nearest leaf of their trees with room under the fanout limit.
# Where every leaf near is full, the nearest takes the pin, and the closure stage may buffer it.
set crowded {}
foreach item $deferred {
  lassign $item target pin siblings
  if { $pin eq "CLK" } { continue }
  set iterm [[inst_named $target] findITerm $pin]
  set nets {}
  foreach sibling $siblings {
    lassign [split $sibling /] name sibling_pin
    set inst [$block findInst $name]
    if { $inst eq "NULL" } { continue }
    set net [[$inst findITerm $sibling_pin] getNet]
    if { $net ne "NULL" } { lappend nets $net }
  }
  set net [nearest $iterm [lsort -unique $nets] $fanout_limit]
  if { $net eq "" } {
    set net [nearest $iterm [lsort -unique $nets]]
    lappend crowded [$net getName]
  }
  if { $net eq "" } { error "no net for [[$iterm getInst] getName]/$pin" }
  attach $iterm $net
  lappend touched [$net getName]
}

# SCAN CHAIN
# The new flops join the fabric-clock chain at the existing flop nearest to them: they take that
# flop's scan input and hand their last output on to it.
set flops [lmap name $new_flops { $block findInst $name }]
set centre_x 0
set centre_y 0
foreach inst $flops {
  lassign [$inst getLocation] x y
  incr centre_x $x
  incr centre_y $y
}
set centre_x [expr { $centre_x / [llength $flops] }]
set centre_y [expr { $centre_y / [llength $flops] }]
set joint ""
set joint_distance 0
foreach name [dict keys $leaves] {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if { [$inst getName] in $new_flops || [[$inst getMaster] findMTerm SCD] eq "NULL" } { continue }
    if { [[$inst findITerm SCD] getNet] eq "NULL" } { continue }
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $centre_x) + abs($y - $centre_y) }]
    if { $joint eq "" || $distance < $joint_distance } {
      set joint $inst
      set joint_distance $distance
    }
  }
}
if { $joint eq "" } { error "no fabric-clock scan flop to join" }
set order [lmap item [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 0] }]] { lindex $item 0 }]
set scan_input [$joint findITerm SCD]
set previous [$scan_input getNet]
lappend touched [$previous getName]
set enable_nets {}
foreach name [dict keys $leaves] {
  foreach iterm [[$block findNet $name] getITerms] {
    set sce [[$iterm getInst] findITerm SCE]
    if { $sce ne "NULL" && [$sce getNet] ne "NULL" } { dict set enable_nets [[$sce getNet] getName] 1 }
  }
}
set enable_nets [lmap name [dict keys $enable_nets] { $block findNet $name }]
foreach inst $order {
  detach [$inst findITerm SCE]
  set scan_enable [nearest [$inst findITerm SCE] $enable_nets $fanout_limit]
  if { $scan_enable eq "" } {
    set scan_enable [nearest [$inst findITerm SCE] $enable_nets]
    lappend crowded [$scan_enable getName]
  }
  attach [$inst findITerm SCE] $scan_enable
  lappend touched [$scan_enable getName]
  attach [$inst findITerm SCD] $previous
  set previous [[$inst findITerm Q] getNet]
}
detach $scan_input
attach $scan_input $previous
lappend touched [$previous getName]
puts "eco patch: new flops enter the scan chain ahead of [$joint getName]"

# NETS OF THE NEW CELLS
set touched [concat $touched $swept]
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } { lappend touched [$net getName] }
  }
}
global_connect

# ROUTES OF CHANGED NETS
# Every net that gained or lost a pin loses its wires and is routed again.
set touched [lsort -unique [lmap name $touched { if { [$block findNet $name] eq "NULL" } { continue }; set name }]]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# START CELLS AGAIN
foreach name $start_placed {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } { $inst setPlacementStatus PLACED }
}

estimate_parasitics -global_routing
set file [open $out/timing_estimate.rpt w]
puts $file [format "slow setup_wns %.3f fast hold_wns %.3f" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $file
report_checks -corner slow -path_delay max -fields {cap slew} > $out/setup_estimate.rpt

set file [open $out/crowded.txt w]
puts $file [join [lsort -unique $crowded] \n]
close $file
set file [open $out/touched.txt w]
puts $file [join $touched \n]
close $file
set file [open $out/patch.rpt w]
puts $file "cells_added [llength $new_cells]"
puts $file "flops_added [llength $new_flops]"
puts $file "gates_removed [llength $removed]"
puts $file "fill_removed $fill_removed"
puts $file "pins_rewired [llength $rewired_nets]"
puts $file "nets_touched [llength $touched]"
puts $file "clock_leaves [lsort -unique $clock_leaves]"
puts $file "scan_joint [$joint getName]"
close $file
write_db $out/$design_top.odb

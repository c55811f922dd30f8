# A clock trunk is a clock net that drives a clock buffer, inverter or gate, or the clock pin of
# a hardened block, since the block's own tree continues behind that pin. Only an SRAM's clock pin
# ends a trunk. Trunks route on Metal4 and Metal5 only, apart from the vias down to their pins.
proc block_clock_pin { iterm } {
  set master [[$iterm getInst] getMaster]
  if { ![$master isBlock] } { return 0 }
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if { $cell eq "" } { error "no Liberty view of [$master getName], so its clock pins are unknown" }
  if { [get_property $cell is_memory] } { return 0 }
  set port [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
  return [expr { $port ne "" && [get_property $port is_clock] }]
}

proc trunk_nets { } {
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } { continue }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { continue }
      set master [[[$iterm getInst] getMaster] getName]
      if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_*gcp_* $master]
           || [block_clock_pin $iterm] } {
        lappend trunks [$net getName]
        break
      }
    }
  }
  return $trunks
}

proc hold_trunk_layers { } {
  set ::trunk_nets [trunk_nets]
  set ::trunk_layers Metal4-Metal5
  uplevel #0 { source $::env(FLOW_HOOKS)/trunk_layers.tcl }
  puts "trunks: [llength $::trunk_nets] clock nets held to $::trunk_layers"
}

# Pieces of one layer that touch form one run, since the router often splits a jog in two.
proc merge_runs { boxes } {
  set merged 1
  while { $merged } {
    set merged 0
    set runs {}
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set kept {}
      foreach run $runs {
        lassign $run other a0 b0 a1 b1
        if { $other eq $layer && $a0 <= $x1 && $x0 <= $a1 && $b0 <= $y1 && $y0 <= $b1 } {
          set x0 [expr { min($x0, $a0) }]
          set y0 [expr { min($y0, $b0) }]
          set x1 [expr { max($x1, $a1) }]
          set y1 [expr { max($y1, $b1) }]
          set merged 1
        } else {
          lappend kept $run
        }
      }
      set runs [linsert $kept end [list $layer $x0 $y0 $x1 $y1]]
    }
    set boxes $runs
  }
  return $boxes
}

# A run of a trunk below Metal4 counts as pin access only within 1 um of one of its net's pins
# and shorter than a row, as the compliance report counts it.
proc trunk_strays { } {
  set block [ord::get_db_block]
  set lowest [[[[ord::get_db] getTech] findLayer Metal4] getRoutingLevel]
  set reach [ord::microns_to_dbu 1.0]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  set strays {}
  foreach name [trunk_nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if { $wire eq "NULL" } { continue }
    set pins [concat [lmap iterm [$net getITerms] { $iterm getBBox }] [lmap bterm [$net getBTerms] { $bterm getBBox }]]
    set low {}
    $walker begin $wire
    while { [$walker next $shape] } {
      if { [$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $lowest } { continue }
      lappend low [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    foreach run [merge_runs $low] {
      lassign $run layer x0 y0 x1 y1
      set near 0
      foreach pin $pins {
        set dx [expr { max(0, max([$pin xMin] - $x1, $x0 - [$pin xMax])) }]
        set dy [expr { max(0, max([$pin yMin] - $y1, $y0 - [$pin yMax])) }]
        if { hypot($dx, $dy) <= $reach } { set near 1; break }
      }
      if { !$near || max($x1 - $x0, $y1 - $y0) >= $row_height } {
        lappend strays $name
        break
      }
    }
  }
  return $strays
}

# Where two trunks cross, the router can take one of them under the other on Metal3. Such a net
# is routed again on its own, which found a way over Metal5 where it was tried.
proc reroute_trunk_strays { drc_report } {
  for { set round 1 } { $round <= 3 } { incr round } {
    set strays [trunk_strays]
    puts "trunk round $round: [llength $strays] nets below Metal4 beyond pin access $strays"
    if { [llength $strays] == 0 } { return }
    global_route -start_incremental
    foreach name $strays { odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire] }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $drc_report -verbose 1
  }
}

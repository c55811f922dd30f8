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
# and shorter than a row, as the compliance report counts it. Each stray is given with its run.
proc trunk_stray_runs { } {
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
      if { !$near || max($x1 - $x0, $y1 - $y0) >= $row_height } { lappend strays [list $name $run] }
    }
  }
  return $strays
}

proc trunk_strays { } {
  return [lsort -unique [lmap stray [trunk_stray_runs] { lindex $stray 0 }]]
}

# The movable cell with the pin of the stray's net nearest the run goes to the nearest free
# place within two rows and 120 sites, and the names of its nets are returned.
proc move_stray_cell { name run } {
  set block [ord::get_db_block]
  lassign $run layer x0 y0 x1 y1
  set best ""
  set best_distance 0
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" } { continue }
    set box [$iterm getBBox]
    set distance [expr { max(0, max([$box xMin] - $x1, $x0 - [$box xMax])) + max(0, max([$box yMin] - $y1, $y0 - [$box yMax])) }]
    if { $best eq "" || $distance < $best_distance } { set best $inst; set best_distance $distance }
  }
  if { $best eq "" } { return "" }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set box [$best getBBox]
  set width [expr { [$box xMax] - [$box xMin] }]
  set places {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set shift [expr { ([$row_box yMin] - [$box yMin]) / $row_height }]
    if { abs($shift) > 2 || [$row_box xMax] < [$box xMin] - 120 * $site_width || [$row_box xMin] > [$box xMax] + 120 * $site_width } { continue }
    set used {}
    foreach inst [$block getInsts] {
      if { $inst eq $best } { continue }
      set other [$inst getBBox]
      # One site either side keeps the neighbours' padding.
      if { [$other yMin] < [$row_box yMax] && [$other yMax] > [$row_box yMin] } {
        lappend used [list [expr { [$other xMin] - $site_width }] [expr { [$other xMax] + $site_width }]]
      }
    }
    for { set step -120 } { $step <= 120 } { incr step } {
      if { $shift == 0 && abs($step) < 2 } { continue }
      set x [expr { [$box xMin] + $step * $site_width }]
      if { $x < [$row_box xMin] || $x + $width > [$row_box xMax] } { continue }
      set clear 1
      foreach interval $used {
        if { $x < [lindex $interval 1] && $x + $width > [lindex $interval 0] } { set clear 0; break }
      }
      if { $clear } { lappend places [list [expr { abs($step) + 8 * abs($shift) }] $x [$row_box yMin] [$row getOrient]] }
    }
  }
  if { [llength $places] == 0 } { return "" }
  lassign [lindex [lsort -integer -index 0 $places] 0] cost x y orient
  $best setOrient $orient
  $best setLocation $x $y
  puts "trunk stray on $name: [$best getName] moved to [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  return [lsort -unique [lmap iterm [$best getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni { SIGNAL CLOCK } } { continue }
    $net getName
  }]]
}

# Where two trunks cross, the router can take one of them under the other on Metal3. Such a net
# is routed again on its own, which found a way over Metal5 where it was tried.
proc reroute_trunk_strays { drc_report { rounds 5 } } {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 5]
  for { set round 1 } { 1 } { incr round } {
    set runs [trunk_stray_runs]
    set strays [lsort -unique [lmap stray $runs { lindex $stray 0 }]]
    puts "trunk round $round: [llength $strays] nets below Metal4 beyond pin access $strays"
    if { [llength $strays] == 0 } { return }
    if { $round > $rounds } { error "clock trunks still below Metal4 after $rounds rounds: $strays" }
    # From the third round on, a stray that keeps coming back is a pin with no room to climb above
    # it, mostly beside its own cell's output trunk. That cell moves to the nearest free place a
    # few sites aside, and all of its nets are routed again.
    set nets $strays
    if { $round > 2 } {
      foreach stray $runs {
        set moved [move_stray_cell {*}$stray]
        if { $moved ne "" } { lappend nets {*}$moved }
      }
    }
    # The nets of the cells around each stray run are routed again too, since the same order of
    # the same nets found the same jog in every earlier round.
    if { $round > 1 } {
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach stray $runs {
          lassign [lindex $stray 1] layer x0 y0 x1 y1
          if { [$box xMax] < $x0 - $margin || [$box xMin] > $x1 + $margin || [$box yMax] < $y0 - $margin || [$box yMin] > $y1 + $margin } { continue }
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if { $net ne "NULL" && [$net getSigType] in { SIGNAL CLOCK } } { lappend nets [$net getName] }
          }
          break
        }
      }
      # So are the nets whose wires pass over a stray run, such as another trunk that the stray
      # had to climb around.
      set shape [odb::dbShape]
      set walker [odb::dbWireShapeItr]
      foreach net [$block getNets] {
        if { [$net getSigType] ni { SIGNAL CLOCK } || [set wire [$net getWire]] eq "NULL" } { continue }
        $walker begin $wire
        set passes 0
        while { !$passes && [$walker next $shape] } {
          foreach stray $runs {
            lassign [lindex $stray 1] layer x0 y0 x1 y1
            if { [$shape xMax] >= $x0 - $margin && [$shape xMin] <= $x1 + $margin && [$shape yMax] >= $y0 - $margin && [$shape yMin] <= $y1 + $margin } {
              set passes 1
              break
            }
          }
        }
        if { $passes } { lappend nets [$net getName] }
      }
      set nets [lsort -unique $nets]
    }
    # A net around the stray may have no wire of its own, such as a tie cell's output.
    global_route -start_incremental
    foreach name $nets {
      set wire [[$block findNet $name] getWire]
      if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $drc_report -verbose 1
  }
}

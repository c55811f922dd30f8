# Fill goes only where a new cell will land, a few sites and a row either side of its first place.
# Where the freed sites are too few for the legalizer, the reach grows and it tries again. The
# start cells must be LOCKED meanwhile, so that only the new cells move.
proc remove_fill_near { places reach_x reach_y } {
  set block [ord::get_db_block]
  set grid [ord::microns_to_dbu 2]
  set covered {}
  foreach place $places {
    lassign $place x y
    for { set gx [expr { ($x - $reach_x) / $grid }] } { $gx <= ($x + $reach_x) / $grid } { incr gx } {
      for { set gy [expr { ($y - $reach_y) / $grid }] } { $gy <= ($y + $reach_y) / $grid } { incr gy } { dict set covered $gx,$gy 1 }
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_fill_* [[$inst getMaster] getName]] } { continue }
    set box [$inst getBBox]
    set hit 0
    for { set gx [expr { [$box xMin] / $grid }] } { $gx <= [$box xMax] / $grid && !$hit } { incr gx } {
      for { set gy [expr { [$box yMin] / $grid }] } { $gy <= [$box yMax] / $grid } { incr gy } {
        if { [dict exists $covered $gx,$gy] } { set hit 1; break }
      }
    }
    if { $hit } {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  return $count
}

proc legalize_near { names places } {
  set block [ord::get_db_block]
  set removed 0
  foreach { reach_x reach_y } { 6 4 15 8 30 15 60 30 120 60 240 120 } {
    incr removed [remove_fill_near $places [ord::microns_to_dbu $reach_x] [ord::microns_to_dbu $reach_y]]
    if { ![catch { detailed_placement } message] } { return $removed }
    puts "eco: no legal place within $reach_x um, $removed fill cells removed so far"
    foreach name $names place $places { [$block findInst $name] setLocation {*}$place }
  }
  error "the new cells found no legal place"
}

# Each minor revision bit is a tie-high and tie-low pair. After the repairs, the pair is placed
# abutted beside the bit's load and fixed, so that a later metal change moves one connection
# between neighbours; legalization then moves the movable cells aside. One site is kept free on
# either side of a pair for the neighbours' padding, and no pair stands in a region.
proc place_revision_pairs { } {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  set row_spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set used {}
  foreach inst [$block getInsts] {
    if { [string match u_ahb.u_revision.* [$inst getName]] || [$inst getPlacementStatus] ni { FIRM LOCKED COVER } } { continue }
    set box [$inst getBBox]
    for { set y [expr { [$box yMin] - [$box yMin] % $row_height }] } { $y < [$box yMax] } { incr y $row_height } {
      dict lappend used $y [list [$box xMin] [$box xMax]]
    }
  }
  set regions {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }

  for { set bit 0 } { $bit < 8 } { incr bit } {
    set high [$block findInst "u_ahb.u_revision.g_bit\[$bit\].u_high"]
    set low [$block findInst "u_ahb.u_revision.g_bit\[$bit\].u_low"]
    if { $high eq "NULL" || $low eq "NULL" } { error "revision bit $bit lacks a tie cell" }
    set loads {}
    foreach tie [list $high $low] {
      foreach iterm [$tie getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
        foreach load [[$iterm getNet] getITerms] {
          if { [$load getInst] ne $tie } { lappend loads $load }
        }
      }
    }
    if { [llength $loads] == 0 } { error "revision bit $bit has no load" }
    set target_x 0
    set target_y 0
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      incr target_x $x
      incr target_y $y
    }
    set target_x [expr { $target_x / [llength $loads] }]
    set target_y [expr { $target_y / [llength $loads] }]
    set width [expr { [[$high getMaster] getWidth] + [[$low getMaster] getWidth] }]

    set best ""
    foreach y [dict keys $row_spans] {
      if { abs($y - $target_y) > 12 * $row_height } { continue }
      foreach span [dict get $row_spans $y] {
        lassign $span span_low span_high orient
        set start [expr { $span_low + round(double($target_x - $span_low) / $site_width) * $site_width }]
        for { set step -200 } { $step <= 200 } { incr step } {
          set x [expr { $start + $step * $site_width }]
          if { $x - $site_width < $span_low || $x + $width + $site_width > $span_high } { continue }
          set cost [expr { abs($x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y) }]
          if { $best ne "" && $cost >= [lindex $best 0] } { continue }
          set clear 1
          if { [dict exists $used $y] } {
            foreach interval [dict get $used $y] {
              if { $x - $site_width < [lindex $interval 1] && $x + $width + $site_width > [lindex $interval 0] } { set clear 0; break }
            }
          }
          foreach box $regions {
            lassign $box region_x_low region_y_low region_x_high region_y_high
            if { $x < $region_x_high && $x + $width > $region_x_low && $y < $region_y_high && $y + $row_height > $region_y_low } { set clear 0; break }
          }
          if { $clear } { set best [list $cost $x $y $orient] }
        }
      }
    }
    if { $best eq "" } { error "no free place for revision bit $bit" }
    lassign $best cost x y orient
    set left $x
    foreach tie [list $high $low] {
      $tie setOrient $orient
      $tie setLocation $left $y
      $tie setPlacementStatus FIRM
      $tie setDoNotTouch 1
      incr left [[$tie getMaster] getWidth]
    }
    dict lappend used $y [list $x [expr { $x + $width }]]
    puts [format "revision bit %d: pair at %.2f %.2f, %.1f um from its load" $bit [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $cost]]
  }
}

# Obstruction strips between the reserved tracks, for the flow abstract and the hand-off abstracts.
# A router treats an obstruction as metal, so each strip keeps the spacing that the table asks beside
# a line of the strip's own width over the whole outline: 0.24 um for a 1.00 um strip, where the
# layer's minimum is 0.21 um. Database units in and out; returns the clearance from a track's centre
# and the strips as {low high} pairs.
proc reserved_strips { layer pitch offset half width height } {
  set clearance [expr { $half + [$layer getSpacing] }]
  for { set round 0 } { $round < 3 } { incr round } {
    set strip [expr { $pitch - 2 * $clearance }]
    set clearance [expr { $half + [$layer getSpacing $strip $width] }]
  }
  set strips {}
  for { set track [expr { $offset - $pitch }] } { $track < $height } { incr track $pitch } {
    set low [expr { max($track + $clearance, 0) }]
    set high [expr { min($track + $pitch - $clearance, $height) }]
    if { $high > $low } { lappend strips [list $low $high] }
  }
  return [list $clearance $strips]
}

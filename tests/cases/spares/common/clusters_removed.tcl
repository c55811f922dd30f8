# Every cluster within 200 um of the one nearest the core's centre goes, which leaves the cells
# near that centre at least 200 um from the rest.
set core [$block getCoreArea]
set middle_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set middle_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set centres {}
foreach cluster [clusters] { lappend centres $cluster [cluster_centre $cluster] }
set nearest ""
foreach { cluster centre } $centres {
  set distance [expr { abs([lindex $centre 0] - $middle_x) + abs([lindex $centre 1] - $middle_y) }]
  if { $nearest eq "" || $distance < $best } {
    set nearest $centre
    set best $distance
  }
}
set reach [expr { 200 * [$block getDbUnitsPerMicron] }]
set removed {}
foreach { cluster centre } $centres {
  if { abs([lindex $centre 0] - [lindex $nearest 0]) + abs([lindex $centre 1] - [lindex $nearest 1]) <= $reach } {
    delete_cluster $cluster
    lappend removed $cluster
  }
}
puts "planted: clusters $removed removed"

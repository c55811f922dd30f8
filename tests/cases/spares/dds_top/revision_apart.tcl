# The cell is unfixed to move it and fixed again, so that only the gap is wrong.
set inst [find_inst {u_ahb.u_revision.g_bit\[3\].u_high}]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr { $x + 10 * [[$inst getMaster] getWidth] }] $y
$inst setPlacementStatus $status
puts "planted: [$inst getName] moved ten cell widths along its row"

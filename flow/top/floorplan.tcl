set design_top $::env(FLOW_TOP)
set design_input $::env(TOP_NETLIST)
set out $::env(FLOW_BUILD)/floorplan
source flow/common/setup.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc snap { value step } { return [expr { floor($value / $step + 1e-9) * $step }] }
proc microns { dbu } { return [expr { $dbu / 1000.0 }] }

# BLOCKS BY QUERY
# The partitions are the four copies of the channel, numbered by instance name; the ring SRAMs
# are the two-port macros, one per word of an event, in the order of their names.
set partitions {}
set rings {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "dds_channel" } {
    if { ![regexp {u_chan([0-3])$} [$inst getName] -> index] } { error "unexpected partition [$inst getName]" }
    dict set partitions $index $inst
  } elseif { [string match RM_IHPSG13_2P_* $master] } {
    lappend rings $inst
  }
}
if { [dict size $partitions] != 4 } { error "expected four partitions, found [dict size $partitions]" }
if { [llength $rings] != 3 } { error "expected three ring SRAMs, found [llength $rings]" }
set rings [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $rings]

set channel_master [[dict get $partitions 0] getMaster]
set part_width [microns [$channel_master getWidth]]
set part_height [microns [$channel_master getHeight]]
set ring_master [[lindex $rings 0] getMaster]
set ring_width [microns [$ring_master getWidth]]
set ring_height [microns [$ring_master getHeight]]

# OUTLINE
# The partitions stand two by two about a horizontal spine and fill the core but for it and the
# channel. Every corner of a partition is on 0.48 um in x and on 15.12 um in y, which is four
# reserved Metal5 tracks and four rows. The partition's own height is a multiple of that step,
# so its reserved tracks fall on the die's in all four orientations and the rows stay whole.
set margin_x 20.16
set margin_y 15.12
set gap 39.84               ;# channel between partitions, at most 40 um
set spine 438.48              ;# the outline at RTL freeze, one 15.12 um step above the first
foreach { value step } [list $part_width 0.48 $part_height 15.12 $spine 15.12 $margin_x 0.48 $margin_y 15.12 $gap 0.48] {
  if { abs($value / $step - round($value / $step)) > 1e-6 } { error "$value um is off the $step um grid" }
}
set die_width [expr { 2 * $margin_x + 2 * $part_width + $gap }]
set die_height [expr { 2 * $margin_y + 2 * $part_height + $spine }]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr { $die_width - $margin_x }] [expr { $die_height - $margin_y }]]

set west_x $margin_x
set east_x [expr { $margin_x + $part_width + $gap }]
set south_y $margin_y
set spine_low [expr { $margin_y + $part_height }]
set spine_high [expr { $spine_low + $spine }]
set channel_low [expr { $margin_x + $part_width }]
set channel_high $east_x

# TRACKS
foreach layer { Metal1 Metal2 Metal3 Metal4 Metal5 } {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# PARTITIONS
# Each copy turns its pin corner towards the die centre.
set placements [dict create \
  0 [list $west_x $spine_high R0] \
  1 [list $east_x $spine_high MY] \
  2 [list $west_x $south_y MX] \
  3 [list $east_x $south_y R180]]
dict for { index place } $placements {
  lassign $place x y orientation
  place_macro -macro_name [[dict get $partitions $index] getName] -location [list $x $y] -orientation $orientation -exact
}

# RING SRAMS
# RING0 (pins down) and RING1 (mirrored, pins up) stand at the west end of the spine and face
# each other across the band that holds their registers. RING2 stands at the east end with its
# pins down. The back edges keep a few microns from the partitions for the supply straps.
set back_gap 5.04
set ring_top_y [snap [expr { $spine_high - $back_gap - $ring_height }] 0.42]
set ring_bottom_y [expr { ceil(($spine_low + $back_gap) / 0.42 - 1e-9) * 0.42 }]
set ring_east_x [snap [expr { $die_width - $margin_x - $ring_width }] 0.48]
place_macro -macro_name [[lindex $rings 0] getName] -location [list $west_x $ring_top_y] -orientation R0 -exact
place_macro -macro_name [[lindex $rings 1] getName] -location [list $west_x $ring_bottom_y] -orientation MX -exact
place_macro -macro_name [[lindex $rings 2] getName] -location [list $ring_east_x $ring_top_y] -orientation R0 -exact
set band_low [expr { $ring_bottom_y + $ring_height }]
set band_high $ring_top_y
if { $band_high - $band_low < 80.0 } { error "the ring band is [expr { $band_high - $band_low }] um, under 80 um" }

foreach inst [concat [dict values $partitions] $rings] { $inst setPlacementStatus FIRM }

# HALOS
# Rows stop 4 um short of every block. The slivers between the SRAMs' back edges and the
# partitions are too thin for a row and fall out with the cut.
set halo 4.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# CHANNELS
# The channels carry the ports of the north and south edges and the partitions' supply to the
# spine. A soft blockage keeps the placer's logic out of them, so their tracks stay free for
# those wires, while repair can still put buffers on the long runs.
foreach { low high } [list $south_y $spine_low $spine_high [expr { $die_height - $margin_y }]] {
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $channel_low] [ord::microns_to_dbu $low] \
    [ord::microns_to_dbu $channel_high] [ord::microns_to_dbu $high]]
  $blockage setSoft
}

# PINS
# Every signal pin stands where release 1.0 put it, so that chip integration can replace the block
# without moving a wire. The places come from release 1.0's abstract, as its generated list gives
# them: AHB, the fabric clock and its reset at the north channel mouth; samples, sync, the sample
# clock, its reset and the test ports at the south mouth; the electrode bus on Metal3 in the ring
# band, entering the west edge and leaving the east edge.
set pin_list doc/abstracts/dds_top_1.0.pins
set file [open $pin_list]
set placed_pins 0
foreach line [split [read $file] \n] {
  if { [lindex $line 0] ne "pin" || [lindex $line 2] ne "port" } { continue }
  lassign $line kind name port layer x0 y0 x1 y1
  if { [$block findBTerm $name] eq "NULL" } { continue }
  if { [[$block findBTerm $name] getSigType] in { POWER GROUND } } { continue }
  place_pin -pin_name $name -layer $layer -location [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]] \
    -pin_size [list [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]]
  incr placed_pins
}
close $file
set signal_ports [llength [lmap bterm [$block getBTerms] { if { [$bterm getSigType] in { POWER GROUND } } { continue }; set bterm }]]
if { $placed_pins != $signal_ports } { error "$placed_pins of $signal_ports signal pins found in $pin_list" }

# REPORT
# Utilization counts standard cells with their scan twins and without padding, over the rows left
# between the macros, the partitions and their halos.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } { continue }
  set name [$master getName]
  if { [dict exists $scan_twins $name] } { set master [[ord::get_db] findMaster [dict get $scan_twins $name]] }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / 1e6 }]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [$box dx] * [$box dy] / 1e6 }]
}
set report [open $out/floorplan.rpt w]
puts $report [format "die_um %.2f x %.2f" $die_width $die_height]
puts $report [format "partition_um %.2f x %.2f" $part_width $part_height]
puts $report [format "spine_um %.2f to %.2f" $spine_low $spine_high]
puts $report [format "ring_band_um %.2f" [expr { $band_high - $band_low }]]
puts $report [format "cell_area_scan_um2 %.0f" $cell_area]
puts $report [format "row_area_um2 %.0f" $row_area]
puts $report [format "utilization_pct %.1f" [expr { 100 * $cell_area / $row_area }]]
close $report

write_db $out/$design_top.odb
write_def $out/$design_top.def

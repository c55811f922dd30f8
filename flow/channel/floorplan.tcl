set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/synth/$design_top.v
set out $::env(FLOW_BUILD)/floorplan
source flow/common/setup.tcl
set block [ord::get_db_block]

# MEASURED AREA
# Utilization counts standard cells with their scan twins, without padding, over the core outside
# the macros and their halos.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if { [dict exists $scan_twins $name] } {
    set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / 1e6 }]
}

# OUTLINE
# The width fits the FIFO SRAMs and the envelope SRAM side by side along the north edge with a
# column of logic between them. The height is release 2.0's, which the top's floorplan and pins
# keep, so the outline no longer follows the cell area. It is a whole number of 15.12 um steps,
# four reserved Metal5 tracks and four rows, so that every mirrored copy stays on the die's
# reserved tracks. The starting utilization and floorplan checks judge the area against it.
set halo 10.0
set band 90.0
set margin_x 4.8
set margin_y 7.56
set core_width 1000.32

set fifo_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set envelope_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x16_c2_bm_bist]
set fifo_width [expr { [$fifo_master getWidth] / 1000.0 }]
set fifo_height [expr { [$fifo_master getHeight] / 1000.0 }]
set envelope_width [expr { [$envelope_master getWidth] / 1000.0 }]
set envelope_height [expr { [$envelope_master getHeight] / 1000.0 }]
set blocked [expr { ($fifo_width + $halo) * ($fifo_height + $halo)
                  + ($fifo_width + $halo) * ($fifo_height + 2 * $halo)
                  + ($envelope_width + $halo) * ($envelope_height + $halo) }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height 756.00
set core_height [expr { $die_height - 2 * $margin_y }]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr { $die_width - $margin_x }] [expr { $die_height - $margin_y }]]

# TRACKS
# Cell pins sit on a 0.48 um grid across and 0.42 um along the rows; the kit's own track
# file misses both.
foreach layer { Metal1 Metal2 Metal3 Metal4 Metal5 } {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# MACROS
# Both FIFO SRAMs stand at the north-west corner, the upper one with its pins down and the lower
# one mirrored with its pins up, so that the FIFO registers sit in the band between them. The
# envelope SRAM stands at the north-east corner with its pins down. Corners are snapped to the
# reserved-track step in y, which keeps the SRAMs' Metal5 straps between reserved tracks.
proc snap { value step } { return [expr { floor($value / $step + 1e-9) * $step }] }
set core_top [expr { $die_height - $margin_y }]
set fifos {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_2P_256x32_c2_bm_bist { lappend fifos [$inst getName] }
    RM_IHPSG13_1P_256x16_c2_bm_bist { set envelope [$inst getName] }
  }
}
if { [llength $fifos] != 2 || ![info exists envelope] } { error "expected two FIFO SRAMs and one envelope SRAM" }
set fifos [lsort $fifos]

set upper_y [snap [expr { $core_top - $fifo_height }] 1.68]
set lower_y [snap [expr { $upper_y - $band - $fifo_height }] 1.68]
set envelope_x [snap [expr { $die_width - $margin_x - $envelope_width }] 0.48]
place_macro -macro_name [lindex $fifos 0] -location [list $margin_x $upper_y] -orientation R0 -exact
place_macro -macro_name [lindex $fifos 1] -location [list $margin_x $lower_y] -orientation MX -exact
place_macro -macro_name $envelope -location [list $envelope_x [snap [expr { $core_top - $envelope_height }] 1.68]] -orientation R0 -exact
foreach inst $macros { $inst setPlacementStatus FIRM }
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Every signal pin stands where release 1.0's abstract put it, read from that release's committed
# pin list, so that the abstract a chip team holds stays valid whatever the netlist inside. All of
# them leave within 145 um of the south-east corner, on the south edge, which faces the spine; the
# east edge faces the 40 um channel to the neighbouring partition, which the top needs for its
# own wires, so it gets no pins. A port missing from the list, or a listed pin the netlist lacks,
# stops the floorplan.
set pin_list doc/abstracts/${design_top}_1.0.pins
set listed [dict create]
set file [open $pin_list]
foreach line [split [read $file] \n] {
  if { [lindex $line 0] ne "pin" || [lindex $line 2] ne "port" } { continue }
  set name [lindex $line 1]
  if { $name in { VDD VSS } } { continue }
  if { [dict exists $listed $name] } { error "$pin_list gives $name more than one shape" }
  lassign [lrange $line 3 7] layer x1 y1 x2 y2
  dict set listed $name [list $layer $x1 $y1 $x2 $y2]
}
close $file
if { [dict size $listed] == 0 } { error "$pin_list lists no signal pin" }
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [[$bterm getNet] getSigType] in { POWER GROUND } } { continue }
  if { ![dict exists $listed $name] } { error "port $name is not in $pin_list" }
  lassign [dict get $listed $name] layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer \
    -location [list [expr { ($x1 + $x2) / 2.0 }] [expr { ($y1 + $y2) / 2.0 }]] \
    -pin_size [list [expr { $x2 - $x1 }] [expr { $y2 - $y1 }]] -placed_status
  incr placed
}
if { $placed != [dict size $listed] } {
  error "$pin_list lists [dict size $listed] signal pins, the netlist has $placed"
}
puts "flow pins: $placed placed from $pin_list"

# RULES OF THE MASK SET
source $::env(FLOW_BUILD)/rules/rules.tcl

# REPORT
set core_area [expr { $core_width * $core_height }]
set free_area [expr { $core_area - $blocked }]
set report [open $out/floorplan.rpt w]
puts $report [format "die_um %.2f x %.2f" $die_width $die_height]
puts $report [format "core_um %.2f x %.2f" $core_width $core_height]
puts $report [format "cell_area_scan_um2 %.0f" $cell_area]
puts $report [format "macro_halo_area_um2 %.0f" $blocked]
puts $report [format "utilization_pct %.1f" [expr { 100 * $cell_area / $free_area }]]
close $report

write_db $out/$design_top.odb
write_def $out/$design_top.def

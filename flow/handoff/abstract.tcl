set design_top $::env(HANDOFF_TOP)
set out $::env(HANDOFF_OUT)
set supply_layer_name $::env(HANDOFF_SUPPLY_LAYER)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
foreach lef $::env(HANDOFF_BLOCK_LEFS) { read_lef $lef }
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
if { [$die xMin] != 0 || [$die yMin] != 0 } { error "the outline of $design_top does not start at the origin" }
proc um { value } { format %.3f [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }] }
proc rect { x0 y0 x1 y1 } { return "     RECT  [um $x0] [um $y0] [um $x1] [um $y1] ;" }

# RESERVED TRACKS
set file [open $::env(HANDOFF_RULES)]
set rules [read $file]
close $file
foreach name { reserved_layer reserved_pitch reserved_offset reserved_width } {
  if { ![regexp -line "^set $name (\\S+)\$" $rules -> value] } { error "$name is not in $::env(HANDOFF_RULES)" }
  set $name $value
}
source flow/common/reserved_strips.tcl
set reserved [$tech findLayer $reserved_layer]
set pitch [ord::microns_to_dbu $reserved_pitch]
set half [expr { [ord::microns_to_dbu $reserved_width] / 2 }]
lassign [reserved_strips $reserved $pitch [ord::microns_to_dbu $reserved_offset] $half $width $height] clearance spans
set strip [expr { $pitch - 2 * $clearance }]
set strips [lmap span $spans { rect 0 [lindex $span 0] $width [lindex $span 1] }]

# SUPPLY LAYER
# The supply pins stay open, and the rest of their layer is closed at the layer's spacing from them.
set supply_layer [$tech findLayer $supply_layer_name]
set across [expr { [$supply_layer getDirection] eq "HORIZONTAL" ? "y" : "x" }]
set spans {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni { POWER GROUND } } { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] ne $supply_layer } { continue }
      if { $across eq "y" } {
        lappend spans [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      } else {
        lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}
if { [llength $spans] == 0 } { error "$design_top has no supply pins on $supply_layer_name" }
set merged {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high start end
  if { [llength $merged] > 0 && $low <= [lindex $merged end 1] } {
    lassign [lindex $merged end] last_low last_high last_start last_end
    lset merged end [list $last_low [expr { max($last_high, $high) }] [expr { min($last_start, $start) }] [expr { max($last_end, $end) }]]
  } else {
    lappend merged $span
  }
}
set length [expr { $across eq "y" ? $width : $height }]
set extent [expr { $across eq "y" ? $height : $width }]
set supply_space [$supply_layer getSpacing]
set bands {}
set previous 0
set first 1
foreach span $merged {
  lassign $span low high start end
  set band_low [expr { $first ? 0 : $previous + $supply_space }]
  set band_high [expr { $low - $supply_space }]
  if { $band_high > $band_low } { lappend bands [list $band_low 0 $band_high $length] }
  if { $start - $supply_space > 0 } { lappend bands [list $low 0 $high [expr { $start - $supply_space }]] }
  if { $end + $supply_space < $length } { lappend bands [list $low [expr { $end + $supply_space }] $high $length] }
  set previous $high
  set first 0
}
if { $previous + $supply_space < $extent } { lappend bands [list [expr { $previous + $supply_space }] 0 $extent $length] }
set supply_rects [lmap band $bands {
  lassign $band a0 b0 a1 b1
  expr { $across eq "y" ? [rect $b0 $a0 $b1 $a1] : [rect $a0 $b0 $a1 $b1] }
}]

# ABSTRACT
# Every layer that the level uses is closed over its whole outline, then the reserved layer is
# cut into strips and the supply layer opened around its pins.
write_abstract_lef -bloat_occupied_layers $out
set file [open $out]
set lines [split [read $file] \n]
close $file
set kept {}
set in_obstruction 0
set layer ""
set cut_layers {}
foreach line $lines {
  set words [string trim $line]
  set word [lindex $words 0]
  if { $word eq "OBS" } { set in_obstruction 1 }
  if { $in_obstruction && $word eq "LAYER" } {
    set layer [string trimright [lindex $words 1] ";"]
    if { $layer eq $reserved_layer } {
      lappend kept $line {*}$strips
      lappend cut_layers $layer
      continue
    }
    if { $layer eq $supply_layer_name } {
      lappend kept $line {*}$supply_rects
      lappend cut_layers $layer
      continue
    }
  }
  if { $in_obstruction && $word eq "END" } {
    set in_obstruction 0
    set layer ""
  }
  if { $layer in $cut_layers } { continue }
  lappend kept $line
}
if { $reserved_layer ni $cut_layers } { error "the abstract of $design_top has no $reserved_layer obstruction to cut" }
set file [open $out w]
puts -nonewline $file [join $kept \n]
close $file
puts "abstract $design_top: [llength $strips] $reserved_layer strips [um $strip] um wide, [um $clearance] um from each track centre; [llength $supply_rects] $supply_layer_name obstructions around [llength $merged] supply straps"

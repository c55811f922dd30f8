set out $::env(RULES_OUT)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lib $::env(LIBS_SLOW) { read_liberty $lib }
set tech [[ord::get_db] getTech]

# CLOCK TRUNK LAYERS
foreach name { Metal4 Metal5 } {
  set layer [$tech findLayer $name]
  if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
    error "the technology LEF has no routing layer $name"
  }
}

# RESERVED METAL5 TRACKS
# Metal5 runs horizontally, so its tracks are rows at the layer's pitch, counted from y = 0 of the die.
set metal5 [$tech findLayer Metal5]
if { [$metal5 getDirection] ne "HORIZONTAL" } { error "Metal5 is not horizontal in the technology LEF" }
set dbu [$tech getDbUnitsPerMicron]
set track_pitch [expr { [$metal5 getPitchY] > 0 ? [$metal5 getPitchY] : [$metal5 getPitch] }]
set track_offset [expr { [$metal5 hasXYOffset] ? [$metal5 getOffsetY] : [$metal5 getOffset] }]
set reserved_pitch [expr { 4 * $track_pitch }]
set reserved_width [$metal5 getWidth]

# PADDED MASTERS
# A signal pin is any pin that is neither supply nor ground, counted in the cell LEF and checked against Liberty.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { ![string match CORE* [$master getType]] } { continue }
    set name [$master getName]
    set lef_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni { POWER GROUND } } { incr lef_pins }
    }
    set lib_cell [get_lib_cells -quiet $name]
    if { $lib_cell eq "" } {
      if { $lef_pins >= 5 } { error "$name has $lef_pins signal pins in LEF and no Liberty view" }
      continue
    }
    set lib_pins 0
    foreach pin [get_lib_pins -of_objects [lindex $lib_cell 0]] {
      if { [get_property $pin direction] in { input output inout tristate bidirect } } { incr lib_pins }
    }
    if { $lib_pins != $lef_pins } { error "$name has $lef_pins signal pins in LEF and $lib_pins in Liberty" }
    if { $lef_pins >= 5 } { lappend padded $name }
  }
}
if { [llength $padded] == 0 } { error "no cell with five or more signal pins was found" }
set padded [lsort $padded]

# WRITE
set file [open $out w]
puts $file "# Written from [file tail $::env(TECH_LEF)], [file tail $::env(CELL_LEF)] and [llength $::env(LIBS_SLOW)] Liberty files by flow/rules/write_rules.tcl"
puts $file ""
puts $file "# CLOCK TRUNKS"
puts $file "set_routing_layers -clock Metal4-Metal5"
puts $file ""
puts $file "# PADDING"
puts $file "set_placement_padding -masters {$padded} -left 1 -right 1"
puts $file ""
puts $file "# RESERVED METAL5 TRACKS"
puts $file "set reserved_layer Metal5"
puts $file "set reserved_pitch [expr { $reserved_pitch / double($dbu) }]"
puts $file "set reserved_offset [expr { $track_offset / double($dbu) }]"
puts $file "set reserved_width [expr { $reserved_width / double($dbu) }]"
puts $file {set block [ord::get_db_block]}
puts $file {set layer [[[ord::get_db] getTech] findLayer $reserved_layer]}
puts $file {set existing [llength [lsearch -all -exact [lmap obstruction [$block getObstructions] { [[$obstruction getBBox] getTechLayer] getName }] $reserved_layer]]}
puts $file {if { $existing == 0 } {
  set die [$block getDieArea]
  set pitch [ord::microns_to_dbu $reserved_pitch]
  set half [expr { [ord::microns_to_dbu $reserved_width] / 2 }]
  for { set y [ord::microns_to_dbu $reserved_offset] } { $y <= [$die yMax] } { incr y $pitch } {
    set low [expr { max($y - $half, [$die yMin]) }]
    set high [expr { min($y + $half, [$die yMax]) }]
    odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high
  }
}}
close $file

set file [open [file rootname $out].masters w]
puts $file [join $padded \n]
close $file
puts "rules: [llength $padded] padded masters, Metal5 reserved every [expr { $reserved_pitch / double($dbu) }] um"

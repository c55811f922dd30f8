set design_top $::env(POWER_LEVEL)
set layout $::env(POWER_LAYOUT)
set out $::env(POWER_OUT)
file mkdir $out
if { [info exists ::env(POWER_THREADS)] } { set_thread_count $::env(POWER_THREADS) }

# LIBRARIES
# Typical corner only. A hardened block at this level is read from its typical timing view, which
# gives its pins their load and counts no power inside it.
set libraries $::env(LIBS_TYP)
foreach lib $libraries { read_liberty $lib }
set block_libraries {}
if { [info exists ::env(POWER_BLOCK_LIBS)] } { set block_libraries $::env(POWER_BLOCK_LIBS) }
set cell_masters [dict create]
foreach lib_cell [get_lib_cells */*] { dict set cell_masters [get_name $lib_cell] 1 }
foreach lib $block_libraries { read_liberty $lib }

# LAYOUT
if { [file extension $layout] eq ".def" } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) { read_lef $lef }
  if { [info exists ::env(POWER_BLOCK_LEFS)] } {
    foreach lef $::env(POWER_BLOCK_LEFS) { read_lef $lef }
  }
  read_def $layout
} else {
  read_db $layout
}

# CONSTRAINTS AND PARASITICS
# The layout has its clock tree, so the mode's port delays follow it and clock slews come from the tree.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $out/annotation.rpt

# POWER
# Text reports, because OpenSTA's JSON leaves the escapes of bracketed names invalid.
report_power -digits 6 > $out/power.rpt
report_power -instances [get_cells *] -digits 6 > $out/instances.rpt

# INPUTS
set file [open $out/inputs.txt w]
foreach { key value } [list level $design_top layout $layout sdc $::env(POWER_SDC) spef $::env(POWER_SPEF) \
  vcd $::env(POWER_VCD) scope $::env(POWER_SCOPE) libraries $libraries block_views $block_libraries] {
  puts $file "$key $value"
}
close $file

set file [open $out/clocks.tsv w]
foreach clock [all_clocks] {
  puts $file [join [list [get_name $clock] [get_property $clock period] \
    [lmap source [get_property $clock sources] { get_full_name $source }]] \t]
}
close $file

# CELLS AND THEIR PINS
# Each master's kind and clock pins come from the Liberty properties that OpenSTA and the router
# share. A clock gate has a clock pin that clocks no register of its own, a cell without an output is
# physical (fill, decap, antenna diode), and a block is a master of the block views.
proc master_kind { cell } {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if { $lib_cell eq "" || $lib_cell eq "NULL" } { return [list unlinked {}] }
  set clock_pins {}
  set register_clock 0
  set outputs 0
  foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    if { [get_property $lib_pin is_clock] } { lappend clock_pins [get_name $lib_pin] }
    if { [get_property $lib_pin is_register_clock] } { set register_clock 1 }
    if { [get_property $lib_pin direction] eq "output" } { incr outputs }
  }
  if { [get_property $lib_cell is_memory] } {
    set kind memory
  } elseif { ![dict exists $::cell_masters [get_name $lib_cell]] } {
    set kind block
  } elseif { $register_clock } {
    set kind sequential
  } elseif { [llength $clock_pins] > 0 } {
    set kind clock_gate
  } elseif { $outputs == 0 } {
    set kind physical
  } elseif { [get_property $lib_cell is_buffer] } {
    set kind buffer
  } elseif { [get_property $lib_cell is_inverter] } {
    set kind inverter
  } else {
    set kind logic
  }
  return [list $kind $clock_pins]
}

# An unconnected pin gives the handle NULL here rather than an empty list.
proc net_name { net } {
  if { $net eq "" || $net eq "NULL" } { return - }
  return [get_full_name $net]
}

set cells [open $out/cells.tsv w]
set pins [open $out/pins.tsv w]
set kinds [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if { ![dict exists $kinds $master] } { dict set kinds $master [master_kind $cell] }
  lassign [dict get $kinds $master] kind clock_pins
  puts $cells [join [list $name $master $kind] \t]
  foreach pin [get_pins -of_objects $cell] {
    set pin_name [get_property $pin lib_pin_name]
    puts $pins [join [list $name $pin_name [get_property $pin direction] [expr { $pin_name in $clock_pins }] \
      [net_name [get_nets -quiet -of_objects $pin]]] \t]
  }
}
close $cells
close $pins

# A port's net is found by its name, because OpenSTA takes no port in get_nets -of_objects.
set file [open $out/ports.tsv w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  puts $file [join [list $name [get_property $port direction] [net_name [get_nets -quiet $name]]] \t]
}
close $file
puts "POWER $design_top written to $out"

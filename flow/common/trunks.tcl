# A clock trunk is a clock net that drives a clock buffer, inverter or gate. Trunks route on
# Metal4 and Metal5 only, apart from the vias down to their pins.
proc trunk_nets { } {
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } { continue }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { continue }
      set master [[[$iterm getInst] getMaster] getName]
      if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_*gcp_* $master] } {
        lappend trunks [$net getName]
        break
      }
    }
  }
  return $trunks
}

proc hold_trunk_layers { } {
  set ::trunk_nets [trunk_nets]
  set ::trunk_layers Metal4-Metal5
  uplevel #0 { source $::env(FLOW_HOOKS)/trunk_layers.tcl }
  puts "trunks: [llength $::trunk_nets] clock nets held to $::trunk_layers"
}

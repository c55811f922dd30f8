# A clock trunk is a clock net that drives a clock buffer, inverter or gate, or the clock pin of
# a hardened block, since the block's own tree continues behind that pin. Only an SRAM's clock pin
# ends a trunk. Trunks route on Metal4 and Metal5 only, apart from the vias down to their pins.
proc block_clock_pin { iterm } {
  set master [[$iterm getInst] getMaster]
  if { ![$master isBlock] } { return 0 }
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if { $cell eq "" } { error "no Liberty view of [$master getName], so its clock pins are unknown" }
  if { [get_property $cell is_memory] } { return 0 }
  set port [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
  return [expr { $port ne "" && [get_property $port is_clock] }]
}

proc trunk_nets { } {
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } { continue }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { continue }
      set master [[[$iterm getInst] getMaster] getName]
      if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_*gcp_* $master]
           || [block_clock_pin $iterm] } {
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

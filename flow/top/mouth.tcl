# SOUTH MOUTH
# The 64 sample outputs run down the south mouth to their pins through two or three buffers each,
# and their nets took every vertical Metal4 track there. The register tree's trunk to the
# registers and spare flops in the mouth then ran 400 um on Metal3 against its direction, in every
# round of the trunk repair. The nets from the sample output registers to the pins are held to
# Metal2 and Metal3, which leaves Metal4 in the mouth to the trunks.
# The mouth spans the sample output pins with 20 um either side, from the core's foot to the spine.
proc mouth_box { } {
  set block [ord::get_db_block]
  set pins [lmap bterm [$block getBTerms] {
    if { ![string match smp_data* [$bterm getName]] } { continue }
    $bterm getBBox
  }]
  set core [$block getCoreArea]
  return [list [expr { [tcl::mathfunc::min {*}[lmap box $pins { $box xMin }]] - [ord::microns_to_dbu 20] }] [$core yMin] \
    [expr { [tcl::mathfunc::max {*}[lmap box $pins { $box xMax }]] + [ord::microns_to_dbu 20] }] [expr { ([$core yMin] + [$core yMax]) / 2 }]]
}

proc sample_output_nets { } {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if { ![string match smp_data* [$bterm getName]] } { continue }
    set net [$bterm getNet]
    while { $net ne "NULL" } {
      lappend found [$net getName]
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
      }
      if { $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } { break }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $found
}
proc hold_mouth_layers { } {
  set ::held_nets [sample_output_nets]
  set ::held_layers Metal2-Metal3
  uplevel #0 { source $::env(FLOW_HOOKS)/signal_layers.tcl }
  puts "south mouth: [llength $::held_nets] sample output nets held to $::held_layers"
}

# SOUTH MOUTH
# The 64 sample outputs run down the south mouth to their pins through two or three buffers each,
# and their nets took every vertical Metal4 track there. The register tree's trunk to the
# registers and spare flops in the mouth then ran 400 um on Metal3 against its direction, in every
# round of the trunk repair. The nets from the sample output registers to the pins are held to
# Metal2 and Metal3, which leaves Metal4 in the mouth to the trunks.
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

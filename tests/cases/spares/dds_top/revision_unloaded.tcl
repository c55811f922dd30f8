foreach side { high low } pin { L_HI L_LO } {
  set net [[find_inst "u_ahb.u_revision.g_bit\\\[6\\\].u_$side"] findITerm $pin]
  set net [$net getNet]
  if { $net eq "NULL" } { continue }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { $iterm disconnect }
  }
}
puts "planted: the loads of bit 6 disconnected"

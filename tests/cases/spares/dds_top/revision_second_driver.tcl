# Both cells of the bit drive its net, as when a metal change adds the new connection and keeps the old.
set high [find_inst {u_ahb.u_revision.g_bit\[5\].u_high}]
set low [find_inst {u_ahb.u_revision.g_bit\[5\].u_low}]
set net [[$low findITerm L_LO] getNet]
if { $net eq "NULL" } { set net [[$high findITerm L_HI] getNet] }
foreach iterm [list [$high findITerm L_HI] [$low findITerm L_LO]] {
  if { [$iterm getNet] ne $net } {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "planted: both cells of bit 5 on [$net getName]"

# The clock pin moves from its leaf to the net of the port that the leaf comes from.
set net [pin_net spare_c000_flop CLK]
for { set depth 0 } { [llength [$net getBTerms]] == 0 && $depth < 64 } { incr depth } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
  }
  set input [$driver findITerm CLK]
  if { $input eq "NULL" } { set input [$driver findITerm A] }
  set net [$input getNet]
}
set iterm [[find_inst spare_c000_flop] findITerm CLK]
$iterm disconnect
$iterm connect $net
puts "planted: spare_c000_flop/CLK on the port net [$net getName]"

# Inputs move from the other tie-low cell until the first has nine loads. Both ties are low, so
# the moved inputs keep their value.
set target [pin_net spare_c000_tielo0 L_LO]
proc input_count { net } { llength [lmap iterm [$net getITerms] { if { ![$iterm isInputSignal] } { continue }; set iterm }] }
while { [input_count $target] < 9 } {
  set moved ""
  foreach iterm [[pin_net spare_c000_tielo1 L_LO] getITerms] {
    if { [$iterm isInputSignal] } { set moved $iterm; break }
  }
  if { $moved eq "" } { error "spare_c000_tielo1 has no input left to move" }
  $moved disconnect
  $moved connect $target
}
puts "planted: [$target getName] has [input_count $target] loads"

# Both ties are low, so the moved input keeps its value.
set target [pin_net spare_c000_tielo0 L_LO]
foreach iterm [[pin_net spare_c000_tielo1 L_LO] getITerms] {
  if { [$iterm isInputSignal] } { break }
}
$iterm disconnect
$iterm connect $target
puts "planted: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved onto [$target getName]"

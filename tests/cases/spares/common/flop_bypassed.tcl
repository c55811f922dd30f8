# Every load of the spare flop's Q moves onto its SCD net, so the chain runs around it.
set scan_in [pin_net spare_c000_flop SCD]
set scan_out [pin_net spare_c000_flop Q]
foreach iterm [$scan_out getITerms] {
  if { ![$iterm isInputSignal] } { continue }
  $iterm disconnect
  $iterm connect $scan_in
}
foreach bterm [$scan_out getBTerms] {
  $bterm disconnect
  $bterm connect $scan_in
}
puts "planted: the loads of [$scan_out getName] moved to [$scan_in getName]"

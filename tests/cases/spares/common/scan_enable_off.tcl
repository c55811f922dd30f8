# The scan enable pin moves onto the flop's own reset net, which is driven but no scan enable.
set iterm [[find_inst spare_c000_flop] findITerm SCE]
$iterm disconnect
$iterm connect [pin_net spare_c000_flop RESET_B]
puts "planted: spare_c000_flop/SCE on its reset net"

[[find_inst spare_c000_flop] findITerm RESET_B] disconnect
puts "planted: spare_c000_flop/RESET_B disconnected"

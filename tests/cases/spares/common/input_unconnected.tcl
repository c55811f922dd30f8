[[find_inst spare_c000_nand2] findITerm B] disconnect
puts "planted: spare_c000_nand2/B disconnected"

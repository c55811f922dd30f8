[[find_inst spare_c004_nand2] findITerm B] disconnect
puts "planted: spare_c004_nand2/B disconnected"

[find_inst {u_ahb.u_revision.g_bit\[0\].u_low}] setPlacementStatus PLACED
puts "planted: bit 0's u_low is PLACED"

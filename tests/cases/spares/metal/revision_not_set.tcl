# Bit 0 goes back to its tie-low cell, as in the base layer.
set high [[find_inst {u_ahb.u_revision.g_bit\[0\].u_high}] findITerm L_HI]
set low [[find_inst {u_ahb.u_revision.g_bit\[0\].u_low}] findITerm L_LO]
set bit_net [$high getNet]
set free_net [$low getNet]
$high disconnect
$low disconnect
$high connect $free_net
$low connect $bit_net
puts "planted: [$bit_net getName] back on bit 0's u_low"

# The tie-low of bit 0 loses its one-pin net, as when the bit's net is moved and nothing takes its place.
set iterm [[find_inst {u_ahb.u_revision.g_bit\[0\].u_low}] findITerm L_LO]
set net [$iterm getNet]
$iterm disconnect
odb::dbNet_destroy $net
puts "planted: bit 0's u_low/L_LO unconnected"

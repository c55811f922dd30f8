# The spare inverter drives the spare buffer, as a metal change would wire them.
set net [odb::dbNet_create $block spare_c000_inv_y]
[[find_inst spare_c000_inv] findITerm Y] connect $net
set input [[find_inst spare_c000_buf] findITerm A]
$input disconnect
$input connect $net
puts "planted: spare_c000_inv/Y drives spare_c000_buf/A"

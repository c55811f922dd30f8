# The one load of the used inverter moves to another logic net.
set iterm [[find_inst spare_c004_nand2] findITerm A]
$iterm disconnect
$iterm connect [$block findNet {u_ahb.event1\[3\]}]
puts "planted: spare_c004_nand2/A moved from eco_test_inv_y to u_ahb.event1\[3\]"

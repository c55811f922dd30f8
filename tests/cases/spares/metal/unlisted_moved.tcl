# A spare of the used cluster that the list leaves out takes a logic net.
set iterm [[find_inst spare_c004_nor2] findITerm A]
$iterm disconnect
$iterm connect [$block findNet {u_ahb.event1\[11\]}]
puts "planted: spare_c004_nor2/A on u_ahb.event1\[11\]"

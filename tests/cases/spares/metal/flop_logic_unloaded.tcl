# The used flop's one logic load moves away, so its Q serves the scan chain alone.
set iterm [[find_inst spare_c004_a21oi] findITerm A2]
$iterm disconnect
$iterm connect [$block findNet {u_ahb.event1\[18\]}]
puts "planted: spare_c004_a21oi/A2 moved from spare_c004_flop_q to u_ahb.event1\[18\]"

set iterm [[find_inst spare_c004_a21oi] findITerm B1]
$iterm disconnect
$iterm connect [pin_net spare_c003_tielo0 L_LO]
puts "planted: spare_c004_a21oi/B1 on a tie of cluster 003"

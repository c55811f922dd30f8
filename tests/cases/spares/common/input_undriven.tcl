set iterm [[find_inst spare_c000_flop] findITerm D]
$iterm disconnect
$iterm connect [odb::dbNet_create $block spare_c000_undriven]
puts "planted: spare_c000_flop/D on a net of its own with no driver"

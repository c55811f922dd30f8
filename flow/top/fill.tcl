set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/droute/$design_top.odb
set out $::env(FLOW_BUILD)/fill
source flow/common/setup.tcl

# FILL
# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b) next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $out/$design_top.odb

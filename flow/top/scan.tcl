set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/floorplan/$design_top.odb
set out $::env(FLOW_BUILD)/scan
source flow/common/setup.tcl

# SCAN FLOPS
# The swap comes before the power grid, because the swap fails on a design that has one.
source flow/common/scan_swap.tcl

write_db $out/$design_top.odb
write_def $out/$design_top.def

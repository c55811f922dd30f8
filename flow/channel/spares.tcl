set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/chains/$design_top.odb
set out $::env(FLOW_BUILD)/spares
source flow/common/setup.tcl

# SPARE CELLS
# Clusters within 135 um of every row place, which leaves 5 um of the 140 um reach for the
# samples' spacing. They are fixed before the placement that the repairs and the clock tree
# build on, so that the scan enable's buffers and the tree count the spare flops.
set spare_reach 135.0
set spare_sync_first_stage {*.meta*}
source flow/common/spares.tcl

# The spare cells get their supply pins from the power stage's connection rules.
global_connect

write_db $out/$design_top.odb
write_def $out/$design_top.def

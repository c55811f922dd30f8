set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/prelim/$design_top.odb
set out $::env(FLOW_BUILD)/chains
source flow/common/setup.tcl
set block [ord::get_db_block]
source flow/common/scan_groups.tcl

# SCAN CHAINS
set scan_chains 2
set sync_first_stage {*.meta*}
source flow/common/scan_stitch.tcl

write_db $out/$design_top.odb
write_def $out/$design_top.def

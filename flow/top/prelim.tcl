set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/power/$design_top.odb
set out $::env(FLOW_BUILD)/prelim
source flow/common/setup.tcl

# SYNTHESIS BUFFERS
# Buffers chosen before the cells had places are taken out, and repair builds them anew.
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } { lappend buffers [$inst getName] }
}
if { [llength $buffers] > 0 } { remove_buffers {*}$buffers }

# FIRST GLOBAL PLACEMENT
# Only the places of the flops count here, for the scan order; padding comes later.
global_placement -density 0.68 -skip_io

write_db $out/$design_top.odb
write_def $out/$design_top.def

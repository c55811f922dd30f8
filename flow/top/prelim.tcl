set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/power/$design_top.odb
set out $::env(FLOW_BUILD)/prelim
source flow/common/setup.tcl
set block [ord::get_db_block]

# SYNTHESIS BUFFERS
# Buffers chosen before the cells had places are taken out, and repair builds them anew.
set buffers {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } { lappend buffers [$inst getName] }
}
if { [llength $buffers] > 0 } { remove_buffers {*}$buffers }

# TIE CELLS
# Synthesis ties all unused SRAM pins of a port to one cell; each pin gets its own, placed at
# the pin, so that no buffer tree spreads the constant over the SRAM's edge.
repair_tie_fanout -separation 1

# RING BAND
# The band between RING0 and RING1 holds only what sits at their pins: the registers on their
# inputs and outputs and the tie cells of their unused pins. An exclusive region keeps all other
# logic out of it.
set rings [lmap inst [$block getInsts] {
  if { ![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]] } { continue }
  set inst
}]
set west_pair [lrange [lsort -command { apply { { a b } { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $rings] 0 1]
lassign [lsort -command { apply { { a b } { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } } } } $west_pair] lower upper

set band_members {}
foreach sram $west_pair {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm isSpecial] } { continue }
    set sram_input [expr { [[$iterm getMTerm] getIoType] eq "INPUT" }]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { $inst eq $sram } { continue }
      if { $sram_input && [[$other getMTerm] getIoType] eq "OUTPUT" } { lappend band_members $inst }
      if { !$sram_input && [$other isInputSignal] && [[$inst getMaster] findMTerm SCD] ne "NULL" } { lappend band_members $inst }
    }
  }
}

odb::dbRegion_create $block ring_band
set band [$block findRegion ring_band]
$band setRegionType EXCLUSIVE
odb::dbBox_create $band [[$lower getBBox] xMin] [[$lower getBBox] yMax] [[$lower getBBox] xMax] [[$upper getBBox] yMin]
foreach inst [lsort -unique $band_members] { $band addInst $inst }
puts "ring band: [llength [$band getRegionInsts]] cells"

# FIRST GLOBAL PLACEMENT
# Only the places of the flops count here, for the scan order; padding comes later.
global_placement -density 0.68 -skip_io

write_db $out/$design_top.odb
write_def $out/$design_top.def

set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/scan/$design_top.odb
set out $::env(FLOW_BUILD)/power
source flow/common/setup.tcl
set block [ord::get_db_block]

# SUPPLY NETS
# The SRAMs' array supply joins the core supply, since the partition has one supply pair.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails reach TopMetal1 through a Metal4 bar under each TopMetal1 strap. Metal5 runs only in
# straps that lie between two reserved tracks, so Via4 and TopVia1 land only there. The
# reserved tracks are at multiples of 1.68 um in y, and a 0.84 um strap centred halfway
# between two of them keeps 0.32 um from the reserved wires.
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set metal5_width 0.84
set metal5_pitch 30.24
set metal5_offset [expr { ceil($core_y / 1.68) * 1.68 + 0.84 - $core_y }]
set metal5_spacing [expr { $metal5_pitch / 2 - $metal5_width }]
set strap_width 2.2
set strap_pitch 50.4
set strap_offset 12.0

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset -spacing $metal5_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS
# Metal5 straps cross the SRAMs' Metal4 supply pins. Every SRAM corner sits on a multiple of
# 1.68 um in y, so the same offset keeps these straps off the reserved tracks.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch 6.72 -offset 0.84 -spacing [expr { 3.36 - $metal5_width }]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# RESERVED TRACK CHECK
# A supply shape on a reserved Metal5 track stops the flow here, not at the compliance report.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] eq $metal5 } { lappend reserved [list [$box yMin] [$box yMax]] }
}
set clashes 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] ne $metal5 } { continue }
      foreach span $reserved {
        if { [$box yMax] > [lindex $span 0] && [$box yMin] < [lindex $span 1] } { incr clashes }
      }
    }
  }
}
if { [llength $reserved] == 0 } { error "no reserved Metal5 tracks are in the design" }
if { $clashes > 0 } { error "$clashes supply shapes lie on reserved Metal5 tracks" }
puts "power: no supply shape on [llength $reserved] reserved Metal5 tracks"

write_db $out/$design_top.odb
write_def $out/$design_top.def

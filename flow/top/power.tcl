set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/scan/$design_top.odb
set out $::env(FLOW_BUILD)/power
source flow/common/setup.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc microns { dbu } { return [expr { $dbu / 1000.0 }] }

# PARTITIONS AND CHANNEL
set partitions [lmap inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "dds_channel" } { continue }
  set inst
}]
set west_edges [lsort -unique -real [lmap inst $partitions { microns [[$inst getBBox] xMin] }]]
set east_edges [lsort -unique -real [lmap inst $partitions { microns [[$inst getBBox] xMax] }]]
if { [llength $west_edges] != 2 || [llength $east_edges] != 2 } { error "the partitions are not in two columns" }
set channel_low [lindex $east_edges 0]
set channel_high [lindex $west_edges 1]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# KEEP-OUTS FOR TOPMETAL1
# The top's TopMetal1 straps belong in the spine and the channels only, since the partitions carry
# their own straps on that layer. pdngen cuts its straps at blockages, so the partitions are
# covered on TopMetal1 while the grid is built and uncovered afterwards.
set topmetal1 [$tech findLayer TopMetal1]
set keepouts {}
foreach inst $partitions {
  set box [$inst getBBox]
  lappend keepouts [odb::dbObstruction_create $block $topmetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# KEEP-OUTS FOR METAL4
# The partitions' signal pins on Metal4 sit on the edge that faces the spine, and a Metal4 bar that
# ends on one shuts it in. The bars therefore stop 10 um short of each partition along its pin span.
set metal4 [$tech findLayer Metal4]
set reach [ord::microns_to_dbu 10]
foreach inst $partitions {
  set pins [lmap iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } } { continue }
    $iterm getBBox
  }]
  set low [tcl::mathfunc::min {*}[lmap box $pins { $box xMin }]]
  set high [tcl::mathfunc::max {*}[lmap box $pins { $box xMax }]]
  set box [$inst getBBox]
  set pin_y [[lindex $pins 0] yMin]
  if { abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) } {
    set bottom [expr { [$box yMin] - $reach }]
    set top [$box yMin]
  } else {
    set bottom [$box yMax]
    set top [expr { [$box yMax] + $reach }]
  }
  lappend keepouts [odb::dbObstruction_create $block $metal4 [expr { $low - $reach }] $bottom [expr { $high + $reach }] $top]
}

# CORE GRID
# Rails reach TopMetal1 through a Metal4 bar under each TopMetal1 strap. The bar meets the strap
# only where a Metal5 strap crosses both, and every Metal5 strap sits halfway between two reserved
# tracks (0.84 um above one in die coordinates), so that no Via4 or TopVia1 lands on a reserved
# track. The TopMetal1 pitch puts one pair in the middle of each channel. Strap offsets count to
# the strap's centre line.
# A second pair of bars stands halfway between the TopMetal1 pairs and reaches them over the
# Metal5 straps. It halves the rail length that each tap drains, because 80.64 um of rail next to
# the clock buffers at the centre of the spine carried more than the kit's DC limit for Metal1.
set core_box [$block getCoreArea]
set core_x [microns [$core_box xMin]]
set core_y [microns [$core_box yMin]]

set tm1_width 2.2
set tm1_pair 10.08
set tm1_pitch 80.64
set channel_middle [expr { ($channel_low + $channel_high) / 2.0 }]
set tm1_offset [expr { fmod($channel_middle - $tm1_pair / 2.0 - $core_x, $tm1_pitch) }]

set m4_width 1.2

set m5_width 0.96
set m5_pair 15.12
set m5_pitch 30.24
set m5_offset [expr { fmod(0.84 - $core_y, 1.68) + 1.68 }]

set tm2_width 4.0
set tm2_pair 20.16
set tm2_pitch 40.32

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $m4_width -pitch [expr { $tm1_pitch / 2 }] -offset $tm1_offset \
  -spacing [expr { $tm1_pair - $m4_width }]
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset \
  -spacing [expr { $m5_pair - $m5_width }]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
  -spacing [expr { $tm1_pair - $tm1_width }]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset 2.0 \
  -spacing [expr { $tm2_pair - $tm2_width }] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# RING SRAMS
# Their supply pins run upright on Metal4 and meet the core grid's Metal5 straps above them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_.*} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

# PARTITIONS
# TopMetal2 comes down onto the partitions' TopMetal1 supply pins.
define_pdn_grid -name partition -macro -cells {dds_channel} -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

# RULES OF THE MASK SET
# The reserved tracks become blockages only after the grid, since pdngen drops every Metal5
# strap that comes near a blockage, even one that keeps its spacing. The straps keep off the
# reserved tracks by their placement.
source $::env(FLOW_BUILD)/rules/rules.tcl

write_db $out/$design_top.odb
write_def $out/$design_top.def

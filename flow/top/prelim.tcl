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

# REVISION BITS
# Each minor revision bit is a tie pair from the RTL. The pairs and the bits' nets are kept from
# tie repair, which would put a copy of the tie beside each load and leave the partner apart.
set revision_cells [lmap inst [$block getInsts] {
  if { ![string match u_ahb.u_revision.* [$inst getName]] } { continue }
  set inst
}]
if { [llength $revision_cells] != 16 } { error "expected 16 revision cells, found [llength $revision_cells]" }
foreach inst $revision_cells {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } { [$iterm getNet] setDoNotTouch 1 }
  }
}

# TIE CELLS
# Synthesis ties all unused SRAM pins of a port to one cell; each pin gets its own, placed at
# the pin, so that no buffer tree spreads the constant over the SRAM's edge.
repair_tie_fanout -separation 1

# SHARED SRAM TIES
# A ring SRAM has 254 tied pins, six of them low and one high in each bit's 17.7 um of pin edge.
# Neighbouring pins of one value share a tie cell, up to eight pins within 16 um of edge, which
# keeps the net inside the pin escape and takes about 190 cells off each SRAM. The shared nets are
# kept from repair, which would otherwise put a buffer behind the tie for every further pin.
proc tie_value { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } { return "" }
  set drivers [lmap other [$net getITerms] { if { ![$other isOutputSignal] } { continue }; set other }]
  if { [llength $drivers] != 1 || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } { return "" }
  set master [[[lindex $drivers 0] getInst] getMaster]
  if { [string match sg13g2_tie* [$master getName]] } { return [list [$master getName] [[lindex $drivers 0] getInst]] }
  return ""
}
set shared_span [ord::microns_to_dbu 16]
set removed_ties 0
set shared_nets {}
set srams [lmap inst [$block getInsts] { if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } { continue }; set inst }]
foreach sram $srams {
  set tied {}
  foreach iterm [$sram getITerms] {
    set value [tie_value $iterm]
    if { $value eq "" } { continue }
    lassign [$iterm getAvgXY] found x y
    lappend tied [list $x $iterm {*}$value]
  }
  foreach master { sg13g2_tielo sg13g2_tiehi } {
    set group {}
    foreach item [lsort -integer -index 0 [lmap item $tied { if { [lindex $item 2] ne $master } { continue }; set item }]] {
      if { [llength $group] == 8 || ([llength $group] > 0 && [lindex $item 0] - [lindex $group 0 0] > $shared_span) } {
        set group [list $item]
        continue
      }
      if { [llength $group] > 0 } {
        lassign $item x iterm value tie
        set net [[lindex $group 0 1] getNet]
        lappend shared_nets $net
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
        incr removed_ties
      }
      lappend group $item
    }
  }
}
foreach net [lsort -unique $shared_nets] { $net setDoNotTouch 1 }
puts "shared SRAM ties: $removed_ties tie cells removed"

# RING SRAM PINS
# Each SRAM pin with its neighbour: the cell that drives an input, or the register that an
# output feeds.
set rings [lmap inst [$block getInsts] {
  if { ![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]] } { continue }
  set inst
}]
proc pin_neighbours { sram } {
  set pairs {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm isSpecial] } { continue }
    set sram_input [expr { [[$iterm getMTerm] getIoType] eq "INPUT" }]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { $inst eq $sram } { continue }
      set register [expr { [[$inst getMaster] findMTerm SCD] ne "NULL" }]
      if { ($sram_input && [[$other getMTerm] getIoType] eq "OUTPUT") || (!$sram_input && $register && [$other isInputSignal]) } {
        lappend pairs $iterm $inst
      }
    }
  }
  return $pairs
}

# RING BAND
# The band between RING0 and RING1 holds only what sits at their pins: the registers on their
# inputs and outputs and the tie cells of their unused pins. An exclusive region keeps all other
# logic out of it.
set west_pair [lrange [lsort -command { apply { { a b } { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $rings] 0 1]
lassign [lsort -command { apply { { a b } { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } } } } $west_pair] lower upper
odb::dbRegion_create $block ring_band
set band [$block findRegion ring_band]
$band setRegionType EXCLUSIVE
odb::dbBox_create $band [[$lower getBBox] xMin] [[$lower getBBox] yMax] [[$lower getBBox] xMax] [[$upper getBBox] yMin]
foreach sram $west_pair {
  foreach { iterm inst } [pin_neighbours $sram] { $band addInst $inst }
}
puts "ring band: [llength [$band getRegionInsts]] cells"

# ELECTRODE BUS STAGES
# The west stage stands just east of the west SRAM pair and the east stage at the east edge below
# RING2, so that the wire between them is the one that gets a whole fabric period. The placer
# would otherwise pull both stages to one end. Each stage is fenced in a strip 100 um wide.
set core [$block getCoreArea]
set strip [ord::microns_to_dbu 100]
set halo [ord::microns_to_dbu 4]
set east_ring [lindex [lsort -command { apply { { a b } { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $rings] end]
set spine_low [expr { [[$lower getBBox] yMin] - $halo }]
set west_low [expr { [[$lower getBBox] xMax] + $halo }]
set stages [dict create \
  u_ebus_west [list $west_low $spine_low [expr { $west_low + $strip }] [expr { [[$upper getBBox] yMax] + $halo }]] \
  u_ebus_east [list [expr { [$core xMax] - $strip }] $spine_low [$core xMax] [expr { [[$east_ring getBBox] yMin] - $halo }]]]
dict for { stage box } $stages {
  odb::dbRegion_create $block $stage
  set region [$block findRegion $stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  foreach inst [$block getInsts] {
    if { [string match "$stage.*" [$inst getName]] } { $region addInst $inst }
  }
  if { [llength [$region getRegionInsts]] == 0 } { error "no cells of $stage" }
  puts "$stage: [llength [$region getRegionInsts]] cells"
}

# READ DATA REGISTERS
# Read data leaves a ring SRAM 5.3 ns after the clock and its pins drive at most 60 fF, so each
# read data register is fixed in front of its pin, in the nearest free place of the rows that
# the pin edge faces. Both neighbours' padding is kept free between two of them. The registers
# on the SRAM inputs have 5 ns to spare and stay free, inside the band where it applies.
# Each read data register drives its word across the spine to the timeline and the phase
# multiplier, so it takes the double-strength flop, one site wider.
set strong_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set reach [ord::microns_to_dbu 40]
proc free_place { y width target } {
  upvar row_spans row_spans taken taken site_width site_width reach reach
  set best ""
  foreach span [dict get $row_spans $y] {
    lassign $span low high orient
    set x [expr { $low + round(double($target - $low) / $site_width) * $site_width }]
    set x [expr { max($low + $site_width, min($x, $high - $width - $site_width)) }]
    foreach step { 0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16 20 -20 } {
      set left [expr { $x + $step * $site_width * 8 }]
      if { $left < $low + $site_width || $left + $width + $site_width > $high } { continue }
      set clear 1
      foreach used [expr { [dict exists $taken $y] ? [dict get $taken $y] : {} }] {
        if { $left - 2 * $site_width < [lindex $used 1] && $left + $width + 2 * $site_width > [lindex $used 0] } { set clear 0; break }
      }
      if { !$clear || abs($left - $target) > $reach } { continue }
      if { $best eq "" || abs($left - $target) < abs([lindex $best 0] - $target) } { set best [list $left $orient] }
    }
  }
  return $best
}
set fixed 0
foreach sram $rings {
  set box [$sram getBBox]
  set pins_down [expr { [$sram getOrient] eq "R0" }]
  set rows [lsort -integer [dict keys $row_spans]]
  if { $pins_down } {
    set rows [lreverse [lmap y $rows { if { $y + [$site getHeight] > [$box yMin] } { continue }; set y }]]
  } else {
    set rows [lmap y $rows { if { $y < [$box yMax] } { continue }; set y }]
  }
  foreach { iterm inst } [pin_neighbours $sram] {
    if { [[$iterm getMTerm] getIoType] ne "OUTPUT" || [$inst getPlacementStatus] eq "FIRM" } { continue }
    if { [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" } { $inst swapMaster $strong_flop }
    set pin [$iterm getBBox]
    set width [[$inst getMaster] getWidth]
    set target [expr { ([$pin xMin] + [$pin xMax]) / 2 - $width / 2 }]
    foreach y [lrange $rows 0 5] {
      set place [free_place $y $width $target]
      if { $place eq "" } { continue }
      lassign $place x orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr { $x + $width }]]
      incr fixed
      break
    }
    if { [$inst getPlacementStatus] ne "FIRM" } { error "no place in front of [$sram getName]/[[$iterm getMTerm] getName] for [$inst getName]" }
  }
}
puts "read data registers: $fixed fixed"

# FIRST GLOBAL PLACEMENT
# Only the places of the flops count here, for the scan order; padding comes later.
global_placement -density 0.68 -skip_io

write_db $out/$design_top.odb
write_def $out/$design_top.def

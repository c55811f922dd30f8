# PLANNED TARGETS
# Highest placed utilization in percent, halo in um, band in um in front of SRAM pins, pin corner
# reach in um. The starting utilization has its own check.
set targets {
  dds_channel {placed_max 62.0 halo 10.0 band 80.0 corner_reach 150.0 chains {0 smp_clk 1 smp_clk}}
  dds_top {placed_max 60.0 halo 4.0 band 80.0 chains {
    0 smp_clk 1 smp_clk 2 smp_clk 3 smp_clk 4 smp_clk 5 smp_clk 6 smp_clk 7 smp_clk
    8 smp_clk 9 smp_clk 10 fab_clk 11 fab_clk}}
}
set signal_top_layer Metal5
set partition_orientations {u_chan0 R0 u_chan1 MY u_chan2 MX u_chan3 R180}
set top_pin_edges {
  ahb_* N fab_clk N fab_rst_n N
  smp_data* S smp_sync S smp_clk S smp_rst_n S scan_en S test_mode S scan_in* S scan_out* S
  ebus_in_* W ebus_out_* E
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc microns {value} { expr { $value / double([[ord::get_db] getDbuPerMicron]) } }

# Area of a list of {x0 y0 x1 y1} boxes, counting overlaps once.
proc union_area {boxes} {
  set xs {}
  foreach box $boxes { lappend xs [lindex $box 0] [lindex $box 2] }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    set left [lindex $xs $i]
    set right [lindex $xs [expr { $i + 1 }]]
    set spans {}
    foreach box $boxes {
      if { [lindex $box 0] <= $left && [lindex $box 2] >= $right } { lappend spans [list [lindex $box 1] [lindex $box 3]] }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if { $high <= $top } { continue }
      set covered [expr { $covered + $high - max($low, $top) }]
      set top $high
    }
    set area [expr { $area + $covered * ($right - $left) }]
  }
  return $area
}

proc box_of {rect} { list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]] }

proc grow {box by} {
  lassign $box x0 y0 x1 y1
  list [expr { $x0 - $by }] [expr { $y0 - $by }] [expr { $x1 + $by }] [expr { $y1 + $by }]
}

proc clip {box limit} {
  lassign $box x0 y0 x1 y1
  lassign $limit l0 m0 l1 m1
  list [expr { max($x0, $l0) }] [expr { max($y0, $m0) }] [expr { min($x1, $l1) }] [expr { min($y1, $m1) }]
}

proc overlaps {a b} {
  lassign $a a0 b0 a1 b1
  lassign $b c0 d0 c1 d1
  expr { min($a1, $c1) - max($a0, $c0) > 1e-3 && min($b1, $d1) - max($b0, $d0) > 1e-3 }
}

proc inside {a b} {
  lassign $a a0 b0 a1 b1
  lassign $b c0 d0 c1 d1
  expr { $a0 >= $c0 - 1e-3 && $b0 >= $d0 - 1e-3 && $a1 <= $c1 + 1e-3 && $b1 <= $d1 + 1e-3 }
}

proc is_filler {master} {
  expr { [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]
         || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL} }
}

proc is_flop {master} {
  if { [$master isBlock] } { return 0 }
  set pins [lmap mterm [$master getMTerms] { $mterm getName }]
  expr { "CLK" in $pins && "Q" in $pins }
}

proc is_scan_flop {master} {
  set pins [lmap mterm [$master getMTerms] { $mterm getName }]
  expr { "SCD" in $pins && "SCE" in $pins }
}

# One input and one output signal pin: buffers, inverters and delay cells on a chain or a clock.
proc is_repeater {master} {
  if { [$master isBlock] } { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } { continue }
    switch [$mterm getIoType] { INPUT { incr inputs } OUTPUT { incr outputs } }
  }
  expr { $inputs == 1 && $outputs == 1 }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

# The port at the root of a clock pin's net, through repeaters and clock gates.
proc clock_root {iterm} {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } { return "" }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } { set driver $candidate }
    }
    if { $driver eq "" } { return "" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [is_repeater $master] } {
      set next ""
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } { set next $input }
      }
      set iterm $next
    } elseif { [$master findMTerm GCLK] ne "NULL" } {
      set iterm [$inst findITerm CLK]
    } else {
      return ""
    }
  }
  return ""
}

# What a chain reaches from a net: scan inputs of flops and blocks or scan outputs, through repeaters.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while { [llength $nets] } {
    set nets [lassign $nets current]
    if { [dict exists $seen [$current getName]] } { continue }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if { [string match scan_out* [$bterm getName]] } { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        if { [string match scan_in* [[$iterm getMTerm] getName]] } { lappend found [list block $inst [[$iterm getMTerm] getName]] }
      } elseif { [[$iterm getMTerm] getName] eq "SCD" } {
        lappend found [list flop $inst]
      } elseif { [is_repeater $master] } {
        set output [output_iterm $inst]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

# LAYOUT
foreach name {FLOORPLAN_LEVEL FLOORPLAN_DEF FLOORPLAN_SETTINGS TECH_LEF CELL_LEF SRAM_LEFS} {
  if { ![info exists ::env($name)] } {
    puts "CHECK FAIL floorplan: $name is not set"
    exit 1
  }
}
set level $::env(FLOORPLAN_LEVEL)
if { ![dict exists $targets $level] } {
  puts "CHECK FAIL floorplan: no targets for $level"
  exit 1
}
set target [dict get $targets $level]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef [concat $::env(SRAM_LEFS) [expr { [info exists ::env(FLOORPLAN_BLOCK_LEFS)] ? $::env(FLOORPLAN_BLOCK_LEFS) : "" }]] {
  read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
set halo [dict get $target halo]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros $inst } else { lappend cells $inst }
}
puts "level $level: [llength $macros] macros, [llength $cells] cells, die $die, core $core"

# UTILIZATION
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if { [is_filler $master] } { continue }
  set cell_area [expr { $cell_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
}
set kept {}
foreach inst $macros { lappend kept [clip [grow [box_of [$inst getBBox]] $halo] $core] }
set free_area [expr { ([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1]) - [union_area $kept] }]
set utilization [expr { 100.0 * $cell_area / $free_area }]
set bound [dict get $target placed_max]
puts [format "placed utilization %.1f%% (cells %.0f um2 over %.0f um2), at most %.1f%%" $utilization $cell_area $free_area $bound]
if { $utilization > $bound } {
  fail [format "placed utilization %.1f%% is over the planned %.1f%%" $utilization $bound]
}

# MACRO KEEP-OUTS
# A macro side that faces rows keeps a halo free of rows and cells. A side on the outline needs none.
set rows {}
foreach row [$block getRows] { lappend rows [box_of [$row getBBox]] }
set blockages {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } { lappend blockages [box_of [$blockage getBBox]] }
}
foreach inst $macros {
  set name [$inst getName]
  set body [box_of [$inst getBBox]]
  if { ![inside $body $core] } {
    fail "$name lies outside the core"
    continue
  }
  set ring [clip [grow $body $halo] $core]
  foreach row $rows {
    if { ![overlaps $row $ring] } { continue }
    set piece [clip $row $ring]
    set blocked 0
    foreach blockage $blockages {
      if { [inside $piece $blockage] } { set blocked 1 }
    }
    if { !$blocked } {
      fail "$name: a row enters its $halo um halo at $piece"
      break
    }
  }
  foreach cell $cells {
    if { [overlaps [box_of [$cell getBBox]] $ring] } {
      fail "$name: cell [$cell getName] sits in its $halo um halo"
      break
    }
  }
}

# MACRO ORIENTATION
# Pins must face rows: a band in front of the pin edge lies in the core and clear of other macros.
set band [dict get $target band]
foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  if { $level eq "dds_top" && [dict exists $partition_orientations $name] } {
    set wanted [dict get $partition_orientations $name]
    if { [$inst getOrient] ne $wanted } { fail "$name is [$inst getOrient], planned $wanted" }
    continue
  }
  set pin_boxes {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } { continue }
    set rect [$iterm getBBox]
    if { [$rect dx] > 0 } { lappend pin_boxes [box_of $rect] }
  }
  if { ![llength $pin_boxes] } {
    fail "$name has no placed signal pins"
    continue
  }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set px0 [tcl::mathfunc::min {*}[lmap box $pin_boxes { lindex $box 0 }]]
  set py0 [tcl::mathfunc::min {*}[lmap box $pin_boxes { lindex $box 1 }]]
  set px1 [tcl::mathfunc::max {*}[lmap box $pin_boxes { lindex $box 2 }]]
  set py1 [tcl::mathfunc::max {*}[lmap box $pin_boxes { lindex $box 3 }]]
  set sides [list S [expr { $py0 - $y0 }] N [expr { $y1 - $py1 }] W [expr { $px0 - $x0 }] E [expr { $x1 - $px1 }]]
  set side [lindex [lsort -real -stride 2 -index 1 $sides] 0]
  switch $side {
    S { set front [list $px0 [expr { $y0 - $band }] $px1 $y0] }
    N { set front [list $px0 $y1 $px1 [expr { $y1 + $band }]] }
    W { set front [list [expr { $x0 - $band }] $py0 $x0 $py1] }
    E { set front [list $x1 $py0 [expr { $x1 + $band }] $py1] }
  }
  puts "$name [$inst getOrient], pins face $side"
  if { ![inside $front $core] } {
    fail "$name faces its pins ($side) to the outline, with less than $band um of core in front"
  }
  foreach other $macros {
    if { $other ne $inst && [overlaps $front [box_of [$other getBBox]]] } {
      fail "$name faces its pins ($side) to [$other getName] within $band um"
    }
  }
}

# PIN EDGES
set signal_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  incr signal_pins
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach rect [$bpin getBoxes] { lappend boxes [box_of $rect] }
  }
  if { ![llength $boxes] } {
    fail "pin $name is not placed"
    continue
  }
  lassign [lindex $boxes 0] x0 y0 x1 y1
  set x [expr { ($x0 + $x1) / 2 }]
  set y [expr { ($y0 + $y1) / 2 }]
  lassign $die d0 e0 d1 e1
  set edges [list S [expr { $y - $e0 }] N [expr { $e1 - $y }] W [expr { $x - $d0 }] E [expr { $d1 - $x }]]
  set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  if { $level eq "dds_channel" } {
    set reach [expr { ($d1 - $x) + ($y - $e0) }]
    if { $edge ni {S E} || $reach > [dict get $target corner_reach] } {
      fail [format "pin %s on the %s edge is %.1f um from the south-east corner, planned south or east within %.0f um" \
        $name $edge $reach [dict get $target corner_reach]]
    }
  } else {
    set wanted ""
    foreach {pattern side} $top_pin_edges {
      if { [string match $pattern $name] } {
        set wanted $side
        break
      }
    }
    if { $wanted eq "" } {
      fail "pin $name has no planned edge"
    } elseif { $edge ne $wanted } {
      fail "pin $name is on the $edge edge, planned $wanted"
    }
  }
}
puts "$signal_pins signal pins checked"

# SCAN
set flops 0
set plain {}
foreach inst $cells {
  set master [$inst getMaster]
  if { ![is_flop $master] } { continue }
  incr flops
  if { ![is_scan_flop $master] } { lappend plain [$inst getName] }
}
if { [llength $plain] } {
  fail "[llength $plain] of $flops flops are not scan flops, such as [lrange $plain 0 2]"
}

set chained {}
dict for {index clock} [dict get $target chains] {
  set start [$block findBTerm "scan_in\[$index\]"]
  if { $start eq "NULL" || [$start getNet] eq "NULL" } {
    fail "chain $index: no scan_in\[$index\] net"
    continue
  }
  set net [$start getNet]
  set length 0
  set clocks {}
  set blocks {}
  set end ""
  while { $end eq "" } {
    set loads [chain_loads $net]
    if { [llength $loads] != 1 } {
      fail "chain $index breaks after $length flops: [llength $loads] scan loads on net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind what pin
    switch $kind {
      port {
        set end $what
      }
      block {
        set next [$what findITerm [string map {scan_in scan_out} $pin]]
        lappend blocks [$what getName]
        lappend clocks [clock_root [$what findITerm smp_clk]]
        if { ![string match scan_in* $pin] || $next eq "NULL" || [$next getNet] eq "NULL" } {
          fail "chain $index enters [$what getName] at $pin and does not leave it"
          break
        }
        set net [$next getNet]
      }
      flop {
        incr length
        if { [dict exists $chained [$what getName]] } {
          fail "chain $index passes [$what getName] a second time"
          break
        }
        dict set chained [$what getName] $index
        lappend clocks [clock_root [$what findITerm CLK]]
        set output [$what findITerm Q]
        if { $output eq "NULL" || [$output getNet] eq "NULL" } {
          fail "chain $index stops at [$what getName], whose Q drives nothing"
          break
        }
        set net [$output getNet]
      }
    }
  }
  set clocks [lsort -unique $clocks]
  puts "chain $index: $length flops, through {$blocks}, clocks {$clocks}, ends at {$end}"
  if { $end ne "" && $end ne "scan_out\[$index\]" } { fail "chain $index ends at $end, not at scan_out\[$index\]" }
  if { $level eq "dds_top" && $index < 8 && $blocks ne [list u_chan[expr { $index / 2 }]] } {
    fail "chain $index passes {$blocks}, planned u_chan[expr { $index / 2 }]"
  }
  if { $end ne "" && $clocks ne [list $clock] } { fail "chain $index is clocked by {$clocks}, planned $clock alone" }
}
set loose [expr { $flops - [dict size $chained] }]
if { $loose > 0 } { fail "$loose of $flops flops are on no chain" }

# ROUTING LAYERS
# The flow's settings must keep signal routing at or below the planned top layer.
set tech [[ord::get_db] getTech]
set limit [[$tech findLayer $signal_top_layer] getRoutingLevel]
set settings_seen 0
foreach file $::env(FLOORPLAN_SETTINGS) {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {match layers} [regexp -all -inline -- {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
    incr settings_seen
    set highest [lindex [split $layers -] end]
    set layer [$tech findLayer $highest]
    if { $layer eq "NULL" || [$layer getRoutingLevel] > $limit } {
      fail "[file tail $file] routes signals up to $highest, planned $signal_top_layer at most"
    }
  }
}
if { !$settings_seen } { fail "no set_routing_layers -signal in $::env(FLOORPLAN_SETTINGS)" }
# Decoder codes 0 to 3 open a path on a layer, and 12 ends the wire.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } { continue }
  set wire [$net getWire]
  if { $wire eq "NULL" } { continue }
  $decoder begin $wire
  while { [set code [$decoder next]] != 12 } {
    if { $code > 3 } { continue }
    set layer [$decoder getLayer]
    if { [$layer getRoutingLevel] > $limit } {
      fail "net [$net getName] has a wire on [$layer getName]"
      break
    }
  }
}

if { [llength $failures] } {
  puts "CHECK FAIL floorplan $level: [llength $failures] findings"
  exit 1
}
puts "CHECK PASS floorplan $level"

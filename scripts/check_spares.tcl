set spare_masters {
  inv sg13g2_inv_1 buf sg13g2_buf_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1 a22oi sg13g2_a22oi_1 xnor2 sg13g2_xnor2_1 mux2 sg13g2_mux2_1 flop sg13g2_sdfrbpq_1
  tielo0 sg13g2_tielo tielo1 sg13g2_tielo tiehi0 sg13g2_tiehi
}
set tie_kinds {tielo0 tielo1 tiehi0}
set tie_limit 8
set revision_masters {high sg13g2_tiehi low sg13g2_tielo}

# INPUTS
foreach name {SPARES_LEVEL SPARES_LAYOUT SPARES_REPORT SPARES_REACH SPARES_AREA_MIN SPARES_AREA_MAX SPARES_CLOCKS SPARES_REVISION_BITS SPARES_REVISION_VALUE} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    puts "CHECK FAIL spares: $name is not set"
    exit 1
  }
}
set level $::env(SPARES_LEVEL)
set layout $::env(SPARES_LAYOUT)
set report_file $::env(SPARES_REPORT)
set clock_ports $::env(SPARES_CLOCKS)
foreach { variable name kind } {reach SPARES_REACH double area_min SPARES_AREA_MIN double area_max SPARES_AREA_MAX double revision_bits SPARES_REVISION_BITS integer} {
  set value [string trim $::env($name)]
  if { ![string is $kind -strict $value] || $value < 0 } {
    puts "CHECK FAIL spares $level: $name '$value' is not a number"
    exit 1
  }
  set $variable $value
}
if { $area_min > $area_max } {
  puts "CHECK FAIL spares $level: the area bounds $area_min% to $area_max% are reversed"
  exit 1
}

# The minor revision is given in hex (0x01) or decimal, and must fit the level's bits.
set value_text [string trim $::env(SPARES_REVISION_VALUE)]
if { [regexp {^0[xX]([0-9a-fA-F]+)$} $value_text -> digits] } {
  set revision_value [expr { "0x$digits" + 0 }]
} elseif { [regexp {^[0-9]+$} $value_text] } {
  set revision_value [scan $value_text %d]
} else {
  puts "CHECK FAIL spares $level: SPARES_REVISION_VALUE '$value_text' is not a number"
  exit 1
}
if { $revision_value >= (1 << $revision_bits) } {
  puts "CHECK FAIL spares $level: SPARES_REVISION_VALUE $value_text does not fit in $revision_bits revision bits"
  exit 1
}
set revision_text [format 0x%02X $revision_value]

# Release 2.0 has no used list. A list that is named must be read whole.
source [file join [file dirname [info script]] patch_list.tcl]
set used_list [expr { [info exists ::env(SPARES_USED)] ? [string trim $::env(SPARES_USED)] : "" }]
set use_lines {}
if { $used_list ne "" } {
  if { [catch { read_patch_list $used_list } patch_lines] } {
    puts "CHECK FAIL spares $level: the used list $patch_lines"
    exit 1
  }
  foreach line $patch_lines {
    if { [lindex $line 1] eq "use" } { lappend use_lines $line }
  }
}
if { ![file readable $layout] } {
  puts "CHECK FAIL spares $level: $layout is missing"
  exit 1
}
if { [file extension $layout] ne ".odb" } {
  puts "CHECK FAIL spares $level: $layout is not a database"
  exit 1
}
read_db $layout
set block [ord::get_db_block]
if { $block eq "NULL" } {
  puts "CHECK FAIL spares $level: $layout holds no design"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

set failures {}
proc fail { message } {
  lappend ::failures $message
  puts "FAIL spares $::level: $message"
}
set figures {}
proc figure { line } {
  lappend ::figures $line
  puts $line
}

proc um { value } { format %.2f [expr { $value / double($::dbu) }] }

# CELLS AND NETS
proc is_fill { master } {
  expr { [$master getType] eq "CORE_SPACER" || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]] }
}

proc is_diode { master } {
  expr { [$master getType] eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* [$master getName]] }
}

proc is_tie { master } {
  expr { [$master getName] in {sg13g2_tielo sg13g2_tiehi} || [$master getType] in {CORE_TIEHIGH CORE_TIELOW} }
}

# One input and one output signal pin: buffers, inverters and delay cells.
proc is_repeater { master } {
  if { [$master isBlock] } { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } { continue }
    switch [$mterm getIoType] { INPUT { incr inputs } OUTPUT { incr outputs } }
  }
  expr { $inputs == 1 && $outputs == 1 }
}

proc is_inverter { master } { string match *_inv_* [$master getName] }

proc is_clock_gate { master } { expr { [$master findMTerm GCLK] ne "NULL" } }

proc pin_name { iterm } { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } { return $iterm }
  }
  return NULL
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

# Drivers are output pins and input ports, loads are input pins and output ports.
proc net_drivers { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { lappend found $iterm }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } { lappend found $bterm }
  }
  return $found
}

proc net_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { lappend found $iterm }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } { lappend found $bterm }
  }
  return $found
}

proc term_name { term } {
  if { [string match *dbBTerm* $term] } { return "port [$term getName]" }
  return [pin_name $term]
}

proc input_port { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } { return [$bterm getName] }
  }
  return ""
}

proc single_driver { net } {
  set drivers [net_drivers $net]
  if { [llength $drivers] != 1 } { return "" }
  return [lindex $drivers 0]
}

# SPARE CLUSTERS
set clusters [dict create]
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } { continue }
  if { ![regexp {^spare_c([0-9]{3})_([a-z0-9]+)$} $name -> cluster kind] || ![dict exists $spare_masters $kind] } {
    fail "instance $name is named like a spare cell but is not spare_c<kkk>_<kind> with a known kind"
    continue
  }
  set master [[$inst getMaster] getName]
  if { $master ne [dict get $spare_masters $kind] } {
    fail "$name is $master, planned [dict get $spare_masters $kind]"
  }
  if { [dict exists $clusters $cluster $kind] } {
    fail "cluster $cluster holds two $kind cells"
  }
  dict set clusters $cluster $kind $inst
  dict set spares $name $cluster
}
figure "clusters [dict size $clusters]"
if { [dict size $clusters] == 0 } { fail "no spare cluster found" }

# USED SPARES
set used [dict create]
foreach line $use_lines {
  lassign $line number keyword name cluster
  if { ![dict exists $spares $name] } {
    fail "the used list names $name (line $number), which is no spare cell of $level"
  } elseif { [dict get $spares $name] ne $cluster } {
    fail "the used list gives cluster $cluster for $name (line $number), which is in cluster [dict get $spares $name]"
  } elseif { [dict exists $used $name] } {
    fail "the used list names $name twice (lines [dict get $used $name] and $number)"
  } else {
    dict set used $name $number
  }
}
if { $used_list ne "" } { figure "used_list $used_list [dict size $used] spares" }
set unlisted [expr { $used_list eq "" ? "" : ", and it is not in the used list" }]

set centres [dict create]
dict for { cluster cells } $clusters {
  foreach kind [dict keys $spare_masters] {
    if { ![dict exists $cells $kind] } { fail "cluster $cluster lacks its $kind ([dict get $spare_masters $kind])" }
  }
  set boxes {}
  dict for { kind inst } $cells {
    if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
      fail "[$inst getName] is not placed"
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if { [llength $boxes] } {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    dict set centres $cluster [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
  }
}

# SPARE INPUTS AND OUTPUTS
# A spare's gate inputs and its flop's D sit on a tie of its own cluster, and its outputs are
# open. A used spare is held to the rules of logic instead: each of those inputs has one driver
# that is no tie, and its output has a load, the flop's beyond the scan chain. The flop's other
# inputs are judged with the chains and trees below.
proc logic_loads { net } {
  set found {}
  set nets [list $net]
  set seen {}
  while { [llength $nets] } {
    set nets [lassign $nets current]
    if { [dict exists $seen [$current getName]] } { continue }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]] } { lappend found $bterm }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SCD" || ([$master isBlock] && [string match scan_in* $pin]) } { continue }
      set output [output_iterm $inst]
      if { [is_repeater $master] && $output ne "NULL" && [$output getNet] ne "NULL" } {
        lappend nets [$output getNet]
        continue
      }
      lappend found $iterm
    }
  }
  return $found
}

dict for { cluster cells } $clusters {
  set own_ties {}
  foreach kind $tie_kinds {
    if { [dict exists $cells $kind] } { lappend own_ties [[dict get $cells $kind] getName] }
  }
  set cluster_cells [lmap inst [dict values $cells] { $inst getName }]
  dict for { kind inst } $cells {
    set name [$inst getName]

    # Each input as {iterm net drivers tie}, the tie being the one driver's cell if it is a tie.
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        fail "[pin_name $iterm] floats: it is unconnected"
        continue
      }
      set drivers [net_drivers $net]
      if { ![llength $drivers] } {
        fail "[pin_name $iterm] floats: net [$net getName] has no driver"
        continue
      }
      if { $kind eq "flop" && $pin ne "D" } { continue }
      set tie ""
      set driver [lindex $drivers 0]
      if { [llength $drivers] == 1 && [string match *dbITerm* $driver] && [is_tie [[$driver getInst] getMaster]] } {
        set tie [[$driver getInst] getName]
      }
      lappend inputs [list $iterm $net $drivers $tie]
    }
    set output [output_iterm $inst]
    set output_net [expr { $output eq "NULL" ? "NULL" : [$output getNet] }]
    set loads {}
    if { $output_net ne "NULL" && $kind eq "flop" } {
      set loads [logic_loads $output_net]
    } elseif { $output_net ne "NULL" } {
      set loads [net_loads $output_net]
    }

    if { ![dict exists $used $name] } {
      foreach input $inputs {
        lassign $input iterm net drivers tie
        if { $tie in $own_ties } { continue }
        if { [llength $drivers] > 1 } {
          fail "[pin_name $iterm] is on net [$net getName] with [llength $drivers] drivers, not on a tie of cluster $cluster$unlisted"
        } else {
          fail "[pin_name $iterm] is on net [$net getName] from [term_name [lindex $drivers 0]], not on a tie of cluster $cluster$unlisted"
        }
      }
      if { $kind in $tie_kinds || ![llength $loads] } { continue }
      if { $kind eq "flop" } {
        fail "[pin_name $output] drives [llength $loads] loads beyond the scan chain from net [$output_net getName], such as [term_name [lindex $loads 0]]$unlisted"
      } else {
        fail "[pin_name $output] drives [llength $loads] loads on net [$output_net getName], such as [term_name [lindex $loads 0]]$unlisted"
      }
      continue
    }

    # Used spares
    if { $kind in $tie_kinds } {
      set outside [lmap load $loads {
        if { [string match *dbITerm* $load] && [[$load getInst] getName] in $cluster_cells } { continue }
        set load
      }]
      if { ![llength $outside] } { fail "$name is listed as used, but it still drives only spares of cluster $cluster" }
      continue
    }
    set tied 0
    foreach input $inputs {
      if { [lindex $input 3] in $own_ties } { incr tied }
    }
    if { [llength $inputs] && $tied == [llength $inputs] } {
      if { $kind eq "flop" } {
        fail "$name is listed as used, but its D is still on a tie of cluster $cluster"
      } else {
        fail "$name is listed as used, but every input is still on a tie of cluster $cluster"
      }
      continue
    }
    set pins {}
    foreach input $inputs {
      lassign $input iterm net drivers tie
      if { [llength $drivers] > 1 } {
        fail "[pin_name $iterm] is on net [$net getName] with [llength $drivers] drivers ([join [lmap driver $drivers { term_name $driver }] {, }])"
      } elseif { $tie ne "" && $tie ni $own_ties } {
        fail "[pin_name $iterm] is on the tie net [$net getName] of $tie, outside cluster $cluster, though $name is listed as used"
      }
      # A used gate may keep an input on a tie of its own cluster, as a constant of its new function.
      set constant [expr { $tie ne "" ? " (constant)" : "" }]
      lappend pins "[[$iterm getMTerm] getName] [$net getName] from [term_name [lindex $drivers 0]]$constant"
    }
    if { $output eq "NULL" || $output_net eq "NULL" } {
      fail "$name/[expr { $output eq "NULL" ? "output" : [[$output getMTerm] getName] }] is unconnected, though $name is listed as used"
      continue
    }
    if { ![llength $loads] } {
      if { $kind eq "flop" } {
        fail "[pin_name $output] drives nothing beyond the scan chain, though $name is listed as used"
      } else {
        fail "[pin_name $output] drives no load on net [$output_net getName], though $name is listed as used"
      }
    }
    lappend pins "[[$output getMTerm] getName] [$output_net getName] [llength $loads] loads"
    figure "used $name [[$inst getMaster] getName] cluster $cluster | [join $pins { | }]"
  }
}

# TIE LOADS
# Every tie cell of the level, the design's own and the revision bits' included.
set tie_count 0
set tie_worst 0
set tie_worst_cell ""
foreach inst [$block getInsts] {
  if { ![is_tie [$inst getMaster]] } { continue }
  incr tie_count
  set output [output_iterm $inst]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } { continue }
  set loads [llength [net_loads [$output getNet]]]
  if { $loads > $tie_worst } {
    set tie_worst $loads
    set tie_worst_cell [$inst getName]
  }
  if { $loads > $tie_limit } {
    fail "tie [$inst getName] drives $loads loads on net [[$output getNet] getName], over $tie_limit"
  }
}
figure "tie_cells $tie_count"
figure "tie_loads_max $tie_worst $tie_worst_cell"

# REVISION BITS
set pairs [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if { [regexp {^u_ahb\.u_revision\.g_bit\[([0-9]+)\]\.u_(high|low)$} $plain -> bit side] } {
    dict set pairs $bit $side $inst
  }
}
set revision_cells {}
set whole_pairs 0
set read_value 0
set read_bits 0
dict for { bit sides } [lsort -integer -stride 2 -index 0 $pairs] {
  foreach inst [dict values $sides] { lappend revision_cells [$inst getName] }
  set missing 0
  foreach side {high low} {
    if { ![dict exists $sides $side] } {
      fail "revision bit $bit lacks its u_$side cell"
      set missing 1
      continue
    }
    set inst [dict get $sides $side]
    set master [[$inst getMaster] getName]
    if { $master ne [dict get $revision_masters $side] } { fail "revision bit $bit: u_$side is $master, planned [dict get $revision_masters $side]" }
    # The database's FIRM is DEF's FIXED.
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } { fail "revision bit $bit: u_$side is [$inst getPlacementStatus], not FIXED" }
  }
  if { $missing } { continue }
  incr whole_pairs
  set high [dict get $sides high]
  set low [dict get $sides low]
  set high_box [$high getBBox]
  set low_box [$low getBBox]
  set same_row [expr { [$high_box yMin] == [$low_box yMin] && [$high_box yMax] == [$low_box yMax] }]
  set touching [expr { [$high_box xMax] == [$low_box xMin] || [$low_box xMax] == [$high_box xMin] }]
  if { !$same_row || !$touching } {
    fail "revision bit $bit: u_high at ([um [$high_box xMin]], [um [$high_box yMin]]) and u_low at ([um [$low_box xMin]], [um [$low_box yMin]]) are not abutted in one row"
  }
  set holders {}
  set judged {}
  foreach side {high low} {
    set output [output_iterm [dict get $sides $side]]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      # A tie cell with no net is left out of the written netlist, and counts as removed.
      fail "revision bit $bit: u_$side has no connected output, so the written netlist leaves it out"
      continue
    }
    set net [$output getNet]
    if { [$net getName] in $judged } { continue }
    lappend judged [$net getName]
    set drivers [net_drivers $net]
    if { [llength $drivers] > 1 } {
      fail "revision bit $bit: net [$net getName] has [llength $drivers] drivers ([join [lmap driver $drivers { term_name $driver }] {, }])"
    }
    if { [llength [net_loads $net]] } { lappend holders $side }
  }
  if { [llength $holders] == 0 } { fail "revision bit $bit: its net has no load" }
  if { [llength $holders] > 1 } { fail "revision bit $bit: u_high and u_low both drive loads, on nets $judged" }
  if { [llength $holders] != 1 } { continue }
  set expected [expr { ($revision_value >> $bit) & 1 ? "high" : "low" }]
  if { $holders ne $expected } {
    fail "revision bit $bit is held by u_$holders, expected u_$expected for minor revision $revision_text"
  }
  if { $holders eq "high" } { set read_value [expr { $read_value | (1 << $bit) }] }
  incr read_bits
}
figure "revision_pairs $whole_pairs"
if { $revision_bits } {
  set read_text unknown
  if { $read_bits == $whole_pairs && $whole_pairs == $revision_bits } { set read_text [format 0x%02X $read_value] }
  figure "revision_value $read_text, expected $revision_text"
}
if { $whole_pairs < $revision_bits } { fail "$whole_pairs revision pairs found, planned $revision_bits" }

# AREA
# Standard-cell area counts every core cell but fill and decap, spares included. The bounds hold
# every spare cell, used ones too: they are a budget of the base layer, which a metal change
# leaves as it is, so the share of spares that remain is given but not bounded.
set spare_area 0.0
set unused_area 0.0
set cell_area 0.0
set spare_counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [is_fill $master] } { continue }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  set cell_area [expr { $cell_area + $area }]
  if { [dict exists $spares [$inst getName]] } {
    set spare_area [expr { $spare_area + $area }]
    if { ![dict exists $used [$inst getName]] } { set unused_area [expr { $unused_area + $area }] }
    dict incr spare_counts [$master getName]
  }
}
dict for { master count } [lsort -stride 2 -index 0 $spare_counts] { figure "spare_cells $master $count" }
figure [format "spare_area_um2 %.1f" $spare_area]
figure [format "cell_area_um2 %.1f" $cell_area]
set spare_pct [expr { $cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0 }]
figure [format "spare_area_pct %.2f (bounds %.2f to %.2f)" $spare_pct $area_min $area_max]
figure [format "spare_area_unused_pct %.2f" [expr { $cell_area > 0 ? 100.0 * $unused_area / $cell_area : 0.0 }]]
if { $spare_pct < $area_min } { fail [format "spare area %.2f%% is under %.2f%%" $spare_pct $area_min] }
if { $spare_pct > $area_max } { fail [format "spare area %.2f%% is over %.2f%%" $spare_pct $area_max] }

# DISTANCE
# Manhattan distance from each logic cell's centre to the nearest cluster centre.
set worst -1.0
set worst_cell ""
set worst_cluster ""
set beyond 0
set logic_cells 0
set unplaced 0
set bound [expr { $reach * $dbu }]
if { [dict size $centres] } {
  set centre_list [dict values $centres]
  set cluster_names [dict keys $centres]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [is_fill $master] || [is_diode $master] } { continue }
    if { [dict exists $spares [$inst getName]] || [$inst getName] in $revision_cells } { continue }
    if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
      incr unplaced
      continue
    }
    incr logic_cells
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    set nearest 1e30
    set index 0
    set nearest_index 0
    foreach centre $centre_list {
      set distance [expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) }]
      if { $distance < $nearest } {
        set nearest $distance
        set nearest_index $index
      }
      incr index
    }
    if { $nearest > $bound } { incr beyond }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_cell [$inst getName]
      set worst_cluster [lindex $cluster_names $nearest_index]
    }
  }
  figure "logic_cells $logic_cells"
  figure "worst_distance_um [um $worst] $worst_cell (cluster $worst_cluster), bound [format %.1f $reach]"
  if { $beyond } {
    fail "$beyond logic cells are beyond [format %.1f $reach] um of a cluster, the worst $worst_cell at [um $worst] um from cluster $worst_cluster"
  }
}
if { $unplaced } { fail "$unplaced logic cells are not placed" }

# SPARES LEFT
set masters [dict create]
set used_kinds [dict create]
dict for { cluster cells } $clusters {
  dict for { kind inst } $cells {
    dict lappend masters [[$inst getMaster] getName] $inst
    if { [dict exists $used [$inst getName]] } { dict lappend used_kinds $cluster $kind }
  }
}
foreach master [lsort [dict keys $masters]] {
  set left 0
  set spent {}
  foreach inst [dict get $masters $master] {
    if { [dict exists $used [$inst getName]] } {
      lappend spent [dict get $spares [$inst getName]]
    } else {
      incr left
    }
  }
  set gone [expr { [llength $spent] ? ", gone from cluster [join [lsort $spent] {, }]" : "" }]
  figure "remaining $master $left of [llength [dict get $masters $master]]$gone"
}
set incomplete [lmap cluster [lsort [dict keys $used_kinds]] { format "%s (%s used)" $cluster [join [dict get $used_kinds $cluster] " "] }]
figure "clusters_complete [expr { [dict size $clusters] - [dict size $used_kinds] }] of [dict size $clusters], incomplete: [expr { [llength $incomplete] ? [join $incomplete {, }] : "none" }]"

# REACH LEFT
# The worst Manhattan distance from a row sample (every 10 um of every row, at its middle, as the
# spares stage takes them) to the nearest spare of each master that is left, and to the nearest
# cluster that no change has used, beside the same figure over every spare. A change needs
# particular masters, so the per-master figure is the one to plan from. The complete-cluster
# figure is the pessimistic one, since it drops a whole cluster for one used cell. Neither is
# bounded, because every use takes reach from its neighbourhood.
proc worst_reach { samples points } {
  if { ![llength $points] || ![llength $samples] } { return {} }
  set worst -1
  foreach { x y } $samples {
    set nearest 1e30
    foreach { px py name } $points {
      set distance [expr { abs($x - $px) + abs($y - $py) }]
      if { $distance < $nearest } {
        set nearest $distance
        set nearest_name $name
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_case [list $nearest $x $y $nearest_name]
    }
  }
  return $worst_case
}

proc reach_text { found unit } {
  if { ![llength $found] } { return "none left" }
  lassign $found distance x y name
  return "[um $distance] um at ([um $x], [um $y]) to $unit$name"
}

set step [expr { 10 * $dbu }]
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  for { set x [expr { [$box xMin] + $step / 2 }] } { $x < [$box xMax] } { incr x $step } { lappend samples $x $y }
}
figure "reach_samples [expr { [llength $samples] / 2 }]"
foreach master [lsort [dict keys $masters]] {
  set every {}
  set left {}
  foreach inst [dict get $masters $master] {
    set box [$inst getBBox]
    set point [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] [$inst getName]]
    lappend every {*}$point
    if { ![dict exists $used [$inst getName]] } { lappend left {*}$point }
  }
  set after [worst_reach $samples $left]
  set before $after
  if { [dict size $used] } { set before [worst_reach $samples $every] }
  figure "reach $master [reach_text $after {}], [um [lindex $before 0]] um with every spare"
}
set every {}
set left {}
dict for { cluster centre } $centres {
  lappend every {*}$centre $cluster
  if { ![dict exists $used_kinds $cluster] } { lappend left {*}$centre $cluster }
}
set after [worst_reach $samples $left]
set before $after
if { [dict size $used] } { set before [worst_reach $samples $every] }
if { [llength $before] } {
  figure "reach_cluster [reach_text $after {cluster }], [um [lindex $before 0]] um with every cluster"
}

# CLOCK, RESET AND SCAN ENABLE
# A clock pin is traced back through buffers, inverters and clock gates to a port. A reset pin is
# traced back through buffers and inverters to its root, the first driver that is neither, and
# the root is marked inverted after an odd count of inverters.
proc clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set port [input_port $net]
    if { $port ne "" } { return $port }
    set driver [single_driver $net]
    if { $driver eq "" || [string match *dbBTerm* $driver] } { return "" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [is_repeater $master] } {
      set next [input_iterm $inst]
    } elseif { [is_clock_gate $master] } {
      set next [$inst findITerm CLK]
    } else {
      return ""
    }
    if { $next eq "NULL" || [$next getNet] eq "NULL" } { return "" }
    set net [$next getNet]
  }
  return ""
}

set reset_roots [dict create]
proc reset_root { net } {
  set start [$net getName]
  if { [dict exists $::reset_roots $start] } { return [dict get $::reset_roots $start] }
  set root ""
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set port [input_port $net]
    if { $port ne "" } {
      set root "port $port"
      break
    }
    set driver [single_driver $net]
    if { $driver eq "" } { break }
    set inst [$driver getInst]
    if { ![is_repeater [$inst getMaster]] } {
      set root [pin_name $driver]
      break
    }
    if { [is_inverter [$inst getMaster]] } { set inverted [expr { !$inverted }] }
    set next [input_iterm $inst]
    if { $next eq "NULL" || [$next getNet] eq "NULL" } { break }
    set net [$next getNet]
  }
  if { $root ne "" && $inverted } { append root " inverted" }
  dict set ::reset_roots $start $root
  return $root
}

set clock_roots [dict create]
proc cached_clock_root { net } {
  set name [$net getName]
  if { ![dict exists $::clock_roots $name] } { dict set ::clock_roots $name [clock_root $net] }
  return [dict get $::clock_roots $name]
}

# The resets of each clock's other registers.
set domain_resets [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $spares [$inst getName]] } { continue }
  set clock [$inst findITerm CLK]
  set reset [$inst findITerm RESET_B]
  if { $clock eq "NULL" || $reset eq "NULL" || [$clock getNet] eq "NULL" || [$reset getNet] eq "NULL" } { continue }
  set root [reset_root [$reset getNet]]
  if { $root ne "" } { dict set domain_resets [cached_clock_root [$clock getNet]] $root 1 }
}

set scan_enable_nets [dict create]
set scan_enable [$block findBTerm scan_en]
if { $scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL" } {
  fail "the level has no scan_en port net"
} else {
  set queue [list [$scan_enable getNet] 0]
  while { [llength $queue] } {
    set queue [lassign $queue net inverted]
    if { [dict exists $scan_enable_nets [$net getName]] } { continue }
    dict set scan_enable_nets [$net getName] $inverted
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      if { ![is_repeater [$inst getMaster]] } { continue }
      set output [output_iterm $inst]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        lappend queue [$output getNet] [expr { [is_inverter [$inst getMaster]] ? !$inverted : $inverted }]
      }
    }
  }
}

proc driver_text { net } {
  set driver [single_driver $net]
  set from [expr { $driver eq "" ? "no single driver" : [term_name $driver] }]
  return "$from net [$net getName]"
}

# SCAN CHAINS
# From the flop's SCD back to a scan_in port and from its Q on to a scan_out port, through
# buffers and delay cells, other flops and the partitions' scan pins. Every flop passed must
# share the spare flop's clock.
proc chain_back { net clock } {
  for { set steps 0 } { $steps < 100000 } { incr steps } {
    set port [input_port $net]
    if { $port ne "" } {
      if { [regexp {^scan_in\[([0-9]+)\]$} $port -> index] } { return [list $index ""] }
      return [list "" "reaches port $port"]
    }
    set drivers [net_drivers $net]
    if { [llength $drivers] != 1 } { return [list "" "net [$net getName] has [llength $drivers] drivers"] }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if { [$master isBlock] && [regexp {^scan_out\[([0-9]+)\]$} $pin -> index] } {
      set next [$inst findITerm "scan_in\[$index\]"]
    } elseif { [$master findMTerm SCD] ne "NULL" && $pin eq "Q" } {
      set flop_clock [expr { [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL" ? "" : [cached_clock_root [[$inst findITerm CLK] getNet]] }]
      if { $flop_clock ne $clock } { return [list "" "passes [$inst getName] of clock '$flop_clock'"] }
      set next [$inst findITerm SCD]
    } elseif { [is_repeater $master] } {
      set next [input_iterm $inst]
    } else {
      return [list "" "reaches [pin_name $driver]"]
    }
    if { $next eq "NULL" || [$next getNet] eq "NULL" } { return [list "" "breaks at [$inst getName]"] }
    set net [$next getNet]
  }
  return [list "" "does not end"]
}

proc chain_loads { net } {
  set found {}
  set nets [list $net]
  set seen {}
  while { [llength $nets] } {
    set nets [lassign $nets current]
    if { [dict exists $seen [$current getName]] } { continue }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } { lappend found [list port $bterm] }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { [$master isBlock] } {
        if { [string match scan_in* $pin] } { lappend found [list block $iterm] }
      } elseif { $pin eq "SCD" } {
        lappend found [list flop $iterm]
      } elseif { [is_repeater $master] } {
        set output [output_iterm $inst]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

proc chain_forward { net clock } {
  for { set steps 0 } { $steps < 100000 } { incr steps } {
    set loads [chain_loads $net]
    if { [llength $loads] != 1 } { return [list "" "net [$net getName] reaches [llength $loads] scan loads"] }
    lassign [lindex $loads 0] kind term
    switch $kind {
      port {
        if { [regexp {^scan_out\[([0-9]+)\]$} [$term getName] -> index] } { return [list $index ""] }
        return [list "" "reaches port [$term getName]"]
      }
      block {
        set inst [$term getInst]
        set pin [string map {scan_in scan_out} [[$term getMTerm] getName]]
        set next [$inst findITerm $pin]
      }
      flop {
        set inst [$term getInst]
        set flop_clock [expr { [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL" ? "" : [cached_clock_root [[$inst findITerm CLK] getNet]] }]
        if { $flop_clock ne $clock } { return [list "" "passes [$inst getName] of clock '$flop_clock'"] }
        set next [$inst findITerm Q]
      }
    }
    if { $next eq "NULL" || [$next getNet] eq "NULL" } { return [list "" "breaks at [$inst getName]"] }
    set net [$next getNet]
  }
  return [list "" "does not end"]
}

# SPARE FLOPS
dict for { cluster cells } $clusters {
  if { ![dict exists $cells flop] } { continue }
  set flop [dict get $cells flop]
  set name [$flop getName]
  set pins [dict create]
  foreach pin {CLK RESET_B SCE SCD Q} {
    set iterm [$flop findITerm $pin]
    dict set pins $pin [expr { $iterm eq "NULL" ? "NULL" : [$iterm getNet] }]
  }

  set clock ""
  set clock_text "-"
  set net [dict get $pins CLK]
  if { $net ne "NULL" } {
    set clock_text [driver_text $net]
    set driver [single_driver $net]
    set clock [cached_clock_root $net]
    if { [input_port $net] ne "" } {
      fail "$name/CLK hangs on the port net [$net getName], not on a clock buffer"
    } elseif { $driver eq "" || !([is_repeater [[$driver getInst] getMaster]] || [is_clock_gate [[$driver getInst] getMaster]]) } {
      fail "$name/CLK on net [$net getName] is not driven by a clock buffer"
    } elseif { $clock ni $clock_ports } {
      fail "$name/CLK on net [$net getName] reaches no clock port of {$clock_ports}"
    } else {
      foreach load [net_loads $net] {
        if { [string match *dbBTerm* $load] } { continue }
        set master [[$load getInst] getMaster]
        if { [is_repeater $master] || [is_clock_gate $master] } {
          fail "$name/CLK is on the trunk net [$net getName], which drives [pin_name $load]"
          break
        }
      }
    }
  }

  set reset_text "-"
  set net [dict get $pins RESET_B]
  if { $net eq "NULL" } {
    fail "$name/RESET_B is unconnected"
  } else {
    set root [reset_root $net]
    set reset_text "[driver_text $net] from $root"
    if { $clock ne "" && $root ne "" && ![dict exists $domain_resets $clock $root] } {
      fail "$name/RESET_B on net [$net getName] reaches $root, which resets no other register of $clock"
    }
  }

  set scan_text "-"
  set net [dict get $pins SCE]
  if { $net ne "NULL" } {
    set scan_text [driver_text $net]
    if { ![dict exists $scan_enable_nets [$net getName]] } {
      fail "$name/SCE on net [$net getName] is not on the scan_en tree"
    } elseif { [dict get $scan_enable_nets [$net getName]] } {
      fail "$name/SCE on net [$net getName] carries scan_en inverted"
    }
  }

  set chain "-"
  if { [dict get $pins SCD] ne "NULL" && [dict get $pins Q] ne "NULL" && $clock ne "" } {
    lassign [chain_back [dict get $pins SCD] $clock] first back_fault
    lassign [chain_forward [dict get $pins Q] $clock] last forward_fault
    if { $back_fault ne "" } {
      fail "$name is off the scan chains: from its SCD the chain $back_fault"
    } elseif { $forward_fault ne "" } {
      fail "$name is off the scan chains: from its Q the chain $forward_fault"
    } elseif { $first ne $last } {
      fail "$name joins scan_in\[$first\] to scan_out\[$last\]"
    } else {
      set chain $first
    }
  } elseif { [dict get $pins Q] eq "NULL" } {
    fail "$name is off the scan chains: its Q is unconnected"
  }
  figure "flop $name clock [expr { $clock eq "" ? "-" : $clock }] chain $chain | CLK $clock_text | RESET_B $reset_text | SCE $scan_text"
}

# VERDICT
set report [open $report_file w]
puts $report "Spare cells and revision bits, $level"
puts $report "layout $layout"
puts $report "reach_um $reach, spare area bounds $area_min% to $area_max%, at most $tie_limit loads a tie, $revision_bits revision bits planned"
puts $report "used list [expr { $used_list eq "" ? "none" : $used_list }], minor revision $revision_text expected"
foreach line $figures { puts $report $line }
foreach message $failures { puts $report "FAIL $message" }
if { [llength $failures] } {
  puts $report "CHECK FAIL [llength $failures] findings"
  close $report
  puts "CHECK FAIL spares $level: [llength $failures] findings"
  exit 1
}
puts $report "CHECK PASS"
close $report
puts "CHECK PASS spares $level"

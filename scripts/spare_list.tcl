set kind_order {tielo0 tielo1 tiehi0 inv buf nand2 nor2 a21oi o21ai a22oi xnor2 mux2 flop}

# INPUTS
foreach name {SPARES_LEVEL SPARES_LAYOUT SPARES_LIST_DIR SPARES_REVISION_BITS SPARES_REVISION_VALUE} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    puts "LIST FAIL spares: $name is not set"
    exit 1
  }
}
set level $::env(SPARES_LEVEL)
set layout $::env(SPARES_LAYOUT)
set out $::env(SPARES_LIST_DIR)
set revision_bits [string trim $::env(SPARES_REVISION_BITS)]
if { ![string is integer -strict $revision_bits] } {
  puts "LIST FAIL spares $level: SPARES_REVISION_BITS '$revision_bits' is not a number"
  exit 1
}
set value_text [string trim $::env(SPARES_REVISION_VALUE)]
if { [regexp {^0[xX]([0-9a-fA-F]+)$} $value_text -> digits] } {
  set revision_value [expr { "0x$digits" + 0 }]
} elseif { [regexp {^[0-9]+$} $value_text] } {
  set revision_value [scan $value_text %d]
} else {
  puts "LIST FAIL spares $level: SPARES_REVISION_VALUE '$value_text' is not a number"
  exit 1
}
if { $revision_value >= (1 << $revision_bits) } {
  puts "LIST FAIL spares $level: SPARES_REVISION_VALUE $value_text does not fit in $revision_bits revision bits"
  exit 1
}
set revision_text [format 0x%02X $revision_value]

source [file join [file dirname [info script]] patch_list.tcl]
set used_list [expr { [info exists ::env(SPARES_USED)] ? [string trim $::env(SPARES_USED)] : "" }]
set used [dict create]
if { $used_list ne "" } {
  if { [catch { read_patch_list $used_list } patch_lines] } {
    puts "LIST FAIL spares $level: the used list $patch_lines"
    exit 1
  }
  foreach line $patch_lines {
    lassign $line number keyword name cluster
    if { $keyword eq "use" } { dict set used $name $cluster }
  }
}

if { ![file readable $layout] || [file extension $layout] ne ".odb" } {
  puts "LIST FAIL spares $level: $layout is missing or not a database"
  exit 1
}
read_db $layout
set block [ord::get_db_block]
if { $block eq "NULL" } {
  puts "LIST FAIL spares $level: $layout holds no design"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
proc um { value } { format %.3f [expr { $value / double($::dbu) }] }

proc net_text { iterm } {
  set net [$iterm getNet]
  expr { $net eq "NULL" ? "-" : [$net getName] }
}

proc pins_text { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } { continue }
    lappend pins "[[$iterm getMTerm] getName]=[net_text $iterm]"
  }
  return [join $pins " "]
}

# SPARE CELLS
set rows {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_c([0-9]{3})_([a-z0-9]+)$} [$inst getName] -> cluster kind] } { continue }
  set rank [lsearch -exact $kind_order $kind]
  if { $rank < 0 } {
    puts "LIST FAIL spares $level: [$inst getName] is of no known kind"
    exit 1
  }
  lappend rows [list $cluster $rank $inst]
}
if { ![llength $rows] } {
  puts "LIST FAIL spares $level: no spare cell in $layout"
  exit 1
}
dict for { name cluster } $used {
  set inst [$block findInst $name]
  if { $inst eq "NULL" || ![regexp {^spare_c([0-9]{3})_} $name -> own] || $own ne $cluster } {
    puts "LIST FAIL spares $level: the used list names $name in cluster $cluster, which is no spare cell of that cluster"
    exit 1
  }
}

# With a used list, a state column tells the used spares from those that remain.
set report [open $out/spares.rpt w]
puts $report "# Spare cells of $level, written by scripts/spare_list.tcl from $layout"
puts $report "# Place is the lower-left corner in um. Pins are given as pin=net, with - for an open pin."
if { $used_list ne "" } {
  puts $report "# State is used for the spares that $used_list uses, and spare for those that remain."
  puts $report [format "%-20s %-18s %-7s %10s %10s %-6s %-5s %s" instance master cluster x_um y_um orient state pins]
} else {
  puts $report [format "%-20s %-18s %-7s %10s %10s %-6s %s" instance master cluster x_um y_um orient pins]
}
set left [dict create]
set total [dict create]
foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
  lassign $row cluster rank inst
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  set fields [list [$inst getName] $master $cluster [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
  dict incr total $master
  if { $used_list eq "" } {
    puts $report [format "%-20s %-18s %-7s %10s %10s %-6s %s" {*}$fields [pins_text $inst]]
    continue
  }
  set state [expr { [dict exists $used [$inst getName]] ? "used" : "spare" }]
  if { $state eq "spare" } { dict incr left $master }
  puts $report [format "%-20s %-18s %-7s %10s %10s %-6s %-5s %s" {*}$fields $state [pins_text $inst]]
}
if { $used_list ne "" } {
  puts $report "# Spares that remain, by master"
  foreach master [lsort [dict keys $total]] {
    puts $report [format "# %-18s %3d of %3d" $master [expr { [dict exists $left $master] ? [dict get $left $master] : 0 }] [dict get $total $master]]
  }
}
close $report
set clusters [llength [lsort -unique [lmap row $rows { lindex $row 0 }]]]
set state_text [expr { $used_list eq "" ? "" : ", [dict size $used] used" }]
puts "LIST spares $level: [llength $rows] spare cells in $clusters clusters$state_text, $out/spares.rpt"

# REVISION BITS
if { $revision_bits == 0 } { exit 0 }
set pairs [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if { [regexp {^u_ahb\.u_revision\.g_bit\[([0-9]+)\]\.u_(high|low)$} $plain -> bit side] } {
    dict set pairs $bit $side $inst
  }
}

proc cell_text { inst } {
  set box [$inst getBBox]
  set status [string map {FIRM FIXED} [$inst getPlacementStatus]]
  format "%-12s %9s %9s %-6s %-6s" [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient] $status
}

# The list is written whole before a bit that differs from the expected revision fails it.
set report [open $out/revision_bits.rpt w]
puts $report "# Revision bits of $level, written by scripts/spare_list.tcl from $layout"
puts $report "# Each bit has a tie-high (u_high) and a tie-low (u_low) cell, with place (lower-left corner, um),"
puts $report "# orientation and status. The holder is the cell whose output carries the bit's net, expected is"
puts $report "# the holder that minor revision $revision_text asks for, and the free net is the other cell's."
puts $report [format "%-3s %-48s %-48s %-6s %-8s %-28s %-28s %s" bit "u_high master x_um y_um orient status" \
  "u_low master x_um y_um orient status" holder expected net free_net loads]
set listed 0
set wrong {}
set read_value 0
for { set bit 0 } { $bit < $revision_bits } { incr bit } {
  if { ![dict exists $pairs $bit high] || ![dict exists $pairs $bit low] } {
    puts "LIST FAIL spares $level: revision bit $bit lacks a cell"
    close $report
    exit 1
  }
  set high [dict get $pairs $bit high]
  set low [dict get $pairs $bit low]
  set holder -
  set net_name -
  set free_net -
  set loads -
  foreach { side inst } [list high $high low $low] {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
      set net [$iterm getNet]
      set pins {}
      foreach load [$net getITerms] {
        if { [$load isInputSignal] } { lappend pins "[[$load getInst] getName]/[[$load getMTerm] getName]" }
      }
      foreach bterm [$net getBTerms] { lappend pins "port [$bterm getName]" }
      if { ![llength $pins] } {
        set free_net [$net getName]
        continue
      }
      if { $holder ne "-" } { set holder both } else { set holder $side }
      set net_name [$net getName]
      set loads [join $pins ","]
    }
  }
  set expected [expr { ($revision_value >> $bit) & 1 ? "high" : "low" }]
  if { $holder ne $expected } { lappend wrong "bit $bit held by $holder" }
  if { $holder eq "high" } { set read_value [expr { $read_value | (1 << $bit) }] }
  puts $report [format "%-3d %-48s %-48s %-6s %-8s %-28s %-28s %s" $bit [cell_text $high] [cell_text $low] $holder $expected \
    $net_name $free_net $loads]
  incr listed
}
close $report
if { [llength $wrong] } {
  puts "LIST FAIL spares $level: minor revision $revision_text expected, but [join $wrong {, }], $out/revision_bits.rpt"
  exit 1
}
puts "LIST spares $level: $listed revision bits, minor revision [format 0x%02X $read_value], $out/revision_bits.rpt"

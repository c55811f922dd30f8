set kind_order {tielo0 tielo1 tiehi0 inv buf nand2 nor2 a21oi o21ai a22oi xnor2 mux2 flop}

# INPUTS
foreach name {SPARES_LEVEL SPARES_LAYOUT SPARES_LIST_DIR SPARES_REVISION_BITS} {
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

set report [open $out/spares.rpt w]
puts $report "# Spare cells of $level, written by scripts/spare_list.tcl from $layout"
puts $report "# Place is the lower-left corner in um. Pins are given as pin=net, with - for an open pin."
puts $report [format "%-20s %-18s %-7s %10s %10s %-6s %s" instance master cluster x_um y_um orient pins]
foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
  lassign $row cluster rank inst
  set box [$inst getBBox]
  puts $report [format "%-20s %-18s %-7s %10s %10s %-6s %s" [$inst getName] [[$inst getMaster] getName] $cluster \
    [um [$box xMin]] [um [$box yMin]] [$inst getOrient] [pins_text $inst]]
}
close $report
set clusters [llength [lsort -unique [lmap row $rows { lindex $row 0 }]]]
puts "LIST spares $level: [llength $rows] spare cells in $clusters clusters, $out/spares.rpt"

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

set report [open $out/revision_bits.rpt w]
puts $report "# Revision bits of $level, written by scripts/spare_list.tcl from $layout"
puts $report "# Each bit has a tie-high (u_high) and a tie-low (u_low) cell, with place (lower-left corner, um),"
puts $report "# orientation and status. The holder is the cell whose output carries the bit's net."
puts $report [format "%-3s %-48s %-48s %-6s %-28s %s" bit "u_high master x_um y_um orient status" "u_low master x_um y_um orient status" holder net loads]
set listed 0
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
      if { ![llength $pins] } { continue }
      if { $holder ne "-" } { set holder both } else { set holder $side }
      set net_name [$net getName]
      set loads [join $pins ","]
    }
  }
  puts $report [format "%-3d %-48s %-48s %-6s %-28s %s" $bit [cell_text $high] [cell_text $low] $holder $net_name $loads]
  incr listed
}
close $report
puts "LIST spares $level: $listed revision bits, $out/revision_bits.rpt"

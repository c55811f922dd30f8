set level $::env(EM_LEVEL)
set run $::env(EM_RUN)
set tech_lef $::env(TECH_LEF)
set report_file $::env(EM_REPORT)
set nets $::env(EM_NETS)

proc finish { verdict message } {
  puts "$verdict current density $::level: $message"
  exit [expr { $verdict eq "PASS" ? 0 : 1 }]
}

# INPUTS
set layout $run/layout/final.def
foreach path [concat $tech_lef $layout [lmap net $nets { string cat $run/ir/$net.current.csv }]] {
  if { ![file readable $path] } { finish FAIL "$path is missing" }
}

# LIMITS
# DCCURRENTDENSITY AVERAGE is in mA per um of width on a routing layer and, as the kit gives its
# vias, in mA per cut on a cut layer. A table form is not read here, so it stops the check.
set source [open $tech_lef]
set limits [dict create]
set layer ""
while { [gets $source line] >= 0 } {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer $name
  } elseif { $layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line] } {
    set layer ""
  } elseif { $layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s} $line] } {
    if { ![regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value] } {
      finish FAIL "the DCCURRENTDENSITY of $layer in $tech_lef is not a single value"
    }
    dict set limits $layer $value
  }
}
close $source
if { [dict size $limits] == 0 } { finish FAIL "$tech_lef gives no DCCURRENTDENSITY" }

# WIDTHS
# The solver's segments carry no width, so each is judged at the narrowest supply shape of its net
# on its layer (straps, rails and the supply pins of every master), which can only overstate it.
foreach lef [concat $tech_lef $::env(CELL_LEF) $::env(SRAM_LEFS) $::env(EM_BLOCK_LEFS)] { read_lef $lef }
read_def $layout
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc narrowest { widths layer width } {
  upvar $widths table
  if { ![dict exists $table $layer] || $width < [dict get $table $layer] } { dict set table $layer $width }
}
set pin_widths [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [dict exists $pin_widths $name] } { continue }
  set table [dict create]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni { POWER GROUND } } { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] eq "NULL" } { continue }
        narrowest table [[$box getTechLayer] getName] [expr { min([$box getDX], [$box getDY]) }]
      }
    }
  }
  dict set pin_widths $name $table
}

set report [open $report_file w]
puts $report "Current density against DCCURRENTDENSITY, $level"
puts $report "run $run, limits from $tech_lef"
puts $report [format "%-5s %-10s %9s %9s %12s %12s %8s %6s" net layer segments width_um worst_mA worst_ratio limit over]
set failures {}
set figures {}
foreach net_name $nets {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } { finish FAIL "$layout has no net $net_name" }
  set widths [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } { continue }
      narrowest widths [[$box getTechLayer] getName] [expr { min([$box getDX], [$box getDY]) }]
    }
  }
  foreach iterm [$net getITerms] {
    dict for { layer width } [dict get $pin_widths [[[$iterm getInst] getMaster] getName]] { narrowest widths $layer $width }
  }

  # Segments and vias
  set source [open $run/ir/$net_name.current.csv]
  set header [gets $source]
  if { ![string match "Node0 Layer,*Current" $header] } { finish FAIL "$net_name.current.csv does not begin with its header" }
  set stats [dict create]
  set number 1
  while { [gets $source line] >= 0 } {
    incr number
    set fields [split $line ,]
    if { [llength $fields] != 7 || ![string is double -strict [lindex $fields 6]] } {
      finish FAIL "$net_name.current.csv line $number is not understood: $line"
    }
    lassign $fields lower x0 y0 upper x1 y1 amperes
    set milliamps [expr { abs($amperes) * 1000.0 }]
    if { $lower eq $upper } {
      set layer $lower
      if { ![dict exists $widths $layer] } { finish FAIL "$net_name has current on $layer but no supply shape there" }
      set width [expr { [dict get $widths $layer] / double($dbu) }]
      set load [expr { $milliamps / $width }]
    } else {
      set layer ""
      foreach name [list $lower $upper] {
        set routing [$tech findLayer $name]
        if { $routing eq "NULL" } { finish FAIL "$net_name.current.csv names an unknown layer $name" }
        set upper_cut [$routing getUpperLayer]
        if { $upper_cut ne "NULL" && [[$upper_cut getUpperLayer] getName] eq $upper } { set layer [$upper_cut getName] }
      }
      if { $layer eq "" } { finish FAIL "no cut layer joins $lower and $upper" }
      # One solver segment may stand for several cuts, so it is judged as one.
      set width 0
      set load $milliamps
    }
    if { ![dict exists $limits $layer] } { finish FAIL "$layer carries current but has no DCCURRENTDENSITY" }
    set ratio [expr { $load / [dict get $limits $layer] }]
    if { ![dict exists $stats $layer] } { dict set stats $layer [list 0 $width 0.0 0.0 0 ""] }
    lassign [dict get $stats $layer] count - worst_mA worst_ratio over place
    incr count
    if { $ratio > $worst_ratio } {
      set worst_ratio $ratio
      set worst_mA $milliamps
      set place "($x0, $y0)"
    }
    if { $ratio > 1.0 } { incr over }
    dict set stats $layer [list $count $width $worst_mA $worst_ratio $over $place]
  }
  close $source
  if { [dict size $stats] == 0 } { finish FAIL "$net_name.current.csv has no segment" }

  set net_worst 0.0
  foreach layer [lsort [dict keys $stats]] {
    lassign [dict get $stats $layer] count width worst_mA worst_ratio over place
    set shown_width [expr { $width > 0 ? [format %.2f $width] : "per cut" }]
    puts $report [format "%-5s %-10s %9d %9s %12.4f %12.3f %8s %6d  at %s" $net_name $layer $count $shown_width $worst_mA $worst_ratio [dict get $limits $layer] $over $place]
    if { $over > 0 } { lappend failures "$net_name $layer $over segments over, worst [format %.2f $worst_ratio] times its limit at $place" }
    if { $worst_ratio > $net_worst } {
      set net_worst $worst_ratio
      set net_layer $layer
    }
  }
  lappend figures [format "%s worst %.0f%% of the limit on %s" $net_name [expr { 100 * $net_worst }] $net_layer]
}

if { [llength $failures] > 0 } {
  puts $report "FAIL"
  close $report
  finish FAIL "[join $failures {; }]"
}
puts $report "PASS"
close $report
finish PASS "every segment and via within its limit: [join $figures {, }] (run [file tail $run])"

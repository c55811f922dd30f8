set design_top $::env(FLOW_TOP)
set out $::env(FLOW_BUILD)/checks/$::env(CHECK_MODE)
set_thread_count $::env(FLOW_THREADS)
define_corners slow fast
foreach lib $::env(LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(LIBS_FAST) { read_liberty -corner fast $lib }
read_db $::env(FLOW_BUILD)/place/$design_top.odb
set block [ord::get_db_block]
set faults {}

# NAMES THAT MATCH NOTHING
# The object queries are wrapped while the constraints are read, so that an empty answer is kept.
set unmatched {}
foreach command { get_ports get_pins get_cells get_nets get_clocks get_lib_cells } {
  rename $command checked_$command
  proc $command { args } [format {
    set result [checked_%1$s {*}$args]
    if { [llength $result] == 0 && "-quiet" ni $args } { lappend ::unmatched [list %1$s {*}$args] }
    return $result
  } $command]
}
read_sdc $::env(FLOW_SDC)
foreach command { get_ports get_pins get_cells get_nets get_clocks get_lib_cells } {
  rename $command {}
  rename checked_$command $command
}
foreach query $unmatched { lappend faults "constraint matches nothing: $query" }

# UNCONSTRAINED ENDPOINTS
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
if { [file size $out/unconstrained.rpt] > 0 } {
  set file [open $out/unconstrained.rpt]
  foreach line [split [string trim [read $file]] \n] { lappend faults "unconstrained: [string trim $line]" }
  close $file
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni { FIRM LOCKED COVER } } {
    lappend faults "macro $name is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } { lappend faults "macro $name is off the manufacturing grid" }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if { [llength $macros] != 3 } { lappend faults "expected 3 macros, found [llength $macros]" }
if { [catch { check_placement -report_file_name $out/placement.rpt } message] } {
  lappend faults "placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni { POWER GROUND } } { continue }
    set net [$iterm getNet]
    set expected [expr { $type eq "POWER" ? "VDD" : "VSS" }]
    if { $net eq "NULL" || [$net getName] ne $expected } {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net { VDD VSS } {
  if { [catch { check_power_grid -net $net -error_file $out/grid_$net.rpt } message] } {
    lappend faults "grid $net: $message"
  }
}

# VERDICT
set report [open $out/checks.rpt w]
puts $report [join $faults \n]
close $report
if { [llength $faults] > 0 } {
  puts [join [lrange $faults 0 19] \n]
  error "[llength $faults] faults in the placed partition"
}
puts "checks: clean"

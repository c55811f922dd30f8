set design_top $::env(FLOW_TOP)
set stage $::env(TRIAL_STAGE)
set mode $::env(TRIAL_MODE)
set design_input $::env(FLOW_BUILD)/$stage/$design_top.odb
set out $::env(TRIAL_OUT)
source flow/common/setup.tcl

# CONSTRAINTS OF THE MODE
# The layout stages leave the scan controls free; the modes hold them as the sign-off does.
set ::scan_controls_free 0
if { $stage ne "place" } { set ::clock_tree_built 1 }
read_sdc $::env(FLOW_SDC)
if { $stage eq "groute" } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# SLACK
set report [open $out/slack.rpt w]
foreach corner { slow fast } {
  puts $report [format "%s %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $mode $stage $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
foreach { corner delay label } { slow max setup fast min hold } {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  if { $path eq "" } { continue }
  puts $report [format "%s %s %s worst %s %.3f %s -> %s" $mode $stage $corner $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
if { ![string match func* $mode] } { exit }

proc instance_unit { name } {
  set name [string map { \\ "" } $name]
  if { [string match u_chan* $name] && [string first . $name] < 0 } { return $name }
  set parts [split $name .]
  if { [llength $parts] == 1 } { return $::design_top }
  return [join [lrange $parts 0 end-1] .]
}
proc unit { pin } {
  if { [get_ports -quiet [get_full_name $pin]] ne "" } { return port }
  return [instance_unit [get_full_name [get_cells -of_objects $pin]]]
}
proc worst { paths } {
  if { [llength $paths] == 0 } { return [list - - -] }
  set path [lindex $paths 0]
  return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# WORST SETUP PATHS BY UNIT
# One path an endpoint, the twenty worst into data pins, grouped by the units of their start and
# end. Recovery into reset pins is given apart, with the worst setup of each clock.
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
set paths [lsort -real -command { apply { { a b } { expr { [get_property $a slack] < [get_property $b slack] ? -1 : 1 } } } } $paths]
set data {}
set recovery {}
foreach path $paths {
  if { [get_property [get_property $path endpoint] lib_pin_name] in { RESET_B SET_B } } {
    lappend recovery $path
  } else {
    lappend data $path
  }
}
set report [open $out/slack.rpt a]
set clocks_seen {}
foreach path $data {
  set clock [get_property $path endpoint_clock]
  set clock [expr { $clock eq "" ? "unclocked" : [get_name $clock] }]
  if { $clock in $clocks_seen } { continue }
  lappend clocks_seen $clock
  puts $report [format "func %s slow %s setup_wns %.3f" $stage $clock [get_property $path slack]]
}
if { [llength $recovery] > 0 } { puts $report [format "func %s slow recovery_wns %.3f" $stage [get_property [lindex $recovery 0] slack]] }
close $report
set paths [lrange $data 0 19]
set groups [dict create]
foreach path $paths {
  dict lappend groups "[unit [get_property $path startpoint]] -> [unit [get_property $path endpoint]]" $path
}
set report [open $out/paths.rpt w]
close [open $out/paths_full.rpt w]
foreach key [dict keys $groups] {
  set members [dict get $groups $key]
  puts $report [format "group %s: %d paths, worst %.3f" $key [llength $members] [get_property [lindex $members 0] slack]]
  foreach path $members {
    puts $report [format "  %8.3f %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  set path [lindex $members 0]
  report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] -corner slow \
    -path_delay max -format full_clock_expanded -fields { fanout capacitance slew } >> $out/paths_full.rpt
}
close $report

# SRAM PATHS
# Read data from each SRAM, and each group of its inputs, setup at the slow corner and hold at the
# fast one; the clock report gives each SRAM clock's offset from the register mean.
set report [open $out/sram.rpt w]
close [open $out/sram_full.rpt w]
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
  set name [get_full_name $sram]
  set outputs [get_pins -of_objects $sram -filter "direction == output"]
  set read [find_timing_paths -through $outputs -path_delay max -corner slow]
  puts $report [format "%s read %s setup %s into %s" $name [lindex [worst $read] 1] [lindex [worst $read] 0] [lindex [worst $read] 2]]
  if { [llength $read] > 0 } {
    report_checks -through $outputs -corner slow -path_delay max -format full_clock_expanded >> $out/sram_full.rpt
  }
  set inputs [dict create]
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set base [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] ""]
    if { [string match *CLK $base] || [string match *BIST* $base] || [string match *DLY $base] } { continue }
    dict lappend inputs $base $pin
  }
  foreach base [lsort [dict keys $inputs]] {
    set pins [dict get $inputs $base]
    set setup [worst [find_timing_paths -to $pins -path_delay max -corner slow]]
    set hold [worst [find_timing_paths -to $pins -path_delay min -corner fast]]
    if { [lindex $setup 0] eq "-" && [lindex $hold 0] eq "-" } { continue }
    puts $report [format "%s %s setup %s from %s, hold %s from %s" $name $base [lindex $setup 0] [lindex $setup 1] \
      [lindex $hold 0] [lindex $hold 1]]
  }
}
close $report
source flow/common/clock_report.tcl
clock_report $out/clock.rpt

# PORTS
# Every port group of the level, and at the top every pin group of the partitions, with the worst
# setup slack at the slow corner and hold at the fast one.
proc port_line { report label direction pins { kind port } } {
  if { $direction eq "input" && $kind eq "port" } {
    set from -from
  } elseif { $direction eq "input" } {
    set from -to
  } else {
    set from -through
  }
  set setup [worst [find_timing_paths $from $pins -path_delay max -corner slow]]
  set hold [worst [find_timing_paths $from $pins -path_delay min -corner fast]]
  puts $report [format "%-24s %-6s %4d setup %8s (%s -> %s) hold %8s" $label $direction [llength $pins] \
    {*}$setup [lindex $hold 0]]
}
set report [open $out/ports.rpt w]
set ports [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { [get_clocks -quiet $name] ne "" || [get_property $port direction] ni { input output } } { continue }
  dict lappend ports "[regsub {\[[0-9]+\]$} $name {}] [get_property $port direction]" $port
}
foreach key [lsort [dict keys $ports]] {
  port_line $report [lindex $key 0] [lindex $key 1] [dict get $ports $key]
}
set partition_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name == dds_channel"]] {
  set base [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] ""]
  if { $base in { smp_clk VDD VSS } } { continue }
  dict lappend partition_pins "u_chan*/$base [get_property $pin direction]" $pin
}
foreach key [lsort [dict keys $partition_pins]] {
  port_line $report [lindex $key 0] [lindex $key 1] [dict get $partition_pins $key] pin
}
close $report

# CELLS
# Hold repair names its cells hold*, and counts here as buffers and delay cells.
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set hold_buffers 0
set hold_delays 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match sg13g2_fill_* [$master getName]] } { continue }
  incr cells
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / 1e6 }]
  if { [string match hold* [$inst getName]] } {
    if { [string match sg13g2_dlygate* [$master getName]] } { incr hold_delays } else { incr hold_buffers }
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [$box dx] * [$box dy] / 1e6 }]
}
# HOLD CELLS BY WHAT THEY DELAY
# Each chain of hold cells is followed to its first other load, whose unit is counted.
set served [dict create]
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } { continue }
  set cell $inst
  set load port
  while { $cell ne "" } {
    set output [lindex [lmap iterm [$cell getITerms] { if { [$iterm isOutputSignal] } { set iterm } else { continue } }] 0]
    set next ""
    foreach iterm [[$output getNet] getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      if { ![string match hold* [[$iterm getInst] getName]] } {
        set load [instance_unit [[$iterm getInst] getName]]
        set next ""
        break
      }
      set next [$iterm getInst]
    }
    set cell $next
  }
  dict incr served $load
}
set report [open $out/hold.rpt w]
foreach load [lsort [dict keys $served]] { puts $report [format "%5d %s" [dict get $served $load] $load] }
close $report

set report [open $out/cells.rpt w]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr { 100 * $cell_area / $row_area }]]
puts $report [format "hold_buffers %d" $hold_buffers]
puts $report [format "hold_delay_cells %d" $hold_delays]
close $report

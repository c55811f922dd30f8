set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set_thread_count $::env(FLAT_THREADS)

proc finish { verdict message } {
  puts "$verdict $message"
  exit [expr { $verdict eq "PASS" ? 0 : 1 }]
}

# INPUTS
set inputs [dict create \
  "top netlist" $::env(FLAT_TOP_NETLIST) "channel netlist" $::env(FLAT_CHANNEL_NETLIST) \
  "top parasitics" $::env(FLAT_TOP_SPEF) "channel parasitics" $::env(FLAT_CHANNEL_SPEF) \
  "constraints" $::env(FLAT_SDC)]
dict for { what path } $inputs {
  if { ![file readable $path] } { finish FAIL "flat timing $mode $corner: $what $path is missing" }
}
switch $corner {
  slow { set libs $::env(LIBS_SLOW) }
  fast { set libs $::env(LIBS_FAST) }
  default { finish FAIL "flat timing: no Liberty set for corner $corner" }
}

# FLAT DESIGN
foreach lib $libs { read_liberty $lib }
read_verilog $::env(FLAT_CHANNEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier dds_top

set partitions { u_chan0 u_chan1 u_chan2 u_chan3 }
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if { [llength $cell] != 1 || [get_property $cell ref_name] ne "dds_channel" } {
    finish FAIL "flat timing $mode $corner: $partition is not linked to the partition's netlist"
  }
}

# The SDCs take port budgets from the mean register arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_CHANNEL_SPEF)
}
if { [llength [all_clocks]] == 0 } { finish FAIL "flat timing $mode $corner: the constraints define no clock" }

# ANNOTATION
# A partition copy left without parasitics would be timed on zero wire load. Drivers with no
# load (unused SRAM read ports, leaf buffers that lost their SRAM pins) have nothing to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> listed] } {
  finish FAIL "flat timing $mode $corner: the parasitic annotation report was not understood"
}
set unannotated 0
foreach line [split $annotation \n] {
  if { ![regexp {^ (\S+)$} $line -> name] } { continue }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if { $net eq "" } { continue }
  if { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } { incr unannotated }
}
if { $unannotated > 0 } { finish FAIL "flat timing $mode $corner: $unannotated loaded nets have no parasitics" }

# SLACK BY PATH GROUP
# Path groups are the capture clocks plus the tool's own groups for crossings bounded by
# set_max_delay, recovery and removal, and clock gating checks.
proc group_slack { group kind } {
  set worst ""
  set total 0.0
  set failing 0
  set ends [find_timing_paths -path_group [list $group] -path_delay $kind -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set slack [get_property $end slack]
    if { $slack eq "" || [string is alpha $slack] } { continue }
    if { $worst eq "" || $slack < $worst } { set worst $slack }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  return [list $worst $total [llength $ends] $failing]
}

set report [open $report_file w]
puts $report "flat timing, mode $mode, corner $corner"
puts $report "top [file tail $::env(FLAT_TOP_NETLIST)], partition [file tail $::env(FLAT_CHANNEL_NETLIST)] in [join $partitions {, }]"
puts $report "parasitics [file tail $::env(FLAT_TOP_SPEF)], [file tail $::env(FLAT_CHANNEL_SPEF)] (4 copies); $listed drivers without parasitics, of which $unannotated have loads"
puts $report ""
puts $report [format "%-16s %-5s %10s %10s %9s %8s" group check wns_ns tns_ns endpoints failing]

set failures {}
set groups [lsort [sta::path_group_names]]
if { [llength $groups] == 0 } { finish FAIL "flat timing $mode $corner: no path group was found" }
set timed 0
foreach group $groups {
  foreach { kind check } { max setup min hold } {
    lassign [group_slack $group $kind] worst total endpoints failing
    if { $endpoints == 0 } { continue }
    incr timed $endpoints
    puts $report [format "%-16s %-5s %10.3f %10.3f %9d %8d" $group $check $worst $total $endpoints $failing]
    if { $worst < 0 } { lappend failures [format "%s %s %.3f ns (TNS %.3f, %d endpoints)" $group $check $worst $total $failing] }
  }
}
if { $timed == 0 } { finish FAIL "flat timing $mode $corner: no timed endpoint" }

puts $report ""
puts $report "worst setup and hold paths"
with_output_to_variable paths { report_checks -path_delay max -group_path_count 3 -format end }
puts $report $paths
with_output_to_variable paths { report_checks -path_delay min -group_path_count 3 -format end }
puts $report $paths
close $report

if { [llength $failures] > 0 } {
  finish FAIL "flat timing $mode $corner: [join $failures {; }]"
}
finish PASS "flat timing $mode $corner: every path group meets setup and hold ($timed group endpoints)"

set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/final/$design_top.odb
set out $::env(FLOW_BUILD)/paths
source flow/common/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner { slow fast } {
  read_spef -corner $corner $::env(FLOW_BUILD)/final/${design_top}_$corner.spef
}

# NEW PATHS
# Every path through a net that the patch routes: setup at the slow corner and hold at the fast one.
set routed {}
foreach line [split [read [open $::env(ECO_PATCH)]] \n] {
  set fields [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if { [lindex $fields 0] eq "route" } { lappend routed [lindex $fields 1] }
}
set report [open $out/paths.rpt w]
puts $report [format "%-28s %-36s %-36s %9s %-36s %-36s %9s" net setup_from setup_to setup_slow hold_from hold_to hold_fast]
set worst_setup 1e9
set worst_hold 1e9
foreach name $routed {
  set net [get_nets $name]
  set row [list $name]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if { $driver ne "" && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]] } {
    puts $report [format "%-28s a tie net, no path" $name]
    continue
  }
  foreach { corner kind } { slow max fast min } {
    set paths [find_timing_paths -through $net -path_delay $kind -corner $corner -group_path_count 1]
    if { [llength $paths] == 0 } { error "no $kind path through $name at the $corner corner" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    lappend row [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [format "%.3f" $slack]
    if { $kind eq "max" } { set worst_setup [expr { min($worst_setup, $slack) }] } else { set worst_hold [expr { min($worst_hold, $slack) }] }
  }
  puts $report [format "%-28s %-36s %-36s %9s %-36s %-36s %9s" {*}$row]
  report_checks -through $net -path_delay max -corner slow -format full_clock_expanded >> $out/setup_slow.rpt
  report_checks -through $net -path_delay min -corner fast -format full_clock_expanded >> $out/hold_fast.rpt
}
puts $report [format "worst_setup_slow %.3f" $worst_setup]
puts $report [format "worst_hold_fast %.3f" $worst_hold]
close $report

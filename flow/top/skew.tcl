set design_top $::env(FLOW_TOP)
set out [expr { [info exists ::env(SKEW_OUT)] ? $::env(SKEW_OUT) : "$::env(FLOW_BUILD)/skew" }]
set_thread_count $::env(FLOW_THREADS)

# FLAT DESIGN
# Each partition copy is its routed netlist with its own extracted parasitics, so the sample
# clock is traced from the pin to every register of all four partitions.
define_corners slow fast
foreach lib $::env(LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(LIBS_FAST) { read_liberty -corner fast $lib }
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_verilog $::env(CHANNEL_NETLIST_FINAL)
read_verilog $::env(FLOW_BUILD)/final/$design_top.v
link_design -hier $design_top
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner { slow fast } {
  read_spef -corner $corner $::env(FLOW_BUILD)/final/${design_top}_$corner.spef
  foreach index { 0 1 2 3 } {
    read_spef -corner $corner -path u_chan$index $::env(CHANNEL_SPEF_PREFIX)_$corner.spef
  }
}

# ARRIVALS
# Early and late arrival of the rising edge at each register clock pin, and the latency midway
# between them. SRAM clock pins are left out, since their early branch is a deliberate offset.
proc arrivals { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if { ![regexp {\(smp_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } { return "" }
  return [list $early $late]
}
set groups [dict create]
foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
  set name [get_full_name $pin]
  if { [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] } { continue }
  set group top
  regexp {^(u_chan[0-3])/} $name -> group
  dict lappend groups $group $pin
}

set report [open $out/skew.rpt w]
foreach corner { slow fast } {
  set all_early {}
  set all_late {}
  set partition_early {}
  set partition_late {}
  foreach group [lsort [dict keys $groups]] {
    set early {}
    set late {}
    foreach pin [dict get $groups $group] {
      set times [arrivals $pin $corner]
      if { $times eq "" } { continue }
      lappend early [lindex $times 0]
      lappend late [lindex $times 1]
    }
    if { [llength $late] == 0 } { continue }
    set middle [lmap e $early l $late { expr { ($e + $l) / 2 } }]
    puts $report [format "%s %-7s registers %5d latency min %.3f mean %.3f max %.3f late max %.3f early min %.3f" \
      $corner $group [llength $late] [tcl::mathfunc::min {*}$middle] \
      [expr { [tcl::mathop::+ {*}$middle] / [llength $middle] }] [tcl::mathfunc::max {*}$middle] \
      [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
    lappend all_early {*}$early
    lappend all_late {*}$late
    if { $group ne "top" } {
      lappend partition_early {*}$early
      lappend partition_late {*}$late
    }
  }
  foreach { label early late } [list partitions $partition_early $partition_late all $all_early $all_late] {
    set middle [lmap e $early l $late { expr { ($e + $l) / 2 } }]
    puts $report [format "%s %-10s registers %5d skew %.3f (latency midway), %.3f (late), %.3f (late max less early min)" \
      $corner $label [llength $late] \
      [expr { [tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle] }] \
      [expr { [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late] }] \
      [expr { [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early] }]]
  }
}
close $report

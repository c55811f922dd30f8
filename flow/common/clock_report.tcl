# Latest and earliest clock arrival at register and macro clock pins, with the macros' offset
# from the registers' mean. report_clock_skew counts the clock gates' enable checks as skew.
proc clock_report { file } {
  set registers {}
  set macros {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
    set cell [get_cells -of_objects $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { [string match RM_* [get_property $cell ref_name]] } {
      lappend macros [list [get_full_name $pin] $late $early]
    } else {
      lappend registers [list $late $early]
    }
  }
  set lates [lsort -real [lmap item $registers { lindex $item 0 }]]
  set earlies [lsort -real [lmap item $registers { lindex $item 1 }]]
  set mean [expr { [tcl::mathop::+ {*}$lates] / [llength $lates] }]
  set report [open $file w]
  puts $report [format "registers %d" [llength $registers]]
  puts $report [format "late latency min %.3f mean %.3f max %.3f skew %.3f" \
    [lindex $lates 0] $mean [lindex $lates end] [expr { [lindex $lates end] - [lindex $lates 0] }]]
  puts $report [format "early latency min %.3f max %.3f skew %.3f" \
    [lindex $earlies 0] [lindex $earlies end] [expr { [lindex $earlies end] - [lindex $earlies 0] }]]
  foreach item $macros {
    lassign $item name late early
    puts $report [format "macro %s late %.3f early %.3f offset %.3f" $name $late $early [expr { $late - $mean }]]
  }
  close $report
}

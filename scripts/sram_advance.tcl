set design_top $::env(FLOW_TOP)
set design_input $::env(ADVANCE_DB)
source flow/common/setup.tcl
set ::clock_tree_built 1
set ::scan_controls_free 0
read_sdc $::env(FLOW_SDC)
foreach corner { slow fast } { read_spef -corner $corner $::env(ADVANCE_SPEF_PREFIX)_$corner.spef }

# Rising-edge arrival midway between early and late, with its clock.
proc midway_arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if { ![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late] } { return "" }
  return [list $clock [expr { ($early + $late) / 2 }]]
}

proc mean { values } { return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] }

# ADVANCE OF EACH SRAM CLOCK
# A port that reads is measured against the registers that capture its data, a port that only
# writes against the registers that launch into its inputs.
set report [open $::env(ADVANCE_REPORT) w]
set count 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
  foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
    set port [lindex [split [get_property $clock_pin lib_pin_name] _] 0]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output && lib_pin_name =~ ${port}_DOUT*"]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input && lib_pin_name =~ ${port}_* && lib_pin_name != ${port}_CLK"]
    foreach corner { slow fast } {
      set arrival [midway_arrival $clock_pin $corner]
      if { $arrival eq "" } { error "SRAM advance: no clock arrival at [get_full_name $clock_pin]" }
      lassign $arrival clock time
      set registers [dict create]
      set kind read
      if { [llength $outputs] > 0 } {
        foreach path [find_timing_paths -through $outputs -path_delay max -scene $corner -group_path_count 100000 -endpoint_path_count 1] {
          set end [get_property $path endpoint]
          if { [get_property $end lib_pin_name] in { RESET_B SET_B } || [get_ports -quiet [get_full_name $end]] ne "" } { continue }
          dict set registers [get_full_name [get_cells -of_objects $end]] [get_full_name $end]
        }
      }
      if { [dict size $registers] == 0 } {
        set kind write
        foreach path [find_timing_paths -to $inputs -path_delay max -scene $corner -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
          set start [get_property $path startpoint]
          if { [get_ports -quiet [get_full_name $start]] ne "" } { continue }
          dict set registers [get_full_name [get_cells -of_objects $start]] 1
        }
      }
      set times {}
      dict for { name unused } $registers {
        set register_clock [get_pins -quiet -of_objects [get_cells $name] -filter "is_register_clock"]
        if { $register_clock eq "" } { continue }
        set register_arrival [midway_arrival $register_clock $corner]
        if { $register_arrival ne "" } { lappend times [lindex $register_arrival 1] }
      }
      if { [llength $times] == 0 } { error "SRAM advance: no $kind registers of [get_full_name $clock_pin] at the $corner corner" }
      puts $report [format "%-4s %-50s %-7s clock %.3f %-5s registers %3d mean %.3f advance %.3f" $corner \
        [get_full_name $clock_pin] $clock $time $kind [llength $times] [mean $times] [expr { [mean $times] - $time }]]
      incr count
    }
  }
}
close $report
if { $count == 0 } { error "SRAM advance: no SRAM clock pin in $design_top" }
puts "SRAM advance $design_top: $count pins and corners in $::env(ADVANCE_REPORT)"

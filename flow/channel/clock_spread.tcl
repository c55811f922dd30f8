# Clock arrival of the rising edge at a clock pin, midway between early and late. The 5% derates
# widen both sides alike, so the midway figure is the tree's own and launch and capture compare fairly.
proc midway_arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if { ![regexp {\(smp_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } { return "" }
  return [expr { ($early + $late) / 2 }]
}

# The clock gate that a clock net hangs from, found through the buffers and inverters above it,
# or an empty name on the ungated tree.
proc clock_gate_above { net } {
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "" } { return "" }
    if { [string match *gcp* [[$driver getMaster] getName]] } { return [$driver getName] }
    set input [$driver findITerm A]
    if { $input eq "NULL" } { return "" }
    set net [$input getNet]
  }
  return ""
}

# The cell that drives a register's clock pin.
proc clock_leaf { pin } {
  set block [ord::get_db_block]
  set net [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getInst] }
  }
  return ""
}
proc leaf_label { pin } {
  set leaf [clock_leaf $pin]
  if { $leaf eq "" } { return "none" }
  return "[$leaf getName] ([string map { sg13g2_ "" } [[$leaf getMaster] getName]])"
}

# Registers that launch into the top drive an output port, scan_out aside, through at most
# the port buffer. Every functional output is registered at the pin, so one path a port finds them.
proc launch_registers { } {
  set outputs {}
  foreach port [get_ports *] {
    if { [get_property $port direction] ne "output" || [string match scan_out* [get_full_name $port]] } { continue }
    lappend outputs $port
  }
  set cells [dict create]
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if { [get_ports -quiet [get_full_name $start]] ne "" } { continue }
    dict set cells [get_full_name [get_cells -of_objects $start]] 1
  }
  return [dict keys $cells]
}

proc figures { values } {
  set sorted [lsort -real $values]
  return [format "min %.3f mean %.3f max %.3f spread %.3f" [lindex $sorted 0] \
    [expr { [tcl::mathop::+ {*}$sorted] / [llength $sorted] }] [lindex $sorted end] \
    [expr { [lindex $sorted end] - [lindex $sorted 0] }]]
}

# The paths are those of mission use, with the scan controls held as the sign-off holds them.
proc clock_spread { file } {
  set block [ord::get_db_block]
  set ::scan_controls_free 0
  read_sdc $::env(FLOW_SDC)

  # REGISTERS BY BRANCH
  set registers {}
  set srams {}
  set gate_of_net [dict create]
  foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
    set cell [get_cells -of_objects $pin]
    if { [string match RM_* [get_property $cell ref_name]] } {
      lappend srams $pin
      continue
    }
    set net [[[$block findInst [get_full_name $cell]] findITerm [get_property $pin lib_pin_name]] getNet]
    set net_name [$net getName]
    if { ![dict exists $gate_of_net $net_name] } { dict set gate_of_net $net_name [clock_gate_above $net] }
    lappend registers [list $pin [get_full_name $cell] $net_name [dict get $gate_of_net $net_name]]
  }
  if { [llength $registers] == 0 } { error "clock spread: no register clock pins" }
  set launch [launch_registers]
  if { [llength $launch] == 0 } { error "clock spread: no register drives an output port" }

  set report [open $file w]
  foreach corner { slow fast } {
    set arrival [dict create]
    set all {}
    set ungated {}
    set by_gate [dict create]
    foreach item $registers {
      lassign $item pin name net gate
      set time [midway_arrival $pin $corner]
      if { $time eq "" } { error "clock spread: no smp_clk arrival at [get_full_name $pin]" }
      dict set arrival $name $time
      lappend all [list $time $name $net]
      if { $gate eq "" } { lappend ungated $time } else { dict lappend by_gate $gate $time }
    }
    set times [lmap item $all { lindex $item 0 }]
    set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    puts $report [format "%s all          registers %5d %s" $corner [llength $times] [figures $times]]
    puts $report [format "%s ungated      registers %5d %s" $corner [llength $ungated] [figures $ungated]]
    set gated {}
    foreach gate [lsort [dict keys $by_gate]] {
      lappend gated {*}[dict get $by_gate $gate]
    }
    if { [llength $gated] > 0 } {
      puts $report [format "%s gated        registers %5d %s" $corner [llength $gated] [figures $gated]]
    }
    foreach gate [lsort [dict keys $by_gate]] {
      puts $report [format "%s   gate %s registers %d %s" $corner $gate [llength [dict get $by_gate $gate]] \
        [figures [dict get $by_gate $gate]]]
    }
    set launch_times [lmap name $launch { dict get $arrival $name }]
    puts $report [format "%s launch       registers %5d %s" $corner [llength $launch_times] [figures $launch_times]]

    # LATEST REGISTERS
    foreach item [lrange [lsort -real -decreasing -index 0 $all] 0 9] {
      lassign $item time name net
      puts $report [format "%s latest %.3f %s on %s" $corner $time $name $net]
    }

    # SRAM CLOCKS
    # The advance is taken before the mean of the registers that capture the read data.
    foreach pin $srams {
      set cell [get_cells -of_objects $pin]
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      set captures [dict create]
      foreach path [find_timing_paths -through $outputs -path_delay max -scene $corner \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_cells -of_objects [get_property $path endpoint]]
        set name [get_full_name $end]
        if { [dict exists $arrival $name] } { dict set captures $name [dict get $arrival $name] }
      }
      set time [midway_arrival $pin $corner]
      if { [dict size $captures] == 0 } {
        puts $report [format "%s sram %s clock %.3f no read registers" $corner [get_full_name $pin] $time]
        continue
      }
      set capture_mean [expr { [tcl::mathop::+ {*}[dict values $captures]] / [dict size $captures] }]
      puts $report [format "%s sram %s clock %.3f read registers %d mean %.3f advance %.3f" $corner \
        [get_full_name $pin] $time [dict size $captures] $capture_mean [expr { $capture_mean - $time }]]
    }

    # WORST SETUP PATHS
    # Twenty data paths, one an endpoint, with the launch clock less the capture clock midway.
    # Recovery into reset pins is left to the timing reports.
    if { $corner ne "slow" } { continue }
    set paths [find_timing_paths -path_delay max -scene slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    set count 0
    foreach path $paths {
      set end [get_property $path endpoint]
      if { [get_property $end lib_pin_name] in { RESET_B SET_B } } { continue }
      set start [get_property $path startpoint]
      set launch_name [get_full_name [get_cells -of_objects $start]]
      set capture_name [get_full_name [get_cells -of_objects $end]]
      set leaves ""
      if { [dict exists $arrival $launch_name] && [dict exists $arrival $capture_name] } {
        set difference [format %+.3f [expr { [dict get $arrival $launch_name] - [dict get $arrival $capture_name] }]]
        set launch_clock [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock"]
        set capture_clock [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock"]
        set leaves [format " leaves %s %.3f -> %s %.3f" [leaf_label $launch_clock] [dict get $arrival $launch_name] \
          [leaf_label $capture_clock] [dict get $arrival $capture_name]]
      } else {
        set difference port
      }
      puts $report [format "%s path %.3f launch-capture %s %s -> %s%s" $corner [get_property $path slack] $difference \
        [get_full_name $start] [get_full_name $end] $leaves]
      if { [incr count] == 20 } { break }
    }
  }
  close $report
}

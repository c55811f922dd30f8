set design_top $::env(FLOW_TOP)
set design_input [expr { [info exists ::env(GATES_INPUT)] ? $::env(GATES_INPUT) : "$::env(FLOW_BUILD)/groute/$design_top.odb" }]
set out $::env(TRIAL_OUT)
source flow/common/setup.tcl
source flow/common/trunks.tcl
set block [ord::get_db_block]

set ::scan_controls_free 0
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# A routed layout is timed on its extracted parasitics, a trial's on its global routes.
if { [info exists ::env(GATES_SPEF_PREFIX)] } {
  foreach corner { slow fast } { read_spef -corner $corner $::env(GATES_SPEF_PREFIX)_$corner.spef }
} else {
  estimate_parasitics -global_routing
}

proc is_gate { inst } { string match sg13g2_*gcp_* [[$inst getMaster] getName] }
proc is_buffer { inst } {
  set master [[$inst getMaster] getName]
  expr { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] }
}
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getNet] }
  }
  return NULL
}

# TREE BELOW EACH GATE
# Registers and buffers up to the next gate, and the buffers from the clock port to the gate.
proc below { net } {
  set flops {}
  set buffers 0
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        incr buffers
        lappend nets [output_net $inst]
      } elseif { ![is_gate $inst] && ![[$inst getMaster] isBlock] } {
        lappend flops [$inst getName]
      }
    }
  }
  return [list $flops $buffers]
}
proc above { iterm } {
  set levels 0
  set net [$iterm getNet]
  while { [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } { set driver [$other getInst] }
    }
    if { $driver eq "" } { error "clock net [$net getName] has no driver and no port" }
    incr levels
    set net [[lindex [lmap pin [$driver getITerms] { if { ![$pin isInputSignal] || [[$pin getMTerm] getName] eq "GATE" || [[$pin getMTerm] getName] eq "SCE" } { continue }; set pin }] 0] getNet]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $levels]
}

# The gate's own delay and output edge, late, at the slow corner.
proc late_arrival { pin } {
  with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
  if { ![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } { error "no clock arrival at [get_full_name $pin]: $text" }
  return $late
}

set trunks [trunk_nets]
set gates [lmap inst [$block getInsts] { if { ![is_gate $inst] } { continue }; set inst }]
set report [open $out/gates.rpt w]
puts $report "gate clock levels_above flops buffers_below input_net output_net delay_ns slew_ns"
set delays {}
set slews {}
set gated_flops {}
set sizes {}
set input_trunks 0
set output_trunks 0
foreach gate $gates {
  lassign [above [$gate findITerm CLK]] clock levels
  set output [[$gate findITerm GCLK] getNet]
  lassign [below $output] flops buffers
  lappend gated_flops {*}$flops
  lappend sizes [llength $flops]
  set input_kind [expr { [[[$gate findITerm CLK] getNet] getName] in $trunks ? "trunk" : "leaf" }]
  set output_kind [expr { [$output getName] in $trunks ? "trunk" : "leaf" }]
  if { $input_kind eq "trunk" } { incr input_trunks }
  if { $output_kind eq "trunk" } { incr output_trunks }
  set output_pin [get_pins [$gate getName]/GCLK]
  set delay [expr { [late_arrival $output_pin] - [late_arrival [get_pins [$gate getName]/CLK]] }]
  set slew [get_property $output_pin slew_max_rise]
  lappend delays $delay
  lappend slews $slew
  puts $report [format "%s %s %d %d %d %s %s %.3f %.3f" [$gate getName] $clock $levels [llength $flops] $buffers $input_kind $output_kind $delay $slew]
}
close $report

# RULES OF THE TRIAL
# No synchronizer stage and no phase accumulator sits behind a gate.
set barred [lsearch -all -inline -regexp $gated_flops {(_sync\.(meta|settled|q)|\.accumulator)\[|(_sync\.(meta|settled|q)|\.accumulator)\$}]

# CLOCK-GATING CHECKS
# The gate's enable against the edge at its clock pin, at the slow corner for setup and the fast
# one for hold.
set enables [lmap gate $gates { get_pins [$gate getName]/GATE }]
set summary [open $out/gates_summary.rpt w]
puts $summary [format "gates %d flops_behind_gates %d smallest %s largest %s" [llength $gates] [llength $gated_flops] \
  [expr { [llength $sizes] ? [tcl::mathfunc::min {*}$sizes] : "-" }] [expr { [llength $sizes] ? [tcl::mathfunc::max {*}$sizes] : "-" }]]
puts $summary [format "gate input nets held as trunks %d of %d, gate output nets held as trunks %d (the rest are leaves)" \
  $input_trunks [llength $gates] $output_trunks]
puts $summary [format "gated synchronizer stages or accumulators %d %s" [llength $barred] [lrange $barred 0 4]]
if { [llength $delays] > 0 } {
  puts $summary [format "gate delay slow mean %.3f max %.3f ns, output edge mean %.3f max %.3f ns" \
    [expr { [tcl::mathop::+ {*}$delays] / [llength $delays] }] [tcl::mathfunc::max {*}$delays] \
    [expr { [tcl::mathop::+ {*}$slews] / [llength $slews] }] [tcl::mathfunc::max {*}$slews]]
}
if { [llength $enables] > 0 } {
  foreach { corner delay label } { slow max setup fast min hold } {
    set paths [find_timing_paths -to $enables -path_delay $delay -corner $corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      puts $summary [format "clock gating %s %s %.3f %s -> %s" $label $corner [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    if { [llength $paths] == 0 } { error "no clock-gating $label check is timed at the gates' enables" }
  }
}
close $summary

set design_top $::env(FLOW_TOP)
set view $::env(VIEW_KIND)
set out $::env(FLOW_BUILD)/views
set_thread_count $::env(FLOW_THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }

# ABSTRACT
# Every layer that the partition routes on is closed over its whole outline, since the top
# routes nothing across it below TopMetal2, except the reserved Metal5 tracks, which stay open
# for the top's nets with the hand-off abstract's clearance. TopMetal1 carries only
# the supply pins, so its blockage is taken out: the top's TopVia2 lands on those pins, and a
# supply shape inside a blockage counts as a short.
if { $view eq "lef" } {
  read_db $::env(FLOW_BUILD)/final/$design_top.odb
  source $::env(FLOW_BUILD)/rules/rules.tcl
  source flow/common/reserved_strips.tcl
  set metal5 [[[ord::get_db] getTech] findLayer $reserved_layer]
  set die [[ord::get_db_block] getDieArea]
  lassign [reserved_strips $metal5 [ord::microns_to_dbu $reserved_pitch] [ord::microns_to_dbu $reserved_offset] \
    [expr { [ord::microns_to_dbu $reserved_width] / 2 }] [$die dx] [$die dy]] clearance spans
  set width [ord::dbu_to_microns [$die dx]]
  set strips [lmap span $spans {
    format "     RECT  0 %.3f %.3f %.3f ;" [ord::dbu_to_microns [lindex $span 0]] $width [ord::dbu_to_microns [lindex $span 1]]
  }]
  puts "flow abstract: [llength $strips] $reserved_layer strips, [ord::dbu_to_microns $clearance] um from each track centre"

  set file_name $out/$design_top.lef
  write_abstract_lef -bloat_occupied_layers $file_name
  set file [open $file_name]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set in_obstruction 0
  set layer ""
  foreach line $lines {
    set words [string trim $line]
    set word [lindex $words 0]
    if { $word eq "OBS" } { set in_obstruction 1 }
    if { $in_obstruction && $word eq "LAYER" } {
      set layer [lindex $words 1]
      if { $layer eq $reserved_layer } {
        lappend kept $line {*}$strips
        continue
      }
    }
    if { $in_obstruction && $word eq "END" } {
      set in_obstruction 0
      set layer ""
    }
    if { $layer in [list TopMetal1 $reserved_layer] } { continue }
    lappend kept $line
  }
  set file [open $file_name w]
  puts -nonewline $file [join $kept \n]
  close $file
  exit
}

# TIMING VIEW
# One corner a session: with several loaded, the fast view takes the slow clock-to-output.
# The port drivers are left out of the constraints, because a driver on the clock port would
# add its delay to every arc of the view.
foreach lib $::env(LIBS_[string toupper $view]) { read_liberty $lib }
read_db $::env(FLOW_BUILD)/final/$design_top.odb
set ::clock_tree_built 1
set ::skip_port_drivers 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(FLOW_BUILD)/final/${design_top}_$view.spef

# INSERTION DELAY INTO THE TOP
# The top aims its sample registers at the mean clock arrival of the registers that launch into
# it, not at the view's latest register. These drive the output ports, scan_out aside, and every
# such port is registered at the pin, so one path a port finds them. Arrivals are taken midway
# between early and late, with the clock ideal at the pin as in the view.
set outputs {}
foreach port [get_ports -filter "direction == output"] {
  if { ![string match scan_out* [get_full_name $port]] } { lappend outputs $port }
}
set launch [dict create]
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                -endpoint_path_count 100 -unique_paths_to_endpoint] {
  set start [get_property $path startpoint]
  if { [get_ports -quiet [get_full_name $start]] ne "" } { continue }
  set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock"]
  with_output_to_variable text { report_arrival -digits 6 $clock_pin }
  if { ![regexp {\(smp_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
    error "no smp_clk arrival at [get_full_name $clock_pin]"
  }
  dict set launch [get_full_name $clock_pin] [list [expr { ($early + $late) / 2 }] $late]
}
if { [dict size $launch] == 0 } { error "no register launches into an output port" }
set middles [lmap item [dict values $launch] { lindex $item 0 }]
set lates [lmap item [dict values $launch] { lindex $item 1 }]
set file [open $out/${design_top}_$view.launch w]
puts $file [format "launch_mean_ns %.3f registers %d min %.3f max %.3f late_mean_ns %.3f" \
  [expr { [tcl::mathop::+ {*}$middles] / [llength $middles] }] [llength $middles] \
  [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] \
  [expr { [tcl::mathop::+ {*}$lates] / [llength $lates] }]]
close $file

write_timing_model -library_name ${design_top}_$view -cell_name $design_top $out/${design_top}_$view.lib

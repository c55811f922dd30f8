set design_top $::env(FLOW_TOP)
set view $::env(VIEW_KIND)
set out $::env(FLOW_BUILD)/views
set_thread_count $::env(FLOW_THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }

# ABSTRACT
# Every layer that the partition routes on is closed over its whole outline, since the top
# routes nothing across it below TopMetal2. TopMetal1 carries only the supply pins, so its
# blockage is taken out again: the top's TopVia2 lands on those pins, and a supply shape
# inside a blockage counts as a short.
if { $view eq "lef" } {
  read_db $::env(FLOW_BUILD)/final/$design_top.odb
  set file_name $out/$design_top.lef
  write_abstract_lef -bloat_occupied_layers $file_name
  set file [open $file_name]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set in_obstruction 0
  set skip 0
  foreach line $lines {
    set words [string trim $line]
    set word [lindex $words 0]
    if { $word eq "OBS" } { set in_obstruction 1 }
    if { $in_obstruction && $word eq "LAYER" } { set skip [expr { [lindex $words 1] eq "TopMetal1" }] }
    if { $in_obstruction && $word eq "END" } {
      set in_obstruction 0
      set skip 0
    }
    if { !$skip } { lappend kept $line }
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
write_timing_model -library_name ${design_top}_$view -cell_name $design_top $out/${design_top}_$view.lib

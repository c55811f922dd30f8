set kind $::env(VIEW_KIND)
set_thread_count $::env(FLOW_THREADS)

# ABSTRACT
# Every layer that the channel uses is closed over its whole outline, since the top routes
# nothing across a partition below TopMetal2. TopMetal1 holds only the supply pins, so its
# blockage is taken out again: the top's TopMetal2 vias land on those pins, and a supply shape
# inside a blockage counts as a short.
if { $kind eq "lef" } {
  read_db $::env(VIEW_INPUT)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  set file [open $::env(VIEW_OUT)]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set in_obstruction 0
  set skip 0
  foreach line $lines {
    set word [lindex [string trim $line] 0]
    if { $word eq "OBS" } { set in_obstruction 1 }
    if { $in_obstruction && $word eq "LAYER" } { set skip [expr { [lindex [string trim $line] 1] eq "TopMetal1" }] }
    if { $in_obstruction && $word eq "END" } { set in_obstruction 0; set skip 0 }
    if { !$skip } { lappend kept $line }
  }
  set file [open $::env(VIEW_OUT) w]
  puts -nonewline $file [join $kept \n]
  close $file
  exit
}

# TIMING VIEW
# One corner a session, and the port drivers left out, because a driver on the clock port adds
# its delay to every arc of the view.
set corner $::env(VIEW_CORNER)
foreach lib $::env(LIBS_[string toupper $corner]) { read_liberty $lib }
read_db $::env(VIEW_INPUT)
set ::skip_port_drivers 1
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name dds_channel_$corner -cell_name dds_channel $::env(VIEW_OUT)

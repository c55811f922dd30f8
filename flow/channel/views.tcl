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
# for the top's nets at the spacing that the partition kept from them. TopMetal1 carries only
# the supply pins, so its blockage is taken out: the top's TopVia2 lands on those pins, and a
# supply shape inside a blockage counts as a short.
if { $view eq "lef" } {
  read_db $::env(FLOW_BUILD)/final/$design_top.odb
  source $::env(FLOW_BUILD)/rules/rules.tcl
  set metal5 [[[ord::get_db] getTech] findLayer $reserved_layer]
  set clearance [expr { $reserved_width / 2 + [ord::dbu_to_microns [$metal5 getSpacing]] }]
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set strips {}
  for { set y $reserved_offset } { $y < $height } { set y [expr { $y + $reserved_pitch }] } {
    set low [expr { $y + $clearance }]
    set high [expr { min($y + $reserved_pitch - $clearance, $height) }]
    if { $high > $low } { lappend strips [format "     RECT  0 %.3f %.2f %.3f ;" $low $width $high] }
  }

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
write_timing_model -library_name ${design_top}_$view -cell_name $design_top $out/${design_top}_$view.lib

set design_top $::env(HANDOFF_TOP)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set_thread_count $::env(HANDOFF_THREADS)

# TIMING VIEW
# One corner a session, because with several loaded the fast view takes the slow clock-to-output.
# The port drivers stay out of the constraints, or the driver on each clock port would be counted
# into every arc; the chip's own driver meets the view's tables instead.
foreach lib $::env(LIBS_[string toupper $corner]) { read_liberty $lib }
foreach lib $::env(HANDOFF_BLOCK_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
set ::skip_port_drivers 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $out

# AREA
# The model counts the area of the cells inside. A hard block takes its outline.
set die [[ord::get_db_block] getDieArea]
set outline [format %.3f [expr { [$die dx] * [$die dy] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2) }]]
set file [open $out]
set text [read $file]
close $file
if { [regsub -line {^(\s*)area : [0-9.]+;$} $text "\\1area : $outline;" text] != 1 } { error "the view of $design_top has no single area line" }
foreach supply { VDD VSS } {
  if { ![string match "*pg_pin(\"$supply\")*" $text] } { error "the view of $design_top has no supply pin $supply" }
}
set file [open $out w]
puts -nonewline $file $text
close $file
puts "liberty $design_top $corner: area $outline um2"

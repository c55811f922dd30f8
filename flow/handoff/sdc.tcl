set design_top $::env(HANDOFF_TOP)
set out $::env(HANDOFF_OUT)
set_thread_count $::env(HANDOFF_THREADS)

# CONSTRAINTS AS TIMED
# The project's constraints place port budgets at the mean clock arrival through the sign-off's
# helper, which takes the register nearest the mean at the corners that a session has loaded.
# Sign-off times one corner a session, so each corner's copy is written back from a session of
# that corner alone, and each budget names the register that such a session chooses.
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
foreach lib $::env(HANDOFF_BLOCK_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
write_sdc $out

# The driving cell is named without its library, as in the project's constraints, so the copy
# reads at any corner.
set file [open $out]
set text [read $file]
close $file
set text [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
set text [regsub -all -line {^# libraries: .*$} $text {}]
foreach word { /opt/ build/ } {
  if { [string first $word $text] >= 0 } { error "the written constraints of $design_top still hold '$word'" }
}
if { [regexp -line {^\s*source\s} $text] } { error "the written constraints of $design_top source another file" }
set file [open $out w]
puts -nonewline $file $text
close $file
puts "sdc $design_top: [llength [all_clocks]] clocks, [regexp -all -line {^set_input_delay} $text] input and [regexp -all -line {^set_output_delay} $text] output delays"

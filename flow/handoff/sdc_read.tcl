set design_top $::env(HANDOFF_TOP)
set sdc $::env(HANDOFF_SDC)

# FRESH SESSION
# The hand-off netlist, the kit's slow views and the constraints alone, without the sign-off's helper.
if { [file exists /opt/signoff/sdc.tcl] } { error "the sign-off's helper is visible to this session" }
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
foreach lef $::env(HANDOFF_BLOCK_LEFS) { read_lef $lef }
foreach lib $::env(LIBS_SLOW) { read_liberty $lib }
foreach lib $::env(HANDOFF_BLOCK_LIBS) { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $design_top
read_sdc $sdc

# WHAT WAS READ
set inputs 0
set outputs 0
foreach port [get_ports *] {
  if { [get_property $port direction] eq "input" } { incr inputs } else { incr outputs }
}
set file [open $sdc]
set text [read $file]
close $file
set referenced [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $text]]
foreach reference $referenced {
  regexp {\{([^\}]+)\}} $reference -> pin
  if { [get_pins -quiet $pin] eq "" } { error "reference pin $pin is not in the netlist" }
}
puts [format "READ %s: %d clocks (%s), %d input and %d output delays on %d inputs and %d outputs, %d reference pins found, %d case settings" \
  [file tail $sdc] [llength [all_clocks]] [join [lmap clock [all_clocks] { get_name $clock }] " "] \
  [regexp -all -line {^set_input_delay} $text] [regexp -all -line {^set_output_delay} $text] $inputs $outputs \
  [llength $referenced] [regexp -all -line {^set_case_analysis} $text]]

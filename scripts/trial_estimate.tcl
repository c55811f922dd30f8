set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/groute/$design_top.odb
set out $::env(ESTIMATE_OUT)
source flow/common/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# NETLIST
write_verilog $out/$design_top.v

# PARASITICS FROM THE GLOBAL ROUTES
# The estimate takes the place of extraction, and its corners follow extraction's: the typical
# file as estimated, the slow and fast ones with 12% more and less capacitance through the unit.
estimate_parasitics -global_routing -spef_file $out/estimate.spef
set file [open $out/estimate_slow.spef]
set text [read $file]
close $file
if { ![regexp -line {^\*C_UNIT ([0-9.eE+-]+) (\w+)$} $text -> value unit] } { error "the estimated SPEF has no capacitance unit" }
foreach { corner scale } { typ 1.0 slow 1.12 fast 0.88 } {
  set file [open $out/${design_top}_$corner.spef w]
  puts -nonewline $file [regsub -line {^\*C_UNIT .*$} $text [format "*C_UNIT %g %s" [expr { $value * $scale }] $unit]]
  close $file
}
file delete $out/estimate_slow.spef $out/estimate_fast.spef
puts [format "estimate %s: %d nets, capacitance unit %g %s at typical" $design_top \
  [regexp -all -line {^\*D_NET } $text] $value $unit]

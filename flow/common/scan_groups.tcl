# GATED BANKS IN THE CHAINS
# A gated bank's clock is balanced to the free registers at the slow corner only, so a scan link
# from a free flop into a bank, or from one bank into another, has no logic to pay for the
# difference at the fast corner. Each bank is therefore a run of its own after the free flops.
# In a tree that takes the gates in, the banks are numbered in the stitching order of their
# gates, up one strip and down the next, so that each run starts near where the one before it
# ended. Where each gate has a branch of its own (scan_bank_order source), they follow in the
# order of the netlist, which keeps the banks of one RTL family together, since their branches
# are built alike and differ least at the fast corner.
if { ![info exists scan_bank_order] } { set scan_bank_order place }
set scan_groups [dict create]
set gate_strip [ord::microns_to_dbu 40]
set gate_right [[$block getDieArea] xMax]
set keyed_gates {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_*gcp_* [[$inst getMaster] getName]] } { continue }
  lassign [$inst getLocation] x y
  set column [expr { ($gate_right - $x) / $gate_strip }]
  lappend keyed_gates [list $column [expr { $column % 2 ? -$y : $y }] $inst]
}
if { $scan_bank_order eq "place" } { set keyed_gates [lsort -integer -index 0 [lsort -integer -index 1 $keyed_gates]] }
set group 0
set grouped 0
foreach item $keyed_gates {
  set inst [lindex $item 2]
  set flops {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL" } { lappend flops [[$iterm getInst] getName] }
  }
  if { [llength $flops] == 0 } { continue }
  incr group
  foreach name $flops { dict set scan_groups $name $group }
  incr grouped [llength $flops]
}
puts "scan chains: $grouped flops behind $group gates, each bank a run of its own after the free flops"

set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/prelim/$design_top.odb
set out $::env(FLOW_BUILD)/chains
source flow/common/setup.tcl
set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches through clock gates and buffers.
proc clock_port { iterm } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } { set driver $candidate }
    }
    if { $driver eq "" } { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if { $iterm eq "NULL" } { set iterm [$inst findITerm A] }
    if { $iterm eq "NULL" } { return "" }
  }
  return ""
}

set domains [dict create smp_clk {} fab_clk {}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] eq "NULL" } { continue }
  set port [clock_port [$inst findITerm CLK]]
  if { ![dict exists $domains $port] } { error "[$inst getName] is clocked from '$port', not from a clock port" }
  dict lappend domains $port $inst
}

# Each gate with a bank wider than one leaf gets a branch of its own from the spine. The banks in
# the order of the places of their gates took 52 hold cells into the timeline at global route,
# and in the netlist's order 10.
set scan_bank_order source
source flow/common/scan_groups.tcl

# SCAN CHAINS
# Chains 0 to 7 run through the partitions and are wired in the RTL. The top's sample-domain
# flops form chains 8 and 9, its fabric-domain flops chains 10 and 11.
set scan_chains 2
set sync_first_stage {*.meta*}
foreach { port first } { smp_clk 8 fab_clk 10 } {
  set scan_first_chain $first
  set scan_flops [dict get $domains $port]
  source flow/common/scan_stitch.tcl
}

write_db $out/$design_top.odb
write_def $out/$design_top.def

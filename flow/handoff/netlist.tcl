set design_top $::env(HANDOFF_TOP)
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_DB)

# NETLISTS
# Cells without a signal pin (fill) are left out of both, as sign-off reads them.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getName] in $physical } { continue }
  set signals 0
  foreach mterm [$master getMTerms] { incr signals [expr { [$mterm getSigType] ni { POWER GROUND } }] }
  if { !$signals } { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $out/$design_top.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/${design_top}_power.v
puts "netlist $design_top: left out [join [lsort $physical] {, }]"

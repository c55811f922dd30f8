set design_top $::env(FLOW_TOP)
set out $::env(FLOW_BUILD)/eco
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
foreach lef $::env(FLOW_BLOCK_LEFS) { read_lef $lef }
read_def $::env(ECO_PATCHED)
set block [ord::get_db_block]

# KEEP FLAGS
foreach line [split [read [open $::env(ECO_KEEP)]] \n] {
  if { $line eq "" } { continue }
  lassign $line kind name
  set object [expr { $kind eq "inst" ? [$block findInst $name] : [$block findNet $name] }]
  if { $object eq "NULL" } { error "kept $kind $name is missing from the patched design" }
  $object setDoNotTouch 1
}

write_db $out/$design_top.odb

set design_top $::env(HANDOFF_TOP)
set out $::env(HANDOFF_OUT)

# LAYOUT
# Sign-off extracts the layout as the routed DEF gives it, so the hand-off does the same.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
foreach lef $::env(HANDOFF_BLOCK_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)

# EXTRACTION
# The kit's rules hold one nominal model, so the slow corner takes 12% more capacitance and the
# fast corner 12% less through the SPEF's capacitance unit.
foreach { layer ohms } { Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2 } {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $out/${design_top}_typ.spef
set file [open $out/${design_top}_typ.spef]
set text [read $file]
close $file
foreach { corner unit } { slow 1.12 fast 0.88 } {
  set file [open $out/${design_top}_$corner.spef w]
  puts -nonewline $file [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $unit PF"]
  close $file
}

# Extraction with the kit's rules and via resistances. The slow corner then takes 12% more
# capacitance and the fast corner 12% less, through the SPEF's capacitance unit, because the
# rules hold one nominal model only.
proc extract_corners { folder name } {
  foreach { layer ohms } { Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2 } {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $folder/${name}_typ.spef
  set file [open $folder/${name}_typ.spef]
  set text [read $file]
  close $file
  foreach { corner unit } { slow 1.12 fast 0.88 } {
    set file [open $folder/${name}_$corner.spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $unit PF"]
    close $file
    read_spef -corner $corner $folder/${name}_$corner.spef
  }
}

set design_top $::env(HANDOFF_TOP)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set_thread_count $::env(HANDOFF_THREADS)

# ROUTED LEVEL
# One corner a session, as sign-off times it, with the port drivers of the constraints.
foreach lib $::env(LIBS_[string toupper $corner]) { read_liberty $lib }
foreach lib $::env(HANDOFF_BLOCK_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# PORT SLACKS
set file [open $out w]
# The budgets count from the register that the helper finds nearest the mean clock arrival, with
# its late arrival for launch and its early arrival for capture. Written-back constraints name
# that register themselves and bring no helper.
if { [info commands at_mean_arrival] ne "" } {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [lindex [at_mean_arrival $name] 3]
    puts $file [format "reference %s %s %.4f %.4f %.4f" $name [get_full_name $reference] \
      [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] [mean_clock_arrival $name]]
  }
}
foreach port [lsort -dictionary [lmap port [get_ports *] { get_name $port }]] {
  set object [get_ports $port]
  puts $file [format "port %s %s %s %s" $port [get_property $object direction] \
    [get_property $object slack_max] [get_property $object slack_min]]
}
close $file

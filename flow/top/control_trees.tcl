# The resets and the scan enable each reach hundreds to thousands of flops across the whole
# spine, and slew repair alone strings their buffers into chains of twenty and more. Each such net
# gets a buffer tree instead: its loads are halved along the wider side of their spread until
# there are enough groups for the levels below, at most eight, each group gets a buffer at its
# centre, and the same is done below that buffer until no buffer drives more than eight loads.
proc split_loads { loads count } {
  set groups [list $loads]
  while { [llength $groups] < $count } {
    set groups [lsort -command { apply { { a b } { expr { [llength $b] - [llength $a] } } } } $groups]
    set largest [lindex $groups 0]
    if { [llength $largest] < 2 } { break }
    set xs [lmap load $largest { lindex $load 1 }]
    set ys [lmap load $largest { lindex $load 2 }]
    set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set sorted [lsort -integer -index [expr { $wide ? 1 : 2 }] $largest]
    set half [expr { [llength $sorted] / 2 }]
    set groups [lreplace $groups 0 0 [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
  }
  return $groups
}

proc build_tree { loads net prefix } {
  if { [llength $loads] <= 8 } {
    foreach load $loads { [lindex $load 0] connect $net }
    return 0
  }
  # As few groups as keep every level below full, so that no buffer drives a load or two.
  set reach 8
  while { $reach * 8 < [llength $loads] } { set reach [expr { $reach * 8 }] }
  set block [ord::get_db_block]
  set added 0
  set index 0
  foreach group [split_loads $loads [expr { ([llength $loads] + $reach - 1) / $reach }]] {
    set x [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group] }]
    set master [expr { [llength $group] > 64 ? "sg13g2_buf_16" : "sg13g2_buf_8" }]
    set name ${prefix}_$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    $inst setLocation [expr { int($x) }] [expr { int($y) }]
    $inst setPlacementStatus PLACED
    incr added [expr { 1 + [build_tree $group $out $name] }]
    incr index
  }
  return $added
}

# A control net has at least 64 loads, nine in ten of them reset, scan enable or the partitions'
# own reset and scan enable pins.
proc build_control_trees { } {
  set block [ord::get_db_block]
  set trees 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" } { continue }
    set loads [lmap iterm [$net getITerms] { if { ![$iterm isInputSignal] } { continue }; set iterm }]
    if { [llength $loads] < 64 } { continue }
    set controls 0
    foreach iterm $loads {
      if { [[$iterm getMTerm] getName] in { RESET_B SCE rst_n scan_en } } { incr controls }
    }
    if { $controls < 0.9 * [llength $loads] } { continue }
    # Logic that derives another reset from this one stays at the root, so that the derived
    # reset does not start behind the levels of this tree.
    set placed {}
    foreach iterm $loads {
      if { [[$iterm getMTerm] getName] ni { RESET_B SCE rst_n scan_en } } { continue }
      lassign [$iterm getAvgXY] found x y
      $iterm disconnect
      lappend placed [list $iterm $x $y]
    }
    set prefix control_[string trim [string map { . _ [ _ ] _ / _ } [$net getName]] _]
    set added [build_tree $placed $net $prefix]
    puts "control tree: [$net getName], [llength $loads] loads, $added buffers"
    incr trees
  }
  if { $trees == 0 } { error "no reset or scan enable net found for a buffer tree" }
}

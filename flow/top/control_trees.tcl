# The resets and the scan enable each reach hundreds to thousands of flops across the whole
# spine, and slew repair alone strings their buffers into chains of twenty and more. Each such net
# gets a buffer tree instead, built from the leaves up: the loads are cut into as few groups of at
# most eight as the kit's fanout limit allows, by halving along the wider side of their spread, and
# each group gets a buffer at its centre. The buffers' inputs are then grouped the same way, until
# eight or fewer are left for the net itself. Leaf buffers drive flops close by, so they are small.
# The three lowest levels are built to meet slew and load as they stand and are kept from repair,
# which otherwise took them apart and rebuilt them with twice the buffers. The third level's nets
# span a quarter of the spine: left to repair, one was strung with fourteen buffers of the smallest
# sizes, 1.9 ns from the ring's read-side reset tree root to its second level, and the shift mode's
# bound from fab_rst_n failed at global route. Its buffers are therefore the strongest, and are
# kept from sizing as well. Only the net above them, from the reset logic, is left to repair.
proc load_weight { load } { return [expr { [llength $load] > 3 ? [lindex $load 3] : 1 }] }

proc split_loads { loads count } {
  if { $count <= 1 } { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $wide ? 1 : 2 }] $loads]
  set low_count [expr { $count / 2 }]
  set total [tcl::mathop::+ {*}[lmap load $sorted { load_weight $load }]]
  set aim [expr { double($total) * $low_count / $count }]
  set cut 0
  set weight 0
  foreach load $sorted {
    if { $weight + [load_weight $load] / 2.0 > $aim } { break }
    incr weight [load_weight $load]
    incr cut
  }
  return [concat [split_loads [lrange $sorted 0 [expr { $cut - 1 }]] $low_count] \
    [split_loads [lrange $sorted $cut end] [expr { $count - $low_count }]]]
}

# Groups of at most eight by weight, with as few groups as that allows.
proc fanout_groups { loads } {
  set total [tcl::mathop::+ {*}[lmap load $loads { load_weight $load }]]
  set count [expr { ($total + 7) / 8 }]
  while 1 {
    set groups [split_loads $loads $count]
    set heaviest [tcl::mathfunc::max {*}[lmap group $groups { tcl::mathop::+ 0 {*}[lmap load $group { load_weight $load }] }]]
    if { $heaviest <= 8 } { return $groups }
    incr count
  }
}

proc build_tree { loads net prefix } {
  set block [ord::get_db_block]
  set added 0
  set level 0
  while { [tcl::mathop::+ {*}[lmap load $loads { load_weight $load }]] > 8 } {
    set master [expr { $level == 0 ? "sg13g2_buf_2" : ($level == 1 ? "sg13g2_buf_4" : "sg13g2_buf_16") }]
    set inputs {}
    set index 0
    foreach group [fanout_groups $loads] {
      set x [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] }]
      set y [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group] }]
      set name ${prefix}_${level}_$index
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set out [odb::dbNet_create $block ${name}_out]
      [$inst findITerm X] connect $out
      foreach load $group { [lindex $load 0] connect $out }
      if { $level < 3 } { lappend ::tree_nets $out }
      if { $level == 2 } { lappend ::tree_cells $inst }
      $inst setLocation [expr { int($x) }] [expr { int($y) }]
      $inst setPlacementStatus PLACED
      lappend inputs [list [$inst findITerm A] [expr { int($x) }] [expr { int($y) }]]
      incr added
      incr index
    }
    set loads $inputs
    incr level
  }
  foreach load $loads { [lindex $load 0] connect $net }
  return $added
}

# A control net has at least 64 loads, nine in ten of them reset, scan enable or the partitions'
# own reset and scan enable pins.
set ::tree_nets {}
set ::tree_cells {}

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
      # A partition pin later gets an antenna diode beside it, which is a second load.
      lappend placed [list $iterm $x $y [expr { [[[$iterm getInst] getMaster] isBlock] ? 2 : 1 }]]
    }
    set prefix control_[string trim [string map { . _ [ _ ] _ / _ } [$net getName]] _]
    set added [build_tree $placed $net $prefix]
    puts "control tree: [$net getName], [llength $loads] loads, $added buffers"
    incr trees
  }
  if { $trees == 0 } { error "no reset or scan enable net found for a buffer tree" }
  foreach net $::tree_nets { $net setDoNotTouch 1 }
  foreach inst $::tree_cells { $inst setDoNotTouch 1 }
}

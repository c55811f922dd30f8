set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/place/$design_top.odb
set out $::env(FLOW_BUILD)/cts
source flow/common/setup.tcl
set block [ord::get_db_block]

# RULES OF THE MASK SET
source $::env(FLOW_BUILD)/rules/rules.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds clock nets too, so no leaf buffer drives more than 8 sinks.
# The skew bound keeps the tree builder from spending skew on data paths, which would leave
# the port registers apart from the mean arrival that the port budgets count from. Without a
# diameter, a cluster took in a FIFO register 170 um from its buffer, whose clock pin then
# broke the slew limit.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -max_skew 0.15

# SRAM CLOCK OFFSET
# The SRAM inputs need up to 1.1 ns of hold at the slow corner. Their clock pins are therefore
# taken off the tree and driven from the clock port through a branch of their own, a strong
# buffer at the port and one beside each SRAM, which clocks them 0.7 to 0.9 ns ahead of their
# read registers. Their read data gains as much setup, and their write paths, which have over
# 2 ns of slack, give it up. The port buffer drives the whole trunk, because a second buffer
# midway along it left the advance at 0.64 to 0.70 ns at global route.
proc clock_buffer { name master input x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  return $net
}

set srams {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set clock_pins {}
  set x 0
  set y 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } { continue }
    lappend clock_pins $iterm
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  if { [llength $clock_pins] == 0 } { error "SRAM [$inst getName] has no pin on the clock tree" }
  set x [expr { $x / [llength $clock_pins] }]
  set y [expr { $y / [llength $clock_pins] }]
  lappend srams [list $inst $clock_pins $x $y]
}

set port [[ord::get_db_block] findBTerm smp_clk]
set port_x [[$port getBBox] xMin]
set port_y [expr { [[$port getBBox] yMax] + [ord::microns_to_dbu 10] }]
set trunk [clock_buffer sram_clock_port sg13g2_buf_16 [$port getNet] $port_x $port_y]
foreach sram $srams {
  lassign $sram inst clock_pins x y
  set name sram_clock_[string map {. _} [$inst getName]]
  set net [clock_buffer $name sg13g2_buf_8 $trunk $x $y]
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $net
  }
}

# RESET TREE
# The reset from the top reaches every register's RESET_B within the 40% of the period that the
# partition keeps, and the FIFO registers lie farthest from the pin. Repair's buffering of it
# grew to eleven levels of small buffers (1.8 ns at the slow corner), so it is replaced by a
# tree like a clock tree: the loads in groups of eight by place, a buffer at the middle of each
# group, and so on upwards to one root at the middle of all, which the port buffer drives. The
# tree is kept from the repairs, which would otherwise buffer and regroup it as any signal net.
proc nearby_groups { items size } {
  set count [llength $items]
  if { $count <= $size } { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $wide ? 1 : 2 }] $items]
  set groups [expr { ($count + $size - 1) / $size }]
  set cut [expr { ($count * ($groups / 2) + $groups / 2) / $groups }]
  return [concat [nearby_groups [lrange $sorted 0 [expr { $cut - 1 }]] $size] [nearby_groups [lrange $sorted $cut end] $size]]
}

set port_net [[$block findBTerm rst_n] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if { [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } { set port_buffer [$iterm getInst] }
}
if { $port_buffer eq "" } { error "rst_n has no port buffer" }
set root_net [[$port_buffer findITerm X] getNet]
set loads {}
set old_buffers {}
set nets [list $root_net]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm X] getNet]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach load $loads { [lindex $load 0] disconnect }

# A group never takes in loads on two sides of an SRAM, whose wire would have to go round it.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros [$inst getBBox] }
}
proc macro_side { macros x y } {
  set side {}
  foreach box $macros {
    if { $x >= [$box xMin] && $x <= [$box xMax] } { lappend side [expr { $y < [$box yMin] ? "below" : "above" }] }
    if { $y >= [$box yMin] && $y <= [$box yMax] } { lappend side [expr { $x < [$box xMin] ? "left" : "right" }] }
  }
  return $side
}

set level 1
set items $loads
set reset_tree [list $root_net]
while { [llength $items] > 1 } {
  set master [lindex { - sg13g2_buf_4 sg13g2_buf_8 } $level]
  if { $master eq "" } { set master sg13g2_buf_16 }
  set size [expr { [llength $items] > 8 ? 8 : [llength $items] }]
  set sides [dict create]
  foreach item $items {
    dict lappend sides [macro_side $macros [lindex $item 1] [lindex $item 2]] $item
  }
  set groups {}
  dict for { side members } $sides { lappend groups {*}[nearby_groups $members $size] }
  if { [llength $groups] >= [llength $items] || [llength $items] <= 8 } { set groups [nearby_groups $items $size] }
  set parents {}
  set index 0
  foreach group $groups {
    set x [expr { [tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group] }]
    set name reset_tree_${level}_$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm X] connect $net
    foreach item $group {
      set load [lindex $item 0]
      if { [string match *dbInst* $load] } { set load [$load findITerm A] }
      $load connect $net
    }
    $inst setLocation [expr { int($x) }] [expr { int($y) }]
    $inst setPlacementStatus PLACED
    lappend parents [list $inst $x $y]
    lappend reset_tree $inst $net
    incr index
  }
  puts "reset tree level $level: [llength $parents] $master for [llength $items] loads"
  set items $parents
  incr level
}
[[lindex $items 0 0] findITerm A] connect $root_net
foreach object $reset_tree { $object setDoNotTouch 1 }
puts "reset tree: [llength $old_buffers] repair buffers replaced, [llength $loads] loads"

global_connect
detailed_placement

source flow/channel/clock_spread.tcl

# SRAM SIDES OF THE TREE
# Trunks held to Metal4 and Metal5 cannot cross an SRAM, but the tree builder's clusters take in
# loads on both sides of one: two leaves between the FIFO SRAMs hung from a buffer below the lower
# SRAM, and at global route their trunk went round it and they came about 0.2 ns late. Each load
# across an SRAM from its driver moves to the nearest net as many levels above the registers as
# its own, behind the same clock gate, whose driver is on the load's side and has a load to spare.
# Levels are counted from the registers and not from the root, because the tree is six buffers
# deep in some branches and seven in others. Matched by depth from the root, four leaf buffers
# between the FIFO SRAMs were hung from other leaves and came 0.18 ns late at global route.
set tree_nets {}
set nets [list [[$block findBTerm smp_clk] getNet]]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match *gcp* [[$inst getMaster] getName]] } { continue }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] } { lappend nets [$output getNet] }
    }
  }
}
proc levels_above_registers { net } {
  global levels_above
  set name [$net getName]
  if { ![info exists levels_above($name)] } {
    set levels 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![string match sg13g2_buf_* $master] && ![string match *gcp* $master] } { continue }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          set levels [expr { max($levels, 1 + [levels_above_registers [$output getNet]]) }]
        }
      }
    }
    set levels_above($name) $levels
  }
  return $levels_above($name)
}
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return ""
}
proc across_macro { macros x0 y0 x1 y1 } {
  foreach box $macros {
    set in_x [expr { min($x0, $x1) >= [$box xMin] && max($x0, $x1) <= [$box xMax] }]
    set in_y [expr { min($y0, $y1) >= [$box yMin] && max($y0, $y1) <= [$box yMax] }]
    if { $in_x && min($y0, $y1) < [$box yMin] && max($y0, $y1) > [$box yMax] } { return 1 }
    if { $in_y && min($x0, $x1) < [$box xMin] && max($x0, $x1) > [$box xMax] } { return 1 }
  }
  return 0
}
foreach name $tree_nets { levels_above_registers [$block findNet $name] }
set moved 0
foreach name $tree_nets {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if { $driver eq "" || [string match sram_clock* [[$driver getInst] getName]] } { continue }
  lassign [$driver getAvgXY] found x y
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock] } { continue }
    lassign [$iterm getAvgXY] found load_x load_y
    if { ![across_macro $macros $x $y $load_x $load_y] } { continue }
    set best ""
    set best_distance 0
    foreach other $tree_nets {
      if { $other eq $name } { continue }
      set other_net [$block findNet $other]
      if { [levels_above_registers $other_net] != [levels_above_registers $net] } { continue }
      set other_driver [net_driver $other_net]
      if { $other_driver eq "" || [llength [$other_net getITerms]] > 8 } { continue }
      if { [string match sram_clock* [[$other_driver getInst] getName]] } { continue }
      if { [clock_gate_above $other_net] ne [clock_gate_above $net] } { continue }
      lassign [$other_driver getAvgXY] found other_x other_y
      if { [across_macro $macros $other_x $other_y $load_x $load_y] } { continue }
      set distance [expr { abs($other_x - $load_x) + abs($other_y - $load_y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $other_net
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      puts "tree: no driver on the side of [[$iterm getInst] getName] at [levels_above_registers $net] levels above the registers"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
}
puts "tree: $moved loads moved to a driver on their side of the SRAMs"

# BRANCH BALANCE
# Estimates take each wire on the layers that it will be routed on, and without the signal range
# set they gave the registers a clock 0.15 ns later and half as spread as at global route, so the
# range is set as for global routing before the tree is measured and repaired.
# From the top down, each buffer below the first level of the tree then takes the size next to
# its own that brings the mean arrival of the registers behind it nearest to their aim, which
# is the mean of all registers.
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# LEAVES UNDER GATES
# The tree builder sizes a leaf by its load, so the small clusters behind a gate get buf_2 leaves,
# whose delay grows steeply with the input edge. In the clock-gating trial the envelope product
# launched from such a leaf and was captured from a buf_8 leaf behind the same gate, the launch
# 0.18 ns after the capture. Each leaf buffer behind a gate that clocks a register of the worst
# setup paths therefore takes the drive of the strongest leaf at the other ends of its paths,
# counting the free leaves only where there are any, and is never made weaker. On the free tree
# a weak leaf launched the FIFO's read register 0.02 to 0.04 ns after its captures at global
# route, so any launch leaf of those paths also takes the drive of its capture leaves.
set drive_rank { sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 }
set partners [dict create]
set captures_of [dict create]
set count 0
foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if { [get_ports -quiet [get_full_name $start]] ne "" || [get_ports -quiet [get_full_name $end]] ne "" } { continue }
  if { [get_property $end lib_pin_name] in { RESET_B SET_B } } { continue }
  set launch [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock"]
  set capture [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock"]
  if { [llength $launch] != 1 || [llength $capture] != 1 } { continue }
  set launch_leaf [clock_leaf $launch]
  set capture_leaf [clock_leaf $capture]
  if { $launch_leaf eq "" || $capture_leaf eq "" || $launch_leaf eq $capture_leaf } { continue }
  dict lappend partners [$launch_leaf getName] [$capture_leaf getName]
  dict lappend partners [$capture_leaf getName] [$launch_leaf getName]
  dict lappend captures_of [$launch_leaf getName] [[$capture_leaf getMaster] getName]
  if { [incr count] == 40 } { break }
}
set upsized 0
set leaves_behind_gates 0
dict for { name others } $partners {
  set leaf [$block findInst $name]
  set master [[$leaf getMaster] getName]
  if { ![string match sg13g2_buf_* $master] || [clock_gate_above [[$leaf findITerm X] getNet]] eq "" } { continue }
  incr leaves_behind_gates
  set free {}
  set all {}
  foreach other [lsort -unique $others] {
    set other_master [[[$block findInst $other] getMaster] getName]
    if { ![string match sg13g2_buf_* $other_master] } { continue }
    lappend all $other_master
    if { [clock_gate_above [[[$block findInst $other] findITerm X] getNet]] eq "" } { lappend free $other_master }
  }
  set pool [expr { [llength $free] > 0 ? $free : $all }]
  if { [llength $pool] == 0 } { continue }
  set target [lindex $drive_rank [tcl::mathfunc::max {*}[lmap other $pool { lsearch $drive_rank $other }]]]
  if { [lsearch $drive_rank $target] > [lsearch $drive_rank $master] } {
    $leaf swapMaster [[ord::get_db] findMaster $target]
    puts "gated leaf: $name $master to $target, as its partners' leaves"
    incr upsized
  }
}
puts "gated leaves: $upsized of $leaves_behind_gates leaves behind gates on the $count worst setup paths given their partners' drive"
set launch_upsized 0
dict for { name masters } $captures_of {
  set leaf [$block findInst $name]
  set master [[$leaf getMaster] getName]
  if { ![string match sg13g2_buf_* $master] } { continue }
  set target [lindex $drive_rank [tcl::mathfunc::max {*}[lmap other $masters { lsearch $drive_rank $other }]]]
  if { [lsearch $drive_rank $target] > [lsearch $drive_rank $master] } {
    $leaf swapMaster [[ord::get_db] findMaster $target]
    puts "launch leaf: $name $master to $target, as its capture leaves"
    incr launch_upsized
  }
}
puts "launch leaves: $launch_upsized of [dict size $captures_of] launch leaves on the worst setup paths given their capture leaves' drive"
detailed_placement
estimate_parasitics -placement

proc branch_registers { net } {
  global branch_registers
  set name [$net getName]
  if { ![info exists branch_registers($name)] } {
    set pins {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [string match sg13g2_buf_* [$master getName]] || [string match *gcp* [$master getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } { lappend pins {*}[branch_registers [$output getNet]] }
        }
      } elseif { ![$master isBlock] } {
        lappend pins [get_full_name [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
      }
    }
    set branch_registers($name) $pins
  }
  return $branch_registers($name)
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins { set sum [expr { $sum + [midway_arrival [get_pins $pin] slow] }] }
  return [expr { $sum / [llength $pins] }]
}

set clock_net [[$block findBTerm smp_clk] getNet]
set registers [branch_registers $clock_net]
set drivers {}
set nets [list $clock_net]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![string match sg13g2_buf_* $master] && ![string match *gcp* $master] } { continue }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] } { lappend nets [$output getNet] }
    }
    set count [llength [branch_registers [lindex $nets end]]]
    if { [string match sg13g2_buf_* $master] && $count > 0 && $count < 0.9 * [llength $registers] } {
      lappend drivers $inst
    }
  }
}

# Each buffer tries the sizes next to its own, top down, and keeps the one that brings its
# registers' mean arrival nearest to their mean aim. None is made a buf_2, whose delay grows
# steeply with its input edge: a leaf slowed so came out 0.14 ns late at global route.
proc balance_branches { drivers aims } {
  set sizes { sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 }
  set resized 0
  foreach inst $drivers {
    set pins [branch_registers [[$inst findITerm X] getNet]]
    set aim [expr { [tcl::mathop::+ {*}[lmap pin $pins { dict get $aims $pin }]] / [llength $pins] }]
    set current [[$inst getMaster] getName]
    set best $current
    set best_error [expr { abs([mean_arrival $pins] - $aim) }]
    set index [lsearch $sizes $current]
    foreach size [list [lindex $sizes [expr { $index - 1 }]] [lindex $sizes [expr { $index + 1 }]]] {
      if { $index < 0 || $size in { "" sg13g2_buf_2 } } { continue }
      $inst swapMaster [[ord::get_db] findMaster $size]
      set error [expr { abs([mean_arrival $pins] - $aim) }]
      if { $error < $best_error - 0.002 } {
        set best $size
        set best_error $error
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if { $best ne $current } { incr resized }
  }
  return $resized
}

set mean [mean_arrival $registers]
set aims [dict create]
foreach pin $registers { dict set aims $pin $mean }
set before [figures [lmap pin $registers { midway_arrival [get_pins $pin] slow }]]
set resized [balance_branches $drivers $aims]
puts "branch balance: $resized of [llength $drivers] buffers resized"
puts "branch balance: registers midway before $before"
puts "branch balance: registers midway after [figures [lmap pin $registers { midway_arrival [get_pins $pin] slow }]]"

# In a second pass the launch registers of the forty worst setup paths aim 25 ps before the
# mean and their capture registers 25 ps after it, about half the step of one leaf buffer size,
# so that no launch among the worst comes after its capture. Forty are taken because the worst
# twenty at global route are not yet known before the repairs.
set launches {}
set captures {}
set count 0
foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if { [get_ports -quiet [get_full_name $start]] ne "" || [get_ports -quiet [get_full_name $end]] ne "" } { continue }
  if { [get_property $end lib_pin_name] in { RESET_B SET_B } } { continue }
  set launch [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock"]
  set capture [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock"]
  if { [llength $launch] != 1 || [llength $capture] != 1 } { continue }
  set launch [get_full_name $launch]
  set capture [get_full_name $capture]
  if { [dict exists $aims $launch] && [dict exists $aims $capture] && $launch ne $capture } {
    lappend launches $launch
    lappend captures $capture
  }
  if { [incr count] == 40 } { break }
}
foreach pin $launches {
  if { $pin ni $captures } { dict set aims $pin [expr { $mean - 0.025 }] }
}
foreach pin $captures {
  if { $pin ni $launches } { dict set aims $pin [expr { $mean + 0.025 }] }
}
set resized [balance_branches $drivers $aims]
puts "branch balance: $resized buffers resized for [llength [lsort -unique $launches]] launch and [llength [lsort -unique $captures]] capture registers"

# SRAM ADVANCE
# The SRAM branch has a fixed depth, while the register tree's depth follows the placement: with
# release 1.0's pins the tree builder made nine levels where it had made seven, and the SRAMs came
# 0.97 to 1.0 ns ahead of their read registers at global route, over the aim of 0.7 to 0.9 ns.
# Each SRAM whose advance here is over 0.75 ns therefore gets buffers in front of its own clock
# buffer, one at a time, each of the size that brings the advance nearest 0.72 ns, since the
# routed layout has added 0.06 to 0.11 ns to the advance measured here: one SRAM left at 0.797 ns
# came out at 0.909 ns routed.
proc sram_read_mean { sram } {
  set outputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == output"]
  set times {}
  foreach path [find_timing_paths -through $outputs -path_delay max -scene slow \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_cells -of_objects [get_property $path endpoint]]
    set clock_pin [get_pins -quiet -of_objects $end -filter "is_register_clock"]
    if { [llength $clock_pin] != 1 } { continue }
    set time [midway_arrival $clock_pin slow]
    if { $time ne "" } { lappend times $time }
  }
  if { [llength $times] == 0 } { error "SRAM advance: no read register behind [$sram getName]" }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}
proc sram_advance { sram clock_pin read_mean } {
  estimate_parasitics -placement
  set time [midway_arrival [get_pins [$sram getName]/[[$clock_pin getMTerm] getName]] slow]
  if { $time eq "" } { error "SRAM advance: no smp_clk arrival at [$sram getName]" }
  return [expr { $read_mean - $time }]
}
set advance_aim 0.72
set added 0
foreach sram $srams {
  lassign $sram inst clock_pins x y
  set clock_pin [lindex $clock_pins 0]
  set sram_buffer ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if { [$iterm isOutputSignal] } { set sram_buffer [$iterm getInst] }
  }
  if { $sram_buffer eq "" } { error "SRAM advance: no clock buffer drives [$inst getName]" }
  set read_mean [sram_read_mean $inst]
  set advance [sram_advance $inst $clock_pin $read_mean]
  set before $advance
  set stage 0
  while { $advance > $advance_aim + 0.03 && $stage < 3 } {
    incr stage
    set input [$sram_buffer findITerm A]
    set upstream [$input getNet]
    set name [$sram_buffer getName]_delay$stage
    $input disconnect
    set net [clock_buffer $name sg13g2_buf_1 $upstream $x $y]
    $input connect $net
    set delay_buffer [$block findInst $name]
    set best ""
    foreach size { sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 } {
      $delay_buffer swapMaster [[ord::get_db] findMaster $size]
      set trial [sram_advance $inst $clock_pin $read_mean]
      if { $best eq "" || abs($trial - $advance_aim) < abs([lindex $best 1] - $advance_aim) } {
        set best [list $size $trial]
      }
    }
    $delay_buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    set advance [lindex $best 1]
    set sram_buffer $delay_buffer
    incr added
  }
  puts [format "SRAM advance: %s read registers %.3f, advance %.3f before, %.3f after %d buffers" \
    [$inst getName] $read_mean $before $advance $stage]
}
puts "SRAM advance: $added buffers added"
detailed_placement

# TIMING REPAIR
# Port budgets count from the mean clock arrival at the registers, which exists only once the
# tree is built, so the constraints are read again first.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_design

# The flat check's worst path lies inside a partition copy, 0.11 to 0.13 ns below the partition's
# own figure, so the partition is repaired towards +0.43 ns at global route and not to zero.
repair_timing -setup -setup_margin 0.45
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
source flow/common/clock_report.tcl
clock_report $out/clock.rpt
set srams [get_cells -filter "ref_name =~ RM_IHPSG13*"]
foreach corner { slow fast } {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold_$corner.rpt
  report_checks -corner $corner -path_delay min -through [get_pins -of_objects $srams -filter "direction == input"] \
    -group_path_count 5 -format full_clock_expanded > $out/sram_hold_$corner.rpt
}
set report [open $out/timing.rpt w]
foreach corner { slow fast } {
  puts $report [format "%s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/drv.rpt
clock_spread $out/clock_spread.rpt

write_db $out/$design_top.odb
write_def $out/$design_top.def

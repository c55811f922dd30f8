set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/place/$design_top.odb
set out $::env(FLOW_BUILD)/cts
source flow/common/setup.tcl
set block [ord::get_db_block]

# RULES OF THE MASK SET
source $::env(FLOW_BUILD)/rules/rules.tcl
source flow/top/band.tcl

proc um { value } { return [ord::microns_to_dbu $value] }
proc pin_xy { iterm } { lassign [$iterm getAvgXY] found x y; return [list $x $y] }

# PARTITION LAUNCH FIGURE
# The partition's flow writes beside its slow view the mean insertion delay of the registers that
# launch into the top, midway between early and late, with an ideal clock at its pin. The top's
# sample registers are aimed at it, so a run without it stops here.
if { ![info exists ::env(FLOW_BLOCK_LAUNCH_SLOW)] } { error "FLOW_BLOCK_LAUNCH_SLOW names no launch figure of the partition" }
set launch_file $::env(FLOW_BLOCK_LAUNCH_SLOW)
if { ![file readable $launch_file] } { error "the partition's launch figure $launch_file is missing" }
set file [open $launch_file]
set launch_line [string trim [read $file]]
close $file
if { ![regexp {^launch_mean_ns ([0-9.]+) registers ([0-9]+) min ([0-9.]+) max ([0-9.]+)} $launch_line -> launch_mean launch_count] \
     || $launch_count == 0 } {
  error "$launch_file holds no launch figure: $launch_line"
}
puts "partition launch figure: $launch_line"

# TRUNK CELLS
# The trunks are placed by hand. Each cell drives a net of its own name with _out appended, and
# all of them are kept from the tree builder and the repairs.
set trunk_cells {}
proc clock_buffer { name master input x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $net
}
proc move_sinks { iterms net } {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# BLOCKS BY QUERY
set partitions {}
set rings {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "dds_channel" } { lappend partitions $inst }
  if { [string match RM_IHPSG13_2P_* $master] } { lappend rings $inst }
}
if { [llength $partitions] != 4 || [llength $rings] != 3 } { error "expected four partitions and three ring SRAMs" }
set core [$block getCoreArea]

# Each partition's clock pin sits next to its inner corner, so the four pins stand symmetric
# about the middle of the spine, which is the centre of the H.
set partition_pins [lmap inst $partitions { $inst findITerm smp_clk }]
set centre_x 0
set centre_y 0
foreach iterm $partition_pins {
  lassign [pin_xy $iterm] x y
  incr centre_x $x
  incr centre_y $y
}
set centre_x [expr { $centre_x / 4 }]
set centre_y [expr { $centre_y / 4 }]

# SRAM clock pins, with the place of a buffer beside each, in front of the pin edge.
proc sram_clock_pins { rings pin } {
  set found {}
  foreach sram $rings {
    set iterm [$sram findITerm $pin]
    lassign [pin_xy $iterm] x y
    set box [$sram getBBox]
    if { [$sram getOrient] eq "MX" } {
      set y [expr { [$box yMax] + [um 10] }]
    } else {
      set y [expr { [$box yMin] - [um 10] }]
    }
    lappend found [list $sram $iterm $x $y]
  }
  return $found
}
proc sram_branch { prefix input pins } {
  foreach item $pins {
    lassign $item sram iterm x y
    set name ${prefix}_[lindex [split [$sram getName] .] 1]
    set net [clock_buffer $name sg13g2_buf_8 $input $x $y]
    move_sinks [list $iterm] $net
    set region [[ord::get_db_block] findRegion ring_band]
    set band_box [lindex [$region getBoundaries] 0]
    if { $y > [$band_box yMin] && $y < [$band_box yMax] && $x < [$band_box xMax] } {
      $region addInst [[ord::get_db_block] findInst $name]
    }
  }
}

# SAMPLE CLOCK: CLIMB
# From the pin in the south mouth up the channel to the centre of the spine, with one repeater
# halfway, on Metal4 like the pin.
set smp_port [$block findBTerm smp_clk]
set smp_net [$smp_port getNet]
set smp_sinks [lmap iterm [$smp_net getITerms] { set iterm }]
set port_x [[$smp_port getBBox] xMin]
set root_y [expr { [$core yMin] + [um 4] }]
set net [clock_buffer smp_clk_root sg13g2_buf_16 $smp_net $port_x $root_y]
set net [clock_buffer smp_clk_climb sg13g2_buf_16 $net $port_x [expr { ($root_y + $centre_y) / 2 }]]
set smp_spine $net

# SAMPLE CLOCK: H
# One buffer at the centre drives the H, whose bar crosses the spine and whose four equal legs end
# in a buffer beside each partition's clock pin, just outside its halo.
set h_net [clock_buffer smp_clk_h sg13g2_buf_16 $smp_spine $centre_x $centre_y]
foreach inst $partitions iterm $partition_pins {
  lassign [pin_xy $iterm] x y
  set toward [expr { $y > $centre_y ? -1 : 1 }]
  set index [string index [$inst getName] end]
  set net [clock_buffer smp_clk_leg$index sg13g2_buf_8 $h_net $x [expr { $y + $toward * [um 8] }]]
  move_sinks [list $iterm] $net
}

# SAMPLE CLOCK: RING SRAMS
# The read ports are clocked from the centre through a branch of their own, ahead of the
# registers. The early clock pays the SRAM inputs' hold, which is up to 1.1 ns at the slow corner,
# out of the read address paths' spare setup, and gives the read data as much.
set net [clock_buffer smp_clk_sram sg13g2_buf_16 $smp_spine $centre_x $centre_y]
sram_branch smp_clk_sram $net [sram_clock_pins $rings B_CLK]

# SAMPLE CLOCK: TOP REGISTERS
# The top's own registers hang from the centre on a tree of their own, which is later delayed to
# the partitions' insertion delay.
set smp_top [clock_buffer smp_clk_top sg13g2_buf_16 $smp_spine $centre_x $centre_y]
set smp_registers [lmap iterm $smp_sinks {
  if { [$iterm getNet] ne $smp_net } { continue }
  set iterm
}]
move_sinks $smp_registers $smp_top

# FABRIC CLOCK: CLIMB
# From the pin in the north mouth down the channel to the top of the spine, beside the AHB slave.
# The climb is 770 um, which one strong buffer drives without a repeater, to keep the fabric
# latency short.
set fab_port [$block findBTerm fab_clk]
set fab_net [$fab_port getNet]
set fab_sinks [lmap iterm [$fab_net getITerms] { set iterm }]
set port_x [[$fab_port getBBox] xMin]
set root_y [expr { [$core yMax] - [um 8] }]
set spine_high [tcl::mathfunc::min {*}[lmap inst $partitions { expr { [[$inst getBBox] yMin] > $centre_y ? [[$inst getBBox] yMin] : [$core yMax] } }]]
set tap_y [expr { $spine_high - [um 16] }]
set fab_spine [clock_buffer fab_clk_root sg13g2_buf_16 $fab_net $port_x $root_y]

# FABRIC CLOCK: RING SRAMS
set net [clock_buffer fab_clk_sram sg13g2_buf_16 $fab_spine $port_x $tap_y]
sram_branch fab_clk_sram $net [sram_clock_pins $rings A_CLK]

# FABRIC CLOCK: REGISTERS
# The tree builder spreads the rest along the spine, to the AHB slave, the ring write side and
# both electrode-bus stages.
set fab_top [clock_buffer fab_clk_top sg13g2_buf_16 $fab_spine $port_x $tap_y]
set fab_registers [lmap iterm $fab_sinks {
  if { [$iterm getNet] ne $fab_net } { continue }
  set iterm
}]
move_sinks $fab_registers $fab_top

# GATED BRANCHES
# A gate whose bank is larger than one leaf buffer takes (the electrode-bus stages' data gates
# and any gate that the RTL places on a wide bank) gets a tree of its own, which puts its
# registers about 0.6 ns behind the gate. Such gates therefore take the clock straight from the
# spine through a branch of their own, with a buffer beside each gate, rather than from a leaf of
# the tree. A gate of a few registers drives them itself and stays a sink of its clock's tree.
proc gate_sinks { gate } {
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } { incr count }
  }
  return $count
}
set gates {}
set small_gates 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_*gcp_* [[$inst getMaster] getName]] } { continue }
  if { [gate_sinks $inst] > 8 } { lappend gates $inst } else { incr small_gates }
}
# The kit's fanout limit of eight binds the gate branches' root buffers too, so each takes at most
# eight gates: the twenty sample gates of base layer 4 took 19 sinks on one.
set gated_nets {}
set branch_gates [dict create smp_clk 0 fab_clk 0]
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set clock [expr { [$clock_pin getNet] eq $smp_top ? "smp_clk" : [$clock_pin getNet] eq $fab_top ? "fab_clk" : "" }]
  if { $clock eq "" } { error "clock gate [$gate getName] hangs from neither the sample nor the fabric registers' tree" }
  set group [expr { [dict get $branch_gates $clock] / 8 }]
  dict incr branch_gates $clock
  if { ![info exists gate_branch($clock,$group)] && $clock eq "smp_clk" } {
    set gate_branch($clock,$group) [clock_buffer smp_clk_gates$group sg13g2_buf_16 $smp_spine $centre_x $centre_y]
  } elseif { ![info exists gate_branch($clock,$group)] } {
    set gate_branch($clock,$group) [clock_buffer fab_clk_gates$group sg13g2_buf_16 $fab_spine $port_x $tap_y]
  }
  lassign [pin_xy $clock_pin] x y
  set name ${clock}_gate_[lindex [split [$gate getName] .] 0]
  if { [$block findInst $name] ne "NULL" } { set name ${clock}_gate_[string map { \\ "" . _ $ _ [ _ ] _ } [$gate getName]] }
  move_sinks [list $clock_pin] [clock_buffer $name sg13g2_buf_8 $gate_branch($clock,$group) $x $y]
  lappend gated_nets [[$gate findITerm GCLK] getNet]
}
puts "gated branches: [llength $gates] gates with branches of their own, $small_gates gates left to the trees"

# A gate left to the trees drives a buffer at the middle of its flops, which drives them: a gate
# that drove its seven or eight flops itself gave them a 0.30 ns edge at the typical corner,
# against the sign-off's 0.15 ns. The tree builder leaves so small a clock without a tree.
set gate_buffers 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_*gcp_* [[$inst getMaster] getName]] || $inst in $gates } { continue }
  set output [[$inst findITerm GCLK] getNet]
  set sinks [lmap iterm [$output getITerms] { if { ![$iterm isInputSignal] } { continue }; set iterm }]
  if { [llength $sinks] == 0 } { continue }
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [pin_xy $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set name gate_leaf_[incr gate_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $output
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr { $x / [llength $sinks] }] [expr { $y / [llength $sinks] }]
  $buffer setPlacementStatus PLACED
  move_sinks $sinks $net
}
puts "gate leaves: $gate_buffers gates left to the trees drive one buffer each"

# CLOCK TREES
# The kit's fanout limit of 8 binds clock nets too, so no leaf buffer drives more than 8 sinks.
# The hand-placed trunk is kept as it stands.
foreach inst $trunk_cells { set_dont_touch [$inst getName] }
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net [concat $smp_top $fab_top $gated_nets] { $net getName }] \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 \
  -max_skew 0.15

# MOUTH LEAVES
# The sample outputs and the control trees take most vertical Metal4 tracks of the south mouth,
# and a tree net that ran 650 um down the mouth to its leaves strayed onto Metal3 in every round of
# the trunk repair. Each leaf of a tree net that reaches 100 um or more into the mouth is therefore
# placed beside that net's driver, as a buf_16, so that the long wire is the leaf's own, which may
# run on any layer.
source flow/top/mouth.tcl
lassign [mouth_box] mouth_x0 mouth_y0 mouth_x1 mouth_y1
set moved_leaves 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } { continue }
  set driver ""
  set leaves {}
  set ys {}
  set in_mouth 0
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] x y
    if { $x >= $mouth_x0 && $x <= $mouth_x1 && $y <= $mouth_y1 } { incr in_mouth }
    lappend ys $y
    if { [$iterm isOutputSignal] } { set driver [$iterm getInst]; continue }
    set inst [$iterm getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED" && $inst ni $trunk_cells } {
      set leaf 1
      foreach load [[[$inst findITerm X] getNet] getITerms] {
        if { [$load isInputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]] } { set leaf 0 }
      }
      if { $leaf } { lappend leaves $inst }
    }
  }
  if { $driver eq "" || $in_mouth == 0 || [llength $leaves] == 0 } { continue }
  if { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] < [ord::microns_to_dbu 100] } { continue }
  lassign [$driver getLocation] driver_x driver_y
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) < [ord::microns_to_dbu 30] } { continue }
    $leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    $leaf setLocation $driver_x $driver_y
    incr moved_leaves
    puts "mouth leaf: [$leaf getName] beside [$driver getName], from [ord::dbu_to_microns $y] um"
  }
}
detailed_placement
puts "mouth leaves: $moved_leaves leaves placed beside their drivers"

# MEASURES
# Clock arrival, midway between early and late, at the slow corner. The aim for the top's sample
# registers is the partitions' launch registers: the clock pin's arrival plus the launch figure,
# plus what the real edge at the pin adds to the figure's ideal one, read from the slow view's
# insertion delay at the two slews.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
proc arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if { ![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } { error "no clock arrival at [get_full_name $pin]: $text" }
  return [expr { ($early + $late) / 2 }]
}
proc view_insertion { lib_file slew } {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first {pin("smp_clk")} $text]
  if { $start < 0 || ![regexp -start $start {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values] } {
    error "$lib_file gives no insertion delay for smp_clk"
  }
  set start [string first "lu_table_template($template)" $text]
  regexp -start $start {index_1\("([^"]+)"\)} $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for { set i 1 } { $i < [llength $index] - 1 && [lindex $index $i] < $slew } { incr i } {}
  set x0 [lindex $index [expr { $i - 1 }]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr { $i - 1 }]]
  set y1 [lindex $values $i]
  return [expr { $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0) }]
}
set view_slow [lindex $::env(FLOW_BLOCK_LIBS_SLOW) 0]
proc partition_launch { } {
  set times {}
  foreach pin [get_pins u_chan*/smp_clk] {
    set edge [expr { [view_insertion $::view_slow [get_property $pin slew_max_rise]] - [view_insertion $::view_slow 0] }]
    lappend times [expr { [arrival $pin slow] + $::launch_mean + $edge }]
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}
proc top_registers { clock } {
  return [mean_clock_arrival $clock slow]
}
proc tree_registers { net } {
  set pins {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } { continue }
        set inst [$iterm getInst]
        set output [lindex [lmap other [$inst getITerms] { if { ![$other isOutputSignal] } { continue }; set other }] 0]
        set master [[$inst getMaster] getName]
        if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_*gcp_* $master] } {
          lappend next [$output getNet]
        } elseif { ![[$inst getMaster] isBlock] } {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set nets $next
  }
  return $pins
}
proc branch_registers { net_name } {
  set times [lmap pin [tree_registers [[ord::get_db_block] findNet $net_name]] { arrival $pin slow }]
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}
proc sram_pins { pin } {
  set times [lmap sta_pin [get_pins u_ring.u_sram*.u_macro/$pin] { arrival $sta_pin slow }]
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

# BRANCHES ON GLOBAL ROUTES
# Branches are measured on global routes, with the slow corner's capacitance 12% over the
# estimate as extraction gives it, which is the basis of the partition's launch figure. Placement
# estimates put the climb, the H and the long gate branches 60 to 110 ps late against their
# routes on Metal4 and Metal5. The routes are updated after every change to a branch.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
source flow/common/trunks.tcl
hold_trunk_layers
global_route -allow_congestion
global_route -start_incremental
proc route_estimate { } {
  estimate_parasitics -global_routing -spef_file $::out/balance.spef
  set file [open $::out/balance_slow.spef]
  set text [read $file]
  close $file
  if { ![regexp -line {^\*C_UNIT ([0-9.eE+-]+) (\w+)$} $text -> value unit] } { error "the estimated SPEF has no capacitance unit" }
  set file [open $::out/balance_slow.spef w]
  puts -nonewline $file [regsub -line {^\*C_UNIT .*$} $text [format "*C_UNIT %g %s" [expr { $value * 1.12 }] $unit]]
  close $file
  read_spef -corner slow $::out/balance_slow.spef
}
proc settle { } {
  global_route -end_incremental
  route_estimate
  global_route -start_incremental
}

# BALANCE
# Buffers go in front of a branch's head until it comes within half a buffer of its aim, each
# legalized before it is measured: with the legalization left to the end of the pass, a branch
# balanced within 4 ps read 63 ps off afterwards. The two
# chain buffers next to the head then each take the size from buf_1 to buf_16 that brings the
# branch nearest the aim, which makes the last step 40 ps or less instead of a buf_4's 120.
set delay_cells 0
set chain_changes 0
set chains [dict create]
proc resize { inst master } {
  unset_dont_touch [$inst getName]
  $inst swapMaster [[ord::get_db] findMaster $master]
  set_dont_touch [$inst getName]
}
proc shorten { head measure aim { threshold 0.05 } } {
  set block [ord::get_db_block]
  set now [{*}$measure]
  while { $now - $aim > $threshold && [dict exists $::chains [$head getName]] && [llength [dict get $::chains [$head getName]]] > 0 } {
    set chain [dict get $::chains [$head getName]]
    set inst [lindex $chain end]
    set output [[$inst findITerm X] getNet]
    set upstream [[$inst findITerm A] getNet]
    set input [$head findITerm A]
    unset_dont_touch [$head getName]
    unset_dont_touch [$inst getName]
    $input disconnect
    $input connect $upstream
    set_dont_touch [$head getName]
    set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict set ::chains [$head getName] [lrange $chain 0 end-1]
    incr ::chain_changes
    settle
    set next [{*}$measure]
    if { $aim - $next > $now - $aim } { puts "shorten: [$head getName] now [format %.3f $next] against [format %.3f $aim]" }
    set now $next
  }
  return $now
}
proc lengthen { head measure aim { threshold "" } } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set now [shorten $head $measure $aim]
  set step 0.1
  set added 0
  while { $aim - $now > ($threshold eq "" ? $step / 2 : $threshold) } {
    if { $added == 40 } { error "[$head getName] is still [expr { $aim - $now }] ns short after 40 buffers" }
    set name [$head getName]_delay[incr ::delay_cells]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    set input [$head findITerm A]
    [$inst findITerm A] connect [$input getNet]
    unset_dont_touch [$head getName]
    $input disconnect
    $input connect $net
    set_dont_touch [$head getName]
    [$inst findITerm X] connect $net
    lassign [$head getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $inst
    dict lappend ::chains [$head getName] $inst
    set_dont_touch $name
    incr ::chain_changes
    detailed_placement
    settle
    set next [{*}$measure]
    set step [expr { max($next - $now, 0.02) }]
    set now $next
    incr added
  }
  return $now
}
proc trim { head measure aim { largest_step "" } } {
  set now [{*}$measure]
  set start $now
  if { abs($aim - $now) <= 0.01 } { return $now }
  set cells [expr { [dict exists $::chains [$head getName]] ? [lrange [lreverse [dict get $::chains [$head getName]]] 0 1] : {} }]
  lappend cells $head
  foreach inst $cells {
    if { abs($aim - $now) <= 0.01 } { break }
    set current [[$inst getMaster] getName]
    set best $current
    set best_error [expr { abs($aim - $now) }]
    foreach master { sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 } {
      if { $master eq $current || ($inst eq $head && $master in { sg13g2_buf_1 sg13g2_buf_2 }) } { continue }
      resize $inst $master
      settle
      set trial [{*}$measure]
      puts [format "trim: %s %s as %s %.3f ns against %.3f ns" [$head getName] [$inst getName] [string map { sg13g2_ "" } $master] $trial $aim]
      if { $largest_step ne "" && abs($trial - $start) > $largest_step } { continue }
      if { abs($aim - $trial) < $best_error } {
        set best $master
        set best_error [expr { abs($aim - $trial) }]
      }
    }
    resize $inst $best
    if { $best ne $current } { incr ::chain_changes }
    settle
    set now [{*}$measure]
  }
  return $now
}
proc balance { head measure aim } {
  lengthen $head $measure $aim
  set now [trim $head $measure $aim]

  # Where the sizes leave a branch more than 20 ps off, one buffer more or less and a new trim.
  foreach attempt { 1 2 } {
    if { $aim - $now > 0.02 } {
      lengthen $head $measure $aim 0.02
    } elseif { $now - $aim > 0.02 } {
      shorten $head $measure $aim 0.02
    } else {
      break
    }
    set now [trim $head $measure $aim]
  }
  set chain [expr { [dict exists $::chains [$head getName]] ? [dict get $::chains [$head getName]] : {} }]
  puts [format "balance: %d buffers before %s (%s), %.3f ns against an aim of %.3f ns" [llength $chain] [$head getName] \
    [join [lmap inst $chain { string map { sg13g2_ "" } [[$inst getMaster] getName] }] " "] $now $aim]
}

settle
set smp_top_cell [$block findInst smp_clk_top]
set smp_sram_cell [$block findInst smp_clk_sram]
set sram_offset 0.5

# A gated sample branch leaves the spine ahead of the tree, so it is brought to the partitions'
# launch figure first, and the top's registers are then measured with it in place.
set smp_gate_heads {}
foreach gate $gates {
  set net [[$gate findITerm CLK] getNet]
  set driver [[lindex [lmap iterm [$net getITerms] { if { ![$iterm isOutputSignal] } { continue }; set iterm }] 0] getInst]
  if { [string match smp_clk_* [$driver getName]] } { lappend smp_gate_heads [list $driver [$net getName]] }
}
proc balance_smp_gates { } {
  foreach head $::smp_gate_heads {
    lassign $head driver net
    balance $driver [list branch_registers $net] [partition_launch]
  }
}
balance_smp_gates
balance $smp_top_cell { branch_registers smp_clk_top_out } [partition_launch]
balance $smp_sram_cell { sram_pins B_CLK } [expr { [branch_registers smp_clk_top_out] - $sram_offset }]

# Each chain's first buffer takes a buf_16 input off the climb net that the partitions and both
# branches hang from, which speeds them by 15 to 30 ps. The aim and both branches are therefore
# measured again with both chains in place, and the chains trimmed to them.
foreach round { 1 2 } {
  balance_smp_gates
  balance $smp_top_cell { branch_registers smp_clk_top_out } [partition_launch]
  balance $smp_sram_cell { sram_pins B_CLK } [expr { [branch_registers smp_clk_top_out] - $sram_offset }]
}

# The write ports lead by more than the read ports: their data and address hold is 0.36 ns at the
# fast corner, where the offset shrinks to about half, and the write paths have 9 ns of setup to
# spare. A gated branch that comes out early is then delayed to the free fabric registers. The
# free ones are never delayed for the gated ones, because every fabric input budget, and with it
# the reset paths from fab_rst_n, counts from their mean arrival.
set write_offset 0.7
balance [$block findInst fab_clk_top] { top_registers fab_clk } [expr { [sram_pins A_CLK] + $write_offset }]
set branches [list fab_clk_top_out {*}[lmap gate $gates { [[$gate findITerm CLK] getNet] getName }]]
set aim [branch_registers fab_clk_top_out]
foreach net [lrange $branches 1 end] {
  set driver [[lindex [lmap iterm [[$block findNet $net] getITerms] { if { ![$iterm isOutputSignal] } { continue }; set iterm }] 0] getInst]
  if { [string match fab_clk_* [$driver getName]] } { balance $driver [list branch_registers $net] $aim }
}
global_route -end_incremental

# The trunk cells are legalized once and then stay where they are, and their nets are kept from
# the repairs, apart from the two roots of the trees.
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  set net [[$inst findITerm X] getNet]
  if { [$net getName] ni { smp_clk_top_out fab_clk_top_out } } { set_dont_touch [$net getName] }
}
set_dont_touch [list [$smp_net getName] [$fab_net getName]]

# TIMING REPAIR
# Port budgets count from the mean clock arrival at the registers, which exists only once the
# tree is built, so the constraints are read again first.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.3

# What the SRAM clock offset leaves of the SRAM input hold, before hold repair.
set sram_inputs [get_pins -of_objects [get_cells u_ring.u_sram*.u_macro] -filter "direction == input"]
foreach corner { slow fast } {
  report_checks -corner $corner -path_delay min -through $sram_inputs -group_path_count 5 \
    -format full_clock_expanded > $out/sram_hold_$corner.rpt
}

# Hold buffers at the west SRAMs join the band. Slew is repaired once more after they moved, and
# setup after that, because the new slew buffers lie on the long reset nets.
repair_timing -hold -hold_margin 0.1
adopt_band_cells
detailed_placement
repair_design
repair_timing -setup -setup_margin 0.3
adopt_band_cells
detailed_placement

# BALANCE AFTER THE REPAIRS
# The repairs move the branches after they were balanced: in the clock-gating trial the top's
# sample registers came out 99 ps after their aim, against 30 ps asked. With every branch and chain
# in, each sample branch, free and gated, is measured again on global routes against the
# partitions' launch figure and brought back by whole buffers. Hold is repaired again where a chain
# changed, and each branch is then trimmed by sizes alone, in a last step of at most 40 ps.
proc release_trunk_cells { } {
  foreach inst $::trunk_cells {
    $inst setPlacementStatus PLACED
    unset_dont_touch [[[$inst findITerm X] getNet] getName]
  }
}
proc fix_trunk_cells { } {
  foreach inst $::trunk_cells {
    $inst setPlacementStatus FIRM
    set_dont_touch [$inst getName]
    set net [[$inst findITerm X] getNet]
    if { [$net getName] ni { smp_clk_top_out fab_clk_top_out } } { set_dont_touch [$net getName] }
  }
}
set smp_heads [concat $smp_gate_heads [list [list $smp_top_cell smp_clk_top_out]]]
proc smp_branch_report { label } {
  set aim [partition_launch]
  set worst 0.0
  foreach head $::smp_heads {
    lassign $head driver net
    set off [expr { [branch_registers $net] - $aim }]
    if { abs($off) > abs($worst) } { set worst $off }
    puts [format "branch %s: %s %.3f ns against an aim of %.3f ns, %+.3f ns" $label $net [branch_registers $net] $aim $off]
  }
  puts [format "branch %s: worst %+.3f ns" $label $worst]
  return $worst
}
# Each pass starts from a fresh global route of the whole level, the basis of the stage's last
# check, since incremental routes keep the old wires: a branch balanced within 18 ps on them read
# 51 ps off on a fresh route after hold repair. Hold is repaired once the passes are done, since
# a repair after each pass left cells that later passes made needless (122 hold cells in trial-u).
proc fresh_route { } {
  release_trunk_cells
  global_route -allow_congestion
  global_route -start_incremental
  route_estimate
}
proc balance_pass { } {
  foreach round { 1 2 } {
    balance_smp_gates
    balance $::smp_top_cell { branch_registers smp_clk_top_out } [partition_launch]
    balance $::smp_sram_cell { sram_pins B_CLK } [expr { [branch_registers smp_clk_top_out] - $::sram_offset }]
  }
  global_route -end_incremental
  detailed_placement
  fix_trunk_cells
}
set chain_changes 0
foreach pass { 1 2 3 4 } {
  fresh_route
  set worst [smp_branch_report "pass $pass"]
  if { $pass > 1 && abs($worst) <= 0.025 } {
    global_route -end_incremental
    fix_trunk_cells
    break
  }
  balance_pass
}
if { $chain_changes > 0 } {
  puts "balance after the repairs: $chain_changes chain changes, hold repaired again"
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 0.1
  adopt_band_cells
  detailed_placement
}
fresh_route
set worst [smp_branch_report "after hold repair"]
if { abs($worst) > 0.025 } {
  balance_pass
  fresh_route
  smp_branch_report "after the pass that follows hold repair"
}

# LAST TRIM
foreach head $smp_heads {
  lassign $head driver net
  trim $driver [list branch_registers $net] [partition_launch] 0.04
}
global_route -end_incremental
detailed_placement
fix_trunk_cells
check_placement

# REPORTS
estimate_parasitics -placement
source flow/common/clock_report.tcl
clock_report $out/clock_sinks.rpt
foreach corner { slow fast } {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold_$corner.rpt
}
set report [open $out/timing.rpt w]
foreach corner { slow fast } {
  puts $report [format "%s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/drv.rpt

# The branches as they stand after the repairs, on the basis that they were balanced on.
global_route -allow_congestion
route_estimate
proc spread { net } {
  set times [lmap pin [tree_registers [[ord::get_db_block] findNet $net]] { arrival $pin slow }]
  return [format "mean %.3f min %.3f max %.3f" [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set report [open $out/clock.rpt w]
puts $report [format "smp_clk aim %.3f (partition pins and launch figure %.3f)" [partition_launch] $launch_mean]
puts $report [format "smp_clk top registers %s" [spread smp_clk_top_out]]
puts $report [format "smp_clk ring read clocks %.3f" [sram_pins B_CLK]]
puts $report [format "fab_clk top registers mean %.3f" [top_registers fab_clk]]
foreach net $branches {
  puts $report [format "%s %s registers %s" [expr { [string match smp_clk_* $net] ? "smp_clk" : "fab_clk" }] $net [spread $net]]
}
puts $report [format "fab_clk ring write clocks %.3f" [sram_pins A_CLK]]
foreach pin [get_pins u_chan*/smp_clk] {
  puts $report [format "%s arrival %.3f slew %.3f" [get_full_name $pin] [arrival $pin slow] [get_property $pin slew_max_rise]]
}
close $report

# BRANCH CHECK
# Every sample branch must end within 30 ps of the partitions' launch figure at the slow corner.
set worst [smp_branch_report "final"]
set report [open $out/branches.rpt w]
set aim [partition_launch]
foreach head $smp_heads {
  lassign $head driver net
  puts $report [format "%s mean %.3f aim %.3f off %+.3f" $net [branch_registers $net] $aim [expr { [branch_registers $net] - $aim }]]
}
puts $report [format "worst %+.3f limit 0.030" $worst]
close $report
file delete $out/balance_slow.spef $out/balance_fast.spef
if { abs($worst) > 0.030 } {
  write_db $out/${design_top}_branch_miss.odb
  error [format "a sample branch is %+.3f ns from the partitions' launch figure, over 30 ps" $worst]
}

write_db $out/$design_top.odb
write_def $out/$design_top.def

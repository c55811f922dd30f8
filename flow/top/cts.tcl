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

# FABRIC CLOCK: BUS STAGE GATES
# Each electrode-bus stage gates its data registers, and the gate's own tree puts them about
# 0.6 ns behind the gate. The gates therefore take the clock straight from the spine through a
# branch of their own, with a buffer beside each gate, rather than from a leaf of the tree.
set gates [lmap inst [$block getInsts] {
  if { ![string match sg13g2_*gcp_* [[$inst getMaster] getName]] } { continue }
  set inst
}]
set gate_net [clock_buffer fab_clk_gates sg13g2_buf_16 $fab_spine $port_x $tap_y]
set gated_nets {}
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  lassign [pin_xy $clock_pin] x y
  set name fab_clk_gate_[lindex [split [$gate getName] .] 0]
  move_sinks [list $clock_pin] [clock_buffer $name sg13g2_buf_8 $gate_net $x $y]
  lappend gated_nets [[$gate findITerm GCLK] getNet]
}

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

# MEASURES
# Clock arrival, midway between early and late, at the slow corner. A partition's registers are
# its clock pin's arrival plus the insertion delay that its slow timing view gives for that slew.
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
proc partition_registers { } {
  set times {}
  foreach pin [get_pins u_chan*/smp_clk] {
    set slew [get_property $pin slew_max_rise]
    lappend times [expr { [arrival $pin slow] + [view_insertion $::view_slow $slew] }]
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

# BALANCE
# Buffers go in front of a branch until its arrival comes within half a buffer of the aim.
set delay_cells 0
proc lengthen { head measure aim } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set now [{*}$measure]
  set step 0.1
  set added 0
  while { $aim - $now > $step / 2 } {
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
    set_dont_touch $name
    estimate_parasitics -placement
    set next [{*}$measure]
    set step [expr { max($next - $now, 0.02) }]
    set now $next
    incr added
  }
  puts [format "balance: %d buffers before %s, %.3f ns against an aim of %.3f ns" $added [$head getName] $now $aim]
  return $added
}

estimate_parasitics -placement
set smp_top_cell [$block findInst smp_clk_top]
lengthen $smp_top_cell { top_registers smp_clk } [partition_registers]
set sram_offset 0.5
lengthen [$block findInst smp_clk_sram] { sram_pins B_CLK } [expr { [top_registers smp_clk] - $sram_offset }]

# A gated branch that comes out early is delayed to the free fabric registers. The free ones are
# never delayed for the gated ones, because every fabric input budget, and with it the reset
# paths from fab_rst_n, counts from their mean arrival. The write ports lead by more than the
# read ports: their data and address hold is 0.36 ns at the fast corner, where the offset shrinks to
# about half, and the write paths have 9 ns of setup to spare.
set branches [list fab_clk_top_out {*}[lmap gate $gates { [[$gate findITerm CLK] getNet] getName }]]
set aim [branch_registers fab_clk_top_out]
foreach net [lrange $branches 1 end] {
  set driver [[lindex [lmap iterm [[$block findNet $net] getITerms] { if { ![$iterm isOutputSignal] } { continue }; set iterm }] 0] getInst]
  lengthen $driver [list branch_registers $net] $aim
}
set write_offset 0.7
lengthen [$block findInst fab_clk_top] { top_registers fab_clk } [expr { [sram_pins A_CLK] + $write_offset }]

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
check_placement

# REPORTS
estimate_parasitics -placement
set report [open $out/clock.rpt w]
puts $report [format "smp_clk partition registers (view) %.3f" [partition_registers]]
puts $report [format "smp_clk top registers mean %.3f" [top_registers smp_clk]]
puts $report [format "smp_clk ring read clocks %.3f" [sram_pins B_CLK]]
puts $report [format "fab_clk top registers mean %.3f" [top_registers fab_clk]]
foreach net $branches {
  puts $report [format "fab_clk %s registers mean %.3f" $net [branch_registers $net]]
}
puts $report [format "fab_clk ring write clocks %.3f" [sram_pins A_CLK]]
foreach pin [get_pins u_chan*/smp_clk] {
  puts $report [format "%s arrival %.3f slew %.3f" [get_full_name $pin] [arrival $pin slow] [get_property $pin slew_max_rise]]
}
close $report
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

write_db $out/$design_top.odb
write_def $out/$design_top.def

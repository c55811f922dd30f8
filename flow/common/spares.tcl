set block [ord::get_db_block]
proc um { value } { return [ord::microns_to_dbu $value] }
proc microns { value } { return [ord::dbu_to_microns $value] }

# CLUSTER
# Three rows, each begun and ended by a cell without padding, with one site between neighbours,
# so that the padded masters keep their padding inside the cluster. Each input names the tie
# that holds it: two tie-low cells and one tie-high cell of eight loads at most.
set spare_rows {
  { tielo0 sg13g2_tielo flop sg13g2_sdfrbpq_1 tielo1 sg13g2_tielo }
  { inv sg13g2_inv_1 a22oi sg13g2_a22oi_1 mux2 sg13g2_mux2_1 xnor2 sg13g2_xnor2_1 buf sg13g2_buf_1 }
  { nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 tiehi0 sg13g2_tiehi }
}
set spare_ties {
  tielo0 { inv/A buf/A nor2/A nor2/B a21oi/B1 o21ai/A1 o21ai/A2 flop/D }
  tielo1 { a22oi/A1 a22oi/A2 a22oi/B1 a22oi/B2 xnor2/A xnor2/B mux2/A0 mux2/A1 }
  tiehi0 { nand2/A nand2/B a21oi/A1 a21oi/A2 o21ai/B1 mux2/S }
}
set tie_outputs { sg13g2_tielo L_LO sg13g2_tiehi L_HI }

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_widths {}
foreach row $spare_rows {
  set width $site_width
  foreach { kind master } $row {
    incr width [expr { [[[ord::get_db] findMaster $master] getWidth] + $site_width }]
  }
  lappend row_widths $width
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr { [llength $spare_rows] * $row_height }]

# ROWS AND OBSTACLES
# Rows are found by query and merged by height. Macros, fixed and firm cells and hard blockages
# are obstacles; a soft blockage is not, since it only steers the placer.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set obstacles {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ni { FIXED FIRM LOCKED COVER } && ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] } { lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}

proc span_of { y x_low x_high } {
  upvar row_spans row_spans
  if { ![dict exists $row_spans $y] } { return "" }
  foreach span [dict get $row_spans $y] {
    lassign $span low high orient
    if { $x_low >= $low && $x_high <= $high } { return $span }
  }
  return ""
}

proc clear_of { x_low y_low x_high y_high } {
  upvar obstacles obstacles site_width site_width
  foreach box $obstacles {
    lassign $box box_x_low box_y_low box_x_high box_y_high
    if { $x_low - $site_width < $box_x_high && $x_high + $site_width > $box_x_low && $y_low < $box_y_high && $y_high > $box_y_low } {
      return 0
    }
  }
  return 1
}

# A region holds a cluster only whole, and the ring band only in its middle rows, since its
# pin-edge rows keep the ring's read data registers.
proc region_of { x_low y_low x_high y_high } {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set inside [expr { $x_low >= [$box xMin] && $x_high <= [$box xMax] && $y_low >= [$box yMin] && $y_high <= [$box yMax] }]
      set apart [expr { $x_high <= [$box xMin] || $x_low >= [$box xMax] || $y_high <= [$box yMin] || $y_low >= [$box yMax] }]
      if { $inside } { return $region }
      if { !$apart } { return "crossing" }
    }
  }
  return ""
}

proc free_cluster_place { target_x target_y reach } {
  upvar row_spans row_spans obstacles obstacles site_width site_width row_height row_height \
    cluster_width cluster_width cluster_height cluster_height spare_rows spare_rows
  set best ""
  set best_cost 0
  foreach y [dict keys $row_spans] {
    set centre_y [expr { $y + $cluster_height / 2 }]
    if { abs($centre_y - $target_y) > $reach } { continue }
    foreach span [dict get $row_spans $y] {
      lassign $span low high orient
      set x [expr { $low + round(double($target_x - $cluster_width / 2 - $low) / $site_width) * $site_width }]
      set x [expr { max($low, min($x, $high - $cluster_width)) }]
      for { set step 0 } { $step < 64 } { incr step } {
        set left [expr { $x + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * 8 * $site_width }]
        set cost [expr { abs($left + $cluster_width / 2 - $target_x) + abs($centre_y - $target_y) }]
        if { $cost > $reach || ($best ne "" && $cost >= $best_cost) } { continue }
        set whole 1
        for { set index 0 } { $index < [llength $spare_rows] } { incr index } {
          if { [span_of [expr { $y + $index * $row_height }] $left [expr { $left + $cluster_width }]] eq "" } { set whole 0; break }
        }
        if { !$whole || ![clear_of $left $y [expr { $left + $cluster_width }] [expr { $y + $cluster_height }]] } { continue }
        set region [region_of $left $y [expr { $left + $cluster_width }] [expr { $y + $cluster_height }]]
        if { $region eq "crossing" } { continue }
        set best [list $left $y $region]
        set best_cost $cost
      }
    }
  }
  return $best
}

# DOMAINS
# A flop belongs to the clock port that its clock pin reaches through gates and buffers.
proc clock_port_of { iterm } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } { set driver $candidate }
    }
    if { $driver eq "" } { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if { $iterm eq "NULL" } { set iterm [$inst findITerm A] }
    if { $iterm eq "NULL" } { return "" }
  }
  return ""
}

set chain_flops {}
set domain_resets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master findMTerm SCD] eq "NULL" } { continue }
  set port [clock_port_of [$inst findITerm CLK]]
  if { $port eq "" } { error "[$inst getName] is clocked from no port" }
  # Flops without a reset hold RESET_B on a tie cell, which is no domain's reset.
  set reset [[$inst findITerm RESET_B] getNet]
  if { $reset ne "NULL" && [$reset getSigType] eq "SIGNAL" } {
    set tied 0
    foreach iterm [$reset getITerms] {
      if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } { set tied 1 }
    }
    if { !$tied } { dict incr domain_resets [list $port [$reset getName]] }
  }
  # Chain members only, and never after a synchronizer's first stage.
  if { [[$inst findITerm SCD] getNet] eq "NULL" || [string match $spare_sync_first_stage [$inst getName]] } { continue }
  lassign [$inst getLocation] x y
  lappend chain_flops [list $inst $x $y $port]
}
proc domain_reset { port } {
  upvar domain_resets domain_resets
  set best ""
  set most 0
  dict for { key count } $domain_resets {
    lassign $key key_port net
    if { $key_port eq $port && $count > $most } { set best $net; set most $count }
  }
  if { $best eq "" } { error "no reset found for the $port domain" }
  return [[ord::get_db_block] findNet $best]
}

proc nearest_flops { x y count } {
  upvar chain_flops chain_flops
  set ranked [lsort -integer -index 0 [lmap item $chain_flops {
    list [expr { abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) }] {*}$item
  }]]
  return [lrange $ranked 0 [expr { $count - 1 }]]
}

# SAMPLES
# Every 10 um of every row, at the row's middle, so that a cell's centre is within 5 um of one.
set reach [um $spare_reach]
set samples {}
set step [um 10]
dict for { y spans } $row_spans {
  foreach span $spans {
    lassign $span low high orient
    for { set x [expr { $low + $step / 2 }] } { $x < $high } { incr x $step } {
      lappend samples [list $x [expr { $y + $row_height / 2 }]]
    }
  }
}
set bucket [um 30]
set buckets {}
set index 0
foreach sample $samples {
  lassign $sample x y
  dict lappend buckets [list [expr { $x / $bucket }] [expr { $y / $bucket }]] $index
  incr index
}
proc reached { centre_x centre_y } {
  upvar samples samples buckets buckets bucket bucket reach reach
  set found {}
  for { set column [expr { ($centre_x - $reach) / $bucket }] } { $column <= ($centre_x + $reach) / $bucket } { incr column } {
    for { set line [expr { ($centre_y - $reach) / $bucket }] } { $line <= ($centre_y + $reach) / $bucket } { incr line } {
      if { ![dict exists $buckets [list $column $line]] } { continue }
      foreach index [dict get $buckets [list $column $line]] {
        lassign [lindex $samples $index] x y
        if { abs($x - $centre_x) + abs($y - $centre_y) <= $reach } { lappend found $index }
      }
    }
  }
  return $found
}

# CANDIDATES
# Free cluster places on a grid of 30 um by eight rows over the core, in the middle rows only
# where the ring band holds them.
set core [$block getCoreArea]
set band [$block findRegion ring_band]
set row_keys [lsort -integer [dict keys $row_spans]]
set candidates {}
for { set row 0 } { $row < [llength $row_keys] } { incr row 8 } {
  set y [lindex $row_keys $row]
  foreach span [dict get $row_spans $y] {
    lassign $span low high orient
    for { set x $low } { $x + $cluster_width <= $high } { incr x [expr { 62 * $site_width }] } {
      set top [expr { $y + $cluster_height }]
      set whole 1
      for { set index 0 } { $index < [llength $spare_rows] } { incr index } {
        if { [span_of [expr { $y + $index * $row_height }] $x [expr { $x + $cluster_width }]] eq "" } { set whole 0; break }
      }
      if { !$whole || ![clear_of $x $y [expr { $x + $cluster_width }] $top] } { continue }
      set region [region_of $x $y [expr { $x + $cluster_width }] $top]
      if { $region eq "crossing" } { continue }
      if { $band ne "NULL" && $region eq $band } {
        set box [lindex [$band getBoundaries] 0]
        set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
        if { abs($y + $cluster_height / 2 - $middle) > $row_height } { continue }
      }
      set centre_x [expr { $x + $cluster_width / 2 }]
      set centre_y [expr { $y + $cluster_height / 2 }]
      lappend candidates [list $x $y $region [reached $centre_x $centre_y]]
    }
  }
}
# The band's middle rows, which the eight-row grid can miss
if { $band ne "NULL" } {
  set box [lindex [$band getBoundaries] 0]
  set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set y [lindex [lsort -integer -index 1 [lmap key $row_keys { list $key [expr { abs($key + $cluster_height / 2 - $middle) }] }]] 0 0]
  for { set x [expr { [$box xMin] + $site_width }] } { $x + $cluster_width < [$box xMax] } { incr x [expr { 16 * $site_width }] } {
    if { ![clear_of $x $y [expr { $x + $cluster_width }] [expr { $y + $cluster_height }]] } { continue }
    if { [region_of $x $y [expr { $x + $cluster_width }] [expr { $y + $cluster_height }]] ne $band } { continue }
    lappend candidates [list $x $y $band [reached [expr { $x + $cluster_width / 2 }] [expr { $y + $cluster_height / 2 }]]]
  }
}

proc snap_to_band { x y } {
  set band [[ord::get_db_block] findRegion ring_band]
  if { $band eq "NULL" } { return [list $x $y] }
  set box [lindex [$band getBoundaries] 0]
  if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
    return [list $x [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return [list $x $y]
}

# COVER
# Clusters stand on a checkerboard: rows of clusters one pitch apart, clusters two pitches apart
# in a row and offset by one pitch from row to row, so that every place lies within one pitch
# (Manhattan) of a grid point. The pitch is 4 um short of the reach, for a cluster's snap to
# sites and rows. A grid point takes the nearest free place within half a pitch, and none where
# no row is within reach. Samples left out of reach, near macros mostly, then get the candidate
# that takes in most of them, and clusters that others make redundant go, fewest samples first.
# The grid's offset is chosen from 128 trials, in eighths of a pitch, for the fewest clusters.
set pitch [expr { $reach - [um 4] }]
proc overlaps_cluster { x y clusters } {
  upvar cluster_width cluster_width cluster_height cluster_height site_width site_width
  foreach place $clusters {
    lassign $place left bottom
    if { $x < $left + $cluster_width + 2 * $site_width && $x + $cluster_width + 2 * $site_width > $left \
      && $y < $bottom + $cluster_height && $y + $cluster_height > $bottom } { return 1 }
  }
  return 0
}
proc cover_count { reached_samples open } {
  set count 0
  foreach sample $reached_samples { incr count [lindex $open $sample] }
  return $count
}

proc plan_clusters { offset_x offset_y } {
  upvar core core pitch pitch reach reach samples samples candidates candidates band band \
    cluster_width cluster_width cluster_height cluster_height
  set clusters {}
  set open [lrepeat [llength $samples] 1]
  set row_index 0
  for { set y [expr { [$core yMin] - $pitch + $offset_y }] } { $y < [$core yMax] + $pitch } { incr y $pitch } {
    set shift [expr { ($row_index % 2) * $pitch }]
    for { set x [expr { [$core xMin] - 2 * $pitch + $offset_x + $shift }] } { $x < [$core xMax] + $pitch } { incr x [expr { 2 * $pitch }] } {
      lassign [snap_to_band $x $y] point_x point_y
      if { [llength [uplevel 1 [list reached $point_x $point_y]]] == 0 } { continue }
      set place [uplevel 1 [list free_cluster_place $point_x $point_y [expr { $pitch / 2 }]]]
      if { $place eq "" || [uplevel 1 [list overlaps_cluster {*}[lrange $place 0 1] $clusters]] } { continue }
      lassign $place left bottom
      set reached_samples [uplevel 1 [list reached [expr { $left + $cluster_width / 2 }] [expr { $bottom + $cluster_height / 2 }]]]
      lappend clusters [list {*}$place $reached_samples]
      foreach sample $reached_samples { lset open $sample 0 }
    }
    incr row_index
  }
  while { [set first [lsearch -exact -integer $open 1]] >= 0 } {
    set best ""
    set best_count 0
    foreach candidate $candidates {
      lassign $candidate x y region reached_samples
      if { [lsearch -exact -integer -sorted $reached_samples $first] < 0 } { continue }
      if { [uplevel 1 [list overlaps_cluster $x $y $clusters]] } { continue }
      set count [cover_count $reached_samples $open]
      if { $count > $best_count } { set best $candidate; set best_count $count }
    }
    if { $best eq "" } { return "" }
    lappend clusters $best
    foreach sample [lindex $best 3] { lset open $sample 0 }
  }
  set times [lrepeat [llength $samples] 0]
  foreach place $clusters {
    foreach sample [lindex $place 3] { lset times $sample [expr { [lindex $times $sample] + 1 }] }
  }
  set ranked [lsort -integer -index 0 [lmap place $clusters { list [llength [lindex $place 3]] $place }]]
  set kept {}
  foreach item $ranked {
    set place [lindex $item 1]
    set needed 0
    foreach sample [lindex $place 3] {
      if { [lindex $times $sample] == 1 } { set needed 1; break }
    }
    if { $needed } {
      lappend kept $place
      continue
    }
    foreach sample [lindex $place 3] { lset times $sample [expr { [lindex $times $sample] - 1 }] }
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $kept]]
}

set candidates [lmap candidate $candidates { lreplace $candidate 3 3 [lsort -integer [lindex $candidate 3]] }]
set clusters ""
set best_offset ""
for { set step_y 0 } { $step_y < 8 } { incr step_y } {
  for { set step_x 0 } { $step_x < 16 } { incr step_x } {
    set trial [plan_clusters [expr { $step_x * $pitch / 8 }] [expr { $step_y * $pitch / 8 }]]
    puts "spare grid offset $step_x $step_y: [expr { $trial eq "" ? "no cover" : [llength $trial] }]"
    if { $trial eq "" } { continue }
    if { $clusters eq "" || [llength $trial] < [llength $clusters] } {
      set clusters $trial
      set best_offset [list $step_x $step_y]
    }
  }
}
if { $clusters eq "" } { error "no grid offset covers every row place" }
puts "spare clusters: [llength $clusters] at grid offset $best_offset eighths of a pitch"

# CELLS
set scan_en [[$block findBTerm scan_en] getNet]
set spare_area 0
set spare_counts {}
set index 0
foreach place $clusters {
  lassign $place left bottom region
  set prefix spare_c[format %03d $index]
  set cells {}
  set row_y $bottom
  foreach row $spare_rows {
    set x [expr { $left + $site_width }]
    set orient [lindex [span_of $row_y $left [expr { $left + $cluster_width }]] 2]
    foreach { kind master_name } $row {
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      if { $region ne "" } { $region addInst $inst }
      dict set cells $kind $inst
      incr x [expr { [$master getWidth] + $site_width }]
      set spare_area [expr { $spare_area + [$master getWidth] * [$master getHeight] / 1e6 }]
      dict incr spare_counts $master_name
    }
    incr row_y $row_height
  }

  # Ties, kept from repair so that no buffer stands between a tie and its inputs. A net never
  # takes its cell's name, since the parasitics' name map holds nets and cells in one table.
  dict for { tie inputs } $spare_ties {
    set inst [dict get $cells $tie]
    set net [odb::dbNet_create $block ${prefix}_${tie}_out]
    [$inst findITerm [dict get $tie_outputs [[$inst getMaster] getName]]] connect $net
    foreach input $inputs {
      lassign [split $input /] kind pin
      [[dict get $cells $kind] findITerm $pin] connect $net
    }
    $net setDoNotTouch 1
  }
  foreach kind { inv buf nand2 nor2 a21oi o21ai a22oi xnor2 mux2 tielo0 tielo1 tiehi0 } {
    [dict get $cells $kind] setDoNotTouch 1
  }

  # Flop: clock, reset and scan enable of the nearest registers' domain, and into the chain
  # behind the nearest chain member of that domain.
  set flop [dict get $cells flop]
  set centre_x [expr { $left + $cluster_width / 2 }]
  set centre_y [expr { $bottom + $cluster_height / 2 }]
  set votes {}
  foreach item [nearest_flops $centre_x $centre_y 16] { dict incr votes [lindex $item 4] }
  set port [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set reset [domain_reset $port]
  [$flop findITerm CLK] connect [[$block findBTerm $port] getNet]
  [$flop findITerm RESET_B] connect $reset
  [$flop findITerm SCE] connect $scan_en

  # The spare joins the chain between two flops on its own reset, so that the chain never takes
  # an unpaired flop from one reset into the other, which the equivalence checker refuses.
  set previous ""
  foreach item [nearest_flops $centre_x $centre_y [llength $chain_flops]] {
    if { [lindex $item 4] ne $port } { continue }
    set candidate [lindex $item 1]
    if { [[$candidate findITerm RESET_B] getNet] ne $reset } { continue }
    set same_reset 1
    foreach iterm [[[$candidate findITerm Q] getNet] getITerms] {
      if { [[$iterm getMTerm] getName] ne "SCD" } { continue }
      if { [[[$iterm getInst] findITerm RESET_B] getNet] ne $reset } { set same_reset 0 }
    }
    if { $same_reset } { set previous $candidate; break }
  }
  if { $previous eq "" } { error "$prefix: no chain member of the $port domain on its reset" }
  set chain_net [[$previous findITerm Q] getNet]
  set next_pins [lmap iterm [$chain_net getITerms] { if { [[$iterm getMTerm] getName] ne "SCD" } { continue }; set iterm }]
  set next_ports [lmap bterm [$chain_net getBTerms] { if { ![string match scan_out* [$bterm getName]] } { continue }; set bterm }]
  if { [llength $next_pins] + [llength $next_ports] != 1 } { error "[$previous getName] has no single successor in its chain" }
  set flop_q [odb::dbNet_create $block ${prefix}_flop_q]
  [$flop findITerm Q] connect $flop_q
  foreach iterm $next_pins { $iterm disconnect; $iterm connect $flop_q }
  foreach bterm $next_ports { $bterm disconnect; $bterm connect $flop_q }
  [$flop findITerm SCD] connect $chain_net
  puts "$prefix: [microns $centre_x] [microns $centre_y], $port, after [$previous getName]"
  incr index
}

# REPORT
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } { continue }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / 1e6 }]
}
set report [open $out/spares.rpt w]
puts $report [format "clusters %d" [llength $clusters]]
puts $report [format "candidates %d" [llength $candidates]]
puts $report [format "reach_um %.1f" $spare_reach]
puts $report [format "cluster_um %.2f %.2f" [microns $cluster_width] [microns $cluster_height]]
puts $report [format "spare_area_um2 %.1f" $spare_area]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "spare_pct %.2f" [expr { 100 * $spare_area / $cell_area }]]
dict for { master count } $spare_counts { puts $report "cells $master $count" }
close $report

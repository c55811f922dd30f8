set level $::env(COMPLIANCE_LEVEL)
set layout $::env(COMPLIANCE_LAYOUT)
set rules_dir $::env(COMPLIANCE_RULES)
set report_file $::env(COMPLIANCE_REPORT)
set clock_ports $::env(COMPLIANCE_CLOCKS)
set metal5_out [expr { [info exists ::env(COMPLIANCE_METAL5_OUT)] ? $::env(COMPLIANCE_METAL5_OUT) : "" }]
set partition_shapes [expr { [info exists ::env(COMPLIANCE_PARTITION_METAL5)] ? $::env(COMPLIANCE_PARTITION_METAL5) : "" }]
set examples 20

proc finish { verdict message } {
  puts "$verdict $message"
  exit [expr { $verdict eq "PASS" ? 0 : 1 }]
}

# INPUTS
set needed [list $layout $rules_dir/rules.tcl $rules_dir/rules.masters]
if { $partition_shapes ne "" } { lappend needed $partition_shapes }
foreach path $needed {
  if { ![file readable $path] } { finish FAIL "compliance $level: $path is missing" }
}
set block_libs [expr { [info exists ::env(COMPLIANCE_BLOCK_LIBS)] ? $::env(COMPLIANCE_BLOCK_LIBS) : "" }]
foreach lib [concat $::env(LIBS_SLOW) $block_libs] { read_liberty $lib }
if { [file extension $layout] eq ".def" } {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS) $::env(COMPLIANCE_BLOCK_LEFS)] { read_lef $lef }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um { value } { format %.2f [expr { $value / double($::dbu) }] }
proc spot { x y } { return "([um $x], [um $y])" }

set report [open $report_file w]
puts $report "Compliance with the rules of the mask set, $level"
puts $report "layout $layout"
puts $report "rules $rules_dir/rules.tcl, $rules_dir/rules.masters"
set failures {}

# CLOCK NETWORK
# Walk from the clock ports through buffers, inverters and clock gates. A net that drives one of
# those is a trunk, and so is a net into the clock pin of a hardened block, whose own tree
# continues inside. A net that drives only register and SRAM clock pins is a leaf.
set cell_kinds [dict create]
proc cell_kind { master } {
  set name [$master getName]
  if { [dict exists $::cell_kinds $name] } { return [dict get $::cell_kinds $name] }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if { $cell eq "" } { finish FAIL "compliance $::level: no Liberty view of $name, so its clock role is unknown" }
  if { [$master isBlock] } {
    set kind [expr { [get_property $cell is_memory] ? "sink" : "block" }]
  } else {
    if { [get_property $cell is_clock_gate] || [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
      set kind repeater
    } elseif { [get_property $cell is_sequential] } {
      set kind sink
    } else {
      set outputs 0
      foreach mterm [$master getMTerms] { if { [$mterm getIoType] eq "OUTPUT" } { incr outputs } }
      set kind [expr { $outputs > 0 ? "logic" : "load" }]
    }
  }
  dict set ::cell_kinds $name $kind
  return $kind
}

set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } { finish FAIL "compliance $level: clock port $port is missing" }
  lappend queue [$bterm getNet]
}
proc block_clock_pin { iterm } {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  set port [lindex [get_lib_pins -quiet */[$master getName]/$pin] 0]
  if { $port eq "" } { finish FAIL "compliance $::level: the Liberty view of [$master getName] has no pin $pin" }
  return [get_property $port is_clock]
}

set seen [dict create]
set trunks {}
set leaves 0
set logic {}
set block_trunks [dict create]
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [dict exists $seen [$net getName]] } { continue }
  dict set seen [$net getName] 1
  set trunk 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    set kind [cell_kind [$inst getMaster]]
    if { $kind eq "block" && [block_clock_pin $iterm] } {
      set trunk 1
      dict lappend block_trunks [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    if { $kind ni { repeater logic } } { continue }
    set trunk 1
    if { $kind eq "logic" } { lappend logic [$inst getName] }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } { lappend queue [$output getNet] }
    }
  }
  if { $trunk } { lappend trunks $net } else { incr leaves }
}

# TRUNK LAYERS
# The router reaches a pin from Metal4 through vias and short jogs. A run below Metal4 counts
# as pin access only when it lies within reach of one of its net's pins and is shorter than a row.
# Pieces of one layer that touch form one run, since the router often splits a jog in two.
proc merge_runs { boxes } {
  set merged 1
  while { $merged } {
    set merged 0
    set runs {}
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set kept {}
      foreach run $runs {
        lassign $run other a0 b0 a1 b1
        if { $other eq $layer && $a0 <= $x1 && $x0 <= $a1 && $b0 <= $y1 && $y0 <= $b1 } {
          set x0 [expr { min($x0, $a0) }]
          set y0 [expr { min($y0, $b0) }]
          set x1 [expr { max($x1, $a1) }]
          set y1 [expr { max($y1, $b1) }]
          set merged 1
        } else {
          lappend kept $run
        }
      }
      set runs [linsert $kept end [list $layer $x0 $y0 $x1 $y1]]
    }
    set boxes $runs
  }
  return $boxes
}

set lowest [[$tech findLayer Metal4] getRoutingLevel]
set reach [expr { 1.0 * $dbu }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set unrouted {}
set access 0
set longest_access 0
set strays {}
set lengths [dict create]
set block_lengths [dict create]
set block_strays [dict create]
foreach net $trunks {
  set wire [$net getWire]
  if { $wire eq "NULL" } { lappend unrouted [$net getName]; continue }
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
  set low {}
  $walker begin $wire
  while { [$walker next $shape] } {
    if { [$shape isVia] } { continue }
    set layer [$shape getTechLayer]
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    set length [expr { max($x1 - $x0, $y1 - $y0) }]
    dict incr lengths [$layer getName] $length
    if { [dict exists $block_trunks [$net getName]] } { dict incr block_lengths "[$net getName] [$layer getName]" $length }
    if { [$layer getRoutingLevel] < $lowest } { lappend low [list [$layer getName] $x0 $y0 $x1 $y1] }
  }
  foreach run [merge_runs $low] {
    lassign $run layer_name x0 y0 x1 y1
    set length [expr { max($x1 - $x0, $y1 - $y0) }]
    set near 0
    foreach pin $pins {
      set dx [expr { max(0, max([$pin xMin] - $x1, $x0 - [$pin xMax])) }]
      set dy [expr { max(0, max([$pin yMin] - $y1, $y0 - [$pin yMax])) }]
      if { hypot($dx, $dy) <= $reach } { set near 1; break }
    }
    if { $near && $length < $row_height } {
      incr access
      set longest_access [expr { max($longest_access, $length) }]
    } else {
      lappend strays "[$net getName] $layer_name [um $length] um at [spot $x0 $y0]"
      dict incr block_strays [$net getName]
    }
  }
}

puts $report ""
puts $report "CLOCK TRUNKS"
puts $report "clock ports: $clock_ports"
puts $report "trunk nets [llength $trunks], leaf nets $leaves"
foreach layer [lsort [dict keys $lengths]] {
  puts $report "trunk wire on $layer: [um [dict get $lengths $layer]] um"
}
puts $report "trunks into block clock pins: [dict size $block_trunks]"
foreach name [lsort [dict keys $block_trunks]] {
  set wires [lmap key [lsort [dict keys $block_lengths]] {
    if { [lindex $key 0] ne $name } { continue }
    format "%s %s um" [lindex $key 1] [um [dict get $block_lengths $key]]
  }]
  set below [expr { [dict exists $block_strays $name] ? [dict get $block_strays $name] : 0 }]
  puts $report "  $name to [join [dict get $block_trunks $name] {, }]: [join $wires {, }]; $below segments below Metal4 beyond pin access"
}
puts $report "pin access below Metal4: $access pieces, longest [um $longest_access] um (within [um $reach] um of a pin, shorter than a row of [um $row_height] um)"
puts $report "trunk segments below Metal4 beyond pin access: [llength $strays]"
foreach line [lrange $strays 0 $examples-1] { puts $report "  $line" }
if { [llength $logic] > 0 } { puts $report "logic cells in the clock network (counted as trunk): [lrange [lsort -unique $logic] 0 $examples-1]" }
puts $report "unrouted trunk nets: [llength $unrouted] [lrange $unrouted 0 $examples-1]"
if { [llength $trunks] == 0 } { lappend failures "no clock trunk was found from $clock_ports" }
if { [llength $strays] > 0 } { lappend failures "[llength $strays] trunk segments below Metal4" }
if { [llength $unrouted] > 0 } { lappend failures "[llength $unrouted] trunk nets without wires" }

# PADDED MASTERS
# The rules list is held against the cell LEF: every core master with five or more signal pins.
set source [open $rules_dir/rules.masters]
set listed [lsort -unique [split [string trim [read $source]] \n]]
close $source
set counted {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { ![string match CORE* [$master getType]] } { continue }
    set pins 0
    foreach mterm [$master getMTerms] { if { [$mterm getSigType] ni { POWER GROUND } } { incr pins } }
    if { $pins >= 5 } { lappend counted [$master getName] }
  }
}
set counted [lsort -unique $counted]
set unlisted [lmap name $counted { expr { $name in $listed ? [continue] : $name } }]
set extra [lmap name $listed { expr { $name in $counted ? [continue] : $name } }]

# PADDING
# Each padded cell needs one free site on each side in its row. Fill cells count as free, and a
# macro counts as a neighbour in every row it covers.
proc is_fill { master } { expr { [$master getType] eq "CORE_SPACER" && ![string match -nocase *decap* [$master getName]] } }
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach row [$block getRows] { dict set rows [[$row getBBox] yMin] {} }
set row_keys [lsort -integer [dict keys $rows]]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in { NONE UNPLACED } } { continue }
  set master [$inst getMaster]
  if { [is_fill $master] } { continue }
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box xMax] $inst]
  foreach y $row_keys {
    if { $y >= [$box yMax] } { break }
    if { $y + $row_height > [$box yMin] } { dict lappend rows $y $entry }
  }
}
set padded 0
set crowded {}
dict for { y entries } $rows {
  set entries [lsort -integer -index 0 $entries]
  set count [llength $entries]
  set left_edge ""
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $entries $i] x0 x1 inst
    if { [[$inst getMaster] getName] in $listed } {
      incr padded
      set gaps {}
      if { $left_edge ne "" && $x0 - $left_edge < $site_width } { lappend gaps "left [um [expr { $x0 - $left_edge }]] um" }
      if { $i + 1 < $count } {
        set right [lindex $entries $i+1 0]
        if { $right - $x1 < $site_width } { lappend gaps "right [um [expr { $right - $x1 }]] um" }
      }
      if { [llength $gaps] > 0 } { lappend crowded "[$inst getName] ([[$inst getMaster] getName]) at [spot $x0 $y]: [join $gaps {, }]" }
    }
    set left_edge [expr { $left_edge eq "" ? $x1 : max($left_edge, $x1) }]
  }
}

puts $report ""
puts $report "PADDING"
puts $report "padded masters listed by the rules: [llength $listed]; core masters with five or more signal pins in the LEF: [llength $counted]"
if { [llength $unlisted] > 0 } { puts $report "not listed: $unlisted" }
if { [llength $extra] > 0 } { puts $report "listed with fewer than five signal pins: $extra" }
puts $report "padded instances $padded, without a free site on a side: [llength $crowded]"
foreach line [lrange $crowded 0 $examples-1] { puts $report "  $line" }
if { [llength $unlisted] > 0 || [llength $extra] > 0 } { lappend failures "the padded masters differ from the cell LEF" }
if { [llength $crowded] > 0 } { lappend failures "[llength $crowded] padded cells without a free site" }

# RESERVED METAL5 TRACKS
set rules [open $rules_dir/rules.tcl]
set rules_text [read $rules]
close $rules
foreach name { reserved_layer reserved_pitch reserved_offset reserved_width } {
  if { ![regexp -line "^set $name (\\S+)\$" $rules_text -> value] } { finish FAIL "compliance $level: $name is not in $rules_dir/rules.tcl" }
  set $name $value
}
set metal [$tech findLayer $reserved_layer]
if { $metal eq "NULL" } { finish FAIL "compliance $level: no layer $reserved_layer" }
set pitch [expr { round($reserved_pitch * $dbu) }]
set offset [expr { round($reserved_offset * $dbu) }]
set half [expr { round($reserved_width * $dbu) / 2 }]
set die [$block getDieArea]

# A shape sits on a reserved track where it overlaps the track's minimum-width wire. One within
# the layer's spacing of that wire blocks the track too, since no chip-level net can then use it.
proc judge { x0 y0 x1 y1 what } {
  set width [expr { min($x1 - $x0, $y1 - $y0) }]
  set space [$::metal getSpacing $width [expr { $x1 - $x0 }]]
  set first [expr { int(ceil(double($y0 - $::half - $space - $::offset) / $::pitch)) }]
  for { set m $first } { 1 } { incr m } {
    set track [expr { $::offset + $m * $::pitch }]
    if { $track - $::half - $space >= $y1 } { break }
    if { $track < [$::die yMin] || $track > [$::die yMax] } { continue }
    if { $track + $::half + $space <= $y0 } { continue }
    set on [expr { $track - $::half < $y1 && $track + $::half > $y0 }]
    set kind [expr { $on ? "on" : "beside" }]
    dict incr ::blocked $kind
    if { [llength [dict get $::blocked_examples $kind]] < $::examples } {
      dict lappend ::blocked_examples $kind "$what at [spot $x0 $y0]-[spot $x1 $y1], track y = [um $track]"
    }
  }
  incr ::judged
}
set blocked [dict create on 0 beside 0]
set blocked_examples [dict create on {} beside {}]
set judged 0
set exported {}
proc record { x0 y0 x1 y1 what } {
  judge $x0 $y0 $x1 $y1 $what
  if { $::metal5_out ne "" } { lappend ::exported "$x0 $y0 $x1 $y1 $what" }
}

# Signal wires and their vias
set layer_name [$metal getName]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" } { continue }
  $walker begin $wire
  while { [$walker next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } { set via [$shape getVia] }
      lassign [$shape getViaXY] vx vy
      foreach box [$via getBoxes] {
        if { [$box getTechLayer] ne $metal } { continue }
        record [expr { $vx + [$box xMin] }] [expr { $vy + [$box yMin] }] [expr { $vx + [$box xMax] }] [expr { $vy + [$box yMax] }] "via of [$net getName]"
      }
    } elseif { [$shape getTechLayer] eq $metal } {
      record [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] "wire of [$net getName]"
    }
  }
}

# Supply wires and their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        foreach part [$box getViaBoxes] {
          if { [$part getTechLayer] ne $metal } { continue }
          record [$part xMin] [$part yMin] [$part xMax] [$part yMax] "supply via of [$net getName]"
        }
      } elseif { [$box getTechLayer] eq $metal } {
        record [$box xMin] [$box yMin] [$box xMax] [$box yMax] "supply wire of [$net getName]"
      }
    }
  }
}

# Block pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] eq $metal } { record [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$bterm getName]" }
    }
  }
}

# Shapes inside placed masters
# A master is placed by its orientation within its bounding box. The partitions bring their own
# routed shapes; any other master brings the geometry of its LEF.
proc place_box { inst width height x0 y0 x1 y1 } {
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  switch [$inst getOrient] {
    R0 { return [list [expr { $left + $x0 }] [expr { $bottom + $y0 }] [expr { $left + $x1 }] [expr { $bottom + $y1 }]] }
    MX { return [list [expr { $left + $x0 }] [expr { $bottom + $height - $y1 }] [expr { $left + $x1 }] [expr { $bottom + $height - $y0 }]] }
    MY { return [list [expr { $left + $width - $x1 }] [expr { $bottom + $y0 }] [expr { $left + $width - $x0 }] [expr { $bottom + $y1 }]] }
    R180 { return [list [expr { $left + $width - $x1 }] [expr { $bottom + $height - $y1 }] [expr { $left + $width - $x0 }] [expr { $bottom + $height - $y0 }]] }
    default { finish FAIL "compliance $::level: [$inst getName] is placed [$inst getOrient], which this check does not map" }
  }
}

set partition_master ""
set partition_count 0
if { $partition_shapes ne "" } {
  set source [open $partition_shapes]
  set lines [split [string trim [read $source]] \n]
  close $source
  if { ![regexp {^partition (\S+) dbu (\d+) die (\d+) (\d+) (\d+) (\d+) shapes (\d+)$} [lindex $lines 0] -> partition_master partition_dbu px0 py0 px1 py1 total] } {
    finish FAIL "compliance $level: $partition_shapes does not begin with its partition line"
  }
  set lines [lrange $lines 1 end]
  if { $partition_dbu != $dbu || [llength $lines] != $total || $px0 != 0 || $py0 != 0 } {
    finish FAIL "compliance $level: $partition_shapes is cut short or on another grid"
  }
}
set master_shapes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  if { [$master getName] eq $partition_master } {
    if { $width != $px1 || $height != $py1 } { finish FAIL "compliance $level: [$inst getName] is not the size of the partition in $partition_shapes" }
    incr partition_count
    foreach line $lines {
      lassign [place_box $inst $width $height {*}[lrange $line 0 3]] x0 y0 x1 y1
      judge $x0 $y0 $x1 $y1 "[$inst getName] [lrange $line 4 end]"
    }
    continue
  }
  set name [$master getName]
  if { ![dict exists $master_shapes $name] } {
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] { foreach box [$mpin getGeometry] { lappend boxes $box } }
    }
    lappend boxes {*}[$master getObstructions]
    dict set master_shapes $name [lmap box $boxes {
      expr { [$box getTechLayer] eq $metal ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : [continue] }
    }]
  }
  foreach box [dict get $master_shapes $name] {
    lassign [place_box $inst $width $height {*}$box] x0 y0 x1 y1
    judge $x0 $y0 $x1 $y1 "[$inst getName] ($name)"
  }
}
if { $partition_shapes ne "" && $partition_count == 0 } { finish FAIL "compliance $level: no instance of $partition_master to place its shapes in" }

if { $metal5_out ne "" } {
  set out [open $metal5_out w]
  puts $out "partition [$block getName] dbu $dbu die [$die xMin] [$die yMin] [$die xMax] [$die yMax] shapes [llength $exported]"
  puts $out [join $exported \n]
  close $out
}

puts $report ""
puts $report "RESERVED $reserved_layer TRACKS"
puts $report "tracks every $reserved_pitch um from y = $reserved_offset um in die coordinates, wire width $reserved_width um"
puts $report "$reserved_layer shapes judged: $judged (partition copies: $partition_count)"
puts $report "shapes on a reserved track: [dict get $blocked on]"
foreach line [dict get $blocked_examples on] { puts $report "  $line" }
puts $report "shapes within spacing of a reserved track: [dict get $blocked beside]"
foreach line [dict get $blocked_examples beside] { puts $report "  $line" }
if { $judged == 0 } { lappend failures "no $reserved_layer shape was found" }
set total_blocked [expr { [dict get $blocked on] + [dict get $blocked beside] }]
if { $total_blocked > 0 } { lappend failures "$total_blocked $reserved_layer shapes on or beside reserved tracks" }

# VERDICT
set figures "[llength $trunks] trunks with [llength $strays] segments below Metal4, $padded padded cells with [llength $crowded] crowded, $judged $reserved_layer shapes with $total_blocked on reserved tracks"
puts $report ""
if { [llength $failures] > 0 } {
  puts $report "FAIL [join $failures {; }]"
  close $report
  finish FAIL "compliance $level: [join $failures {; }] ($figures)"
}
puts $report "PASS"
close $report
finish PASS "compliance $level: $figures"

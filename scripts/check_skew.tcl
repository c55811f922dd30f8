set report_file $::env(SKEW_REPORT)
set netlist_file $::env(SKEW_CHANNEL_NETLIST)
set limit $::env(SKEW_LIMIT)
set corners { slow fast }
set groups { top u_chan0 u_chan1 u_chan2 u_chan3 }

proc finish { verdict message } {
  puts "$verdict $message"
  exit [expr { $verdict eq "PASS" ? 0 : 1 }]
}

foreach path [list $report_file $netlist_file] {
  if { ![file readable $path] } { finish FAIL "sample clock skew: $path is missing" }
}

# FLOPS IN THE PARTITION
# Every flop of each copy must have been measured, since the measure passes over pins without an arrival.
set channel [open $netlist_file]
set flops [regexp -all -line {^\s*sg13g2_s?df\w*\s} [read $channel]]
close $channel
if { $flops == 0 } { finish FAIL "sample clock skew: no flop found in $netlist_file" }

# MEASURED FIGURES
set registers [dict create]
set skews [dict create]
set source [open $report_file]
foreach line [split [read $source] \n] {
  if { [regexp {^(\w+) (\w+)\s+registers\s+(\d+) latency} $line -> corner group count] } {
    dict set registers $corner $group $count
  } elseif { [regexp {^(\w+) (\w+)\s+registers\s+(\d+) skew ([0-9.]+) \(latency midway\), ([0-9.]+) \(late\), ([0-9.]+) \(late max less early min\)} \
      $line -> corner group count midway late widest] } {
    dict set skews $corner $group [list $count $midway $late $widest]
  }
}
close $source

# JUDGEMENT
# The widest figure, the latest arrival less the earliest one with derates, is held to the limit.
set failures {}
set figures {}
foreach corner $corners {
  foreach group $groups {
    if { ![dict exists $registers $corner $group] } {
      finish FAIL "sample clock skew: $report_file has no $group registers at the $corner corner"
    }
    set count [dict get $registers $corner $group]
    if { $group ne "top" && $count != $flops } {
      finish FAIL "sample clock skew: $group has $count registers measured at the $corner corner, its netlist $flops flops"
    }
    if { $count == 0 } { finish FAIL "sample clock skew: no $group register measured at the $corner corner" }
  }
  if { ![dict exists $skews $corner all] } { finish FAIL "sample clock skew: $report_file has no skew over all registers at the $corner corner" }
  lassign [dict get $skews $corner all] count midway late widest
  set expected [tcl::mathop::+ {*}[lmap group $groups { dict get $registers $corner $group }]]
  if { $count != $expected } { finish FAIL "sample clock skew: $count registers in the $corner total, $expected in its groups" }
  lappend figures [format "%s %.3f ns (%d registers; midway %.3f, late %.3f)" $corner $widest $count $midway $late]
  if { $widest > $limit } { lappend failures [format "%s %.3f ns" $corner $widest] }
}

if { [llength $failures] > 0 } {
  finish FAIL "sample clock skew over the limit of $limit ns: [join $failures {, }]; [join $figures {, }]"
}
finish PASS "sample clock skew within $limit ns at every corner: [join $figures {, }]"

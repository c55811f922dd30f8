set block [ord::get_db_block]
set strip [ord::microns_to_dbu 40]
set die_right [[$block getDieArea] xMax]

# DEFAULTS
# Chain k runs from scan_in[scan_first_chain + k] to scan_out[scan_first_chain + k]. A level
# with several clocks passes the flops of one clock in scan_flops.
if { ![info exists scan_first_chain] } { set scan_first_chain 0 }
if { ![info exists scan_flops] } {
  set scan_flops [lmap inst [$block getInsts] {
    if { [[$inst getMaster] findMTerm SCD] eq "NULL" } { continue }
    set inst
  }]
}

# ORDER
# Flops are taken in vertical strips from the east edge, up one strip and down the next, and the
# order is cut into chains of equal length. A level may pass scan_groups, a group number for
# some flops: each group is then taken after the flops without one, in the same strips.
if { ![info exists scan_groups] } { set scan_groups [dict create] }
set keyed {}
foreach inst $scan_flops {
  lassign [$inst getLocation] x y
  set column [expr { ($die_right - $x) / $strip }]
  set group [expr { [dict exists $scan_groups [$inst getName]] ? [dict get $scan_groups [$inst getName]] : 0 }]
  lappend keyed [list $group $column [expr { $column % 2 ? -$y : $y }] $inst]
}
set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] { lindex $item 3 }]
set length [expr { ([llength $order] + $scan_chains - 1) / $scan_chains }]

proc output_net { inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

for { set index 0 } { $index < $scan_chains } { incr index } {
  set flops [lrange $order [expr { $index * $length }] [expr { ($index + 1) * $length - 1 }]]
  set chain [expr { $scan_first_chain + $index }]
  # A chain never ends on the first stage of a synchronizer, which the crossing check fails.
  while { [string match $sync_first_stage [[lindex $flops end] getName]] } {
    set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    set iterm [$inst findITerm SCD]
    $iterm disconnect
    $iterm connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the scan output low; the tie cell goes with its net.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if { $tied ne "NULL" } {
    foreach iterm [$tied getITerms] {
      if { [[$iterm getMTerm] getIoType] eq "OUTPUT" } { odb::dbInst_destroy [$iterm getInst] }
    }
    if { [llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0 } { odb::dbNet_destroy $tied }
  }
  $port connect $previous
  puts "scan chain $chain: [llength $flops] flops, ends at [[lindex $flops end] getName]"
}

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } { error "the scan_en port has no net" }

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_twins $master_name] } { continue }
  set twin [[ord::get_db] findMaster [dict get $scan_twins $master_name]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } { lappend connections [[$iterm getMTerm] getName] $net }
  }
  # The twin keeps the flop's name, which the equivalence check pairs by. SCD stays open until
  # the chains are stitched.
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach { pin net } $connections { [$inst findITerm $pin] connect $net }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

set plain [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^sg13g2_df}]]
if { $plain > 0 } { error "$plain flops have no scan twin" }
puts "scan swap: $swapped flops replaced"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of each gate that it infers low. Every gate is held open by
# scan_en instead, so that each flop behind a gate shifts. Tie cells left without a load go.
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } { continue }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if { $net eq $scan_enable } { continue }
  if { $net ne "NULL" } { lappend ties $net }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
}
set removed 0
foreach net [lsort -unique $ties] {
  set loads 0
  foreach iterm [$net getITerms] { if { [$iterm isInputSignal] } { incr loads } }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 } { continue }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if { ![string match sg13g2_tiel* [[$driver getMaster] getName]] } {
      error "clock gate test enable [$net getName] is driven by [$driver getName], not a tie cell"
    }
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan swap: $joined clock gate test enables joined to scan_en, $removed tie cells removed"

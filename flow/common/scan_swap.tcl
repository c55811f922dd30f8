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

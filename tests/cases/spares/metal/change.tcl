# The new nets and pin moves of the patch list beside this edit, applied to the connections only.
# Wires are left as they are, since the check reads no wire.
source scripts/patch_list.tcl
set patch [file join [file dirname [info script]] change.txt]
foreach line [read_patch_list $patch] {
  lassign $line number keyword
  if { $keyword eq "new" } { odb::dbNet_create $block [lindex $line 2] }
}
foreach line [read_patch_list $patch] {
  lassign $line number keyword name pin old_net new_net
  if { $keyword ne "move" } { continue }
  set iterm [[find_inst $name] findITerm $pin]
  if { $iterm eq "NULL" } { error "$patch line $number: $name has no pin $pin" }
  set net [$iterm getNet]
  set current [expr { $net eq "NULL" ? "-" : [$net getName] }]
  if { $current ne $old_net } { error "$patch line $number: $name/$pin is on $current, not $old_net" }
  set target [$block findNet $new_net]
  if { $target eq "NULL" } { error "$patch line $number: no net $new_net" }
  if { $net ne "NULL" } { $iterm disconnect }
  $iterm connect $target
}
puts "planted: the connections of $patch"

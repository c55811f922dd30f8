set design_top $::env(FLOW_TOP)
set out $::env(FLOW_BUILD)/edit
read_db $::env(ECO_START)
set block [ord::get_db_block]

# KEEP FLAGS OF THE START
# The load stage gives them back, so that every cell and net keeps the flag that release 2.0 gave it.
set keep [open $out/keep.txt w]
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } { puts $keep "inst [$inst getName]" }
}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } { puts $keep "net [$net getName]" }
}
close $keep

# PATCH
proc patch_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } { error "patch names net $name, which the design lacks" }
  return $net
}
set moves {}
foreach line [split [read [open $::env(ECO_PATCH)]] \n] {
  set fields [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  switch -- [lindex $fields 0] {
    move { lappend moves [lrange $fields 1 4] }
    new {
      if { [$block findNet [lindex $fields 1]] ne "NULL" } { error "new net [lindex $fields 1] exists already" }
      odb::dbNet_create $block [lindex $fields 1]
    }
  }
}

# PINS
# Only the cells and nets that a move touches lose their keep flag, and only while it is made.
set released {}
foreach move $moves {
  lassign $move inst_name pin old new
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } { error "patch names cell $inst_name, which the design lacks" }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } { error "cell $inst_name has no pin $pin" }
  set net [$iterm getNet]
  set current [expr { $net eq "NULL" ? "-" : [$net getName] }]
  if { $current ne $old } { error "$inst_name/$pin is on $current, not on $old as the patch says" }
  set objects [list $inst [patch_net $new]]
  if { $net ne "NULL" } { lappend objects $net }
  foreach object $objects {
    if { [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend released $object
      puts "keep flag off [$object getName]"
    }
  }
  if { $net ne "NULL" } { $iterm disconnect }
  $iterm connect [patch_net $new]
  puts "moved $inst_name/$pin from $old to $new"
}
foreach object [lsort -unique $released] {
  $object setDoNotTouch 1
  puts "keep flag on [$object getName]"
}

write_def $out/$design_top.def

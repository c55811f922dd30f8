read_db $::env(SPARES_GOOD)
set block [ord::get_db_block]

# Edits reach cells and nets kept from repair, so their flags are cleared. The check does not read them.
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

# Bus brackets in a name may be stored with or without escapes.
proc find_inst { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if { $inst ne "NULL" } { return $inst }
  set plain [string map {\\ {}} $name]
  foreach inst [$block getInsts] {
    if { [string map {\\ {}} [$inst getName]] eq $plain } { return $inst }
  }
  error "no instance $name"
}

proc pin_net { name pin } {
  set iterm [[find_inst $name] findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } { error "$name/$pin has no net" }
  return [$iterm getNet]
}

proc cluster_centre { cluster } {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match spare_c${cluster}_* [$inst getName]] } { continue }
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
    [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
}

proc delete_cluster { cluster } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_c${cluster}_* [$inst getName]] } { odb::dbInst_destroy $inst }
  }
}

proc clusters { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^spare_c([0-9]{3})_} [$inst getName] -> cluster] } { lappend found $cluster }
  }
  lsort -unique $found
}

source $::env(SPARES_EDIT)
write_db $::env(SPARES_BAD)

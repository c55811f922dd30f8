set design_top $::env(FLOW_TOP)
set out $::env(FLOW_BUILD)/drop

# LAYOUT
# Only the power table below gives the cells their current, so no timing view is read. With the
# views loaded, the rail currents of the same layout came out about 1.4 times those of the sign-off.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS) $::env(FLOW_BLOCK_LEFS)] { read_lef $lef }
read_def $::env(FLOW_BUILD)/final/$design_top.def
set block [ord::get_db_block]
file mkdir $out/ir $out/layout
write_db $out/layout/final.odb
write_def $out/layout/final.def

# INSTANCE POWER
# Each instance takes its power from the table of a sign-off power run. One that the table does
# not name with the same master takes the mean of its master there, because every layout run
# names its tree and repair cells afresh, and a master that the table lacks takes the table's mean
# power per area of core cells.
set table [open $::env(DROP_POWER)]
if { [lrange [split [gets $table] \t] 0 1] ne {instance cell} } { error "$::env(DROP_POWER) is not a table of instance power" }
set named [dict create]
set masters [dict create]
set core_watts 0.0
set core_area 0.0
set dbu [$block getDbUnitsPerMicron]
while { [gets $table line] >= 0 } {
  lassign [split $line \t] name master - - - watts
  dict set named $name [list $master $watts]
  dict lappend masters $master $watts
  set cell [[ord::get_db] findMaster $master]
  if { $cell ne "NULL" && [string match CORE* [$cell getType]] } {
    set core_watts [expr { $core_watts + $watts }]
    set core_area [expr { $core_area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu) }]
  }
}
close $table
dict for { master values } $masters { dict set masters $master [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] }
set density [expr { $core_watts / $core_area }]

set found 0
set averaged 0
set by_area 0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  set master [$cell getName]
  if { [string match sg13g2_fill_* $master] } { continue }
  set name [string map {\\ {}} [$inst getName]]
  if { [dict exists $named $name] && [lindex [dict get $named $name] 0] eq $master } {
    set watts [lindex [dict get $named $name] 1]
    incr found
  } elseif { [dict exists $masters $master] } {
    set watts [dict get $masters $master]
    incr averaged
  } elseif { [string match CORE* [$cell getType]] } {
    set watts [expr { $density * [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu) }]
    incr by_area
  } else {
    error "$::env(DROP_POWER) has no power for the block $master"
  }
  psm::set_inst_power $inst [sta::cmd_scene] [expr { max($watts, 0.0) }]
}

# DROP AND CURRENT
# The grid is fed over its TopMetal2 supply pins. The currents go beside the layout, where the
# current-density check reads them.
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report [open $out/drop.rpt w]
puts $report "instance power from $::env(DROP_POWER): $found instances by name, $averaged by the mean of their master, $by_area by area"
close $report
foreach net { VDD VSS } {
  analyze_power_grid -net $net -voltage_file $out/ir/$net.voltage.csv -enable_em -em_outfile $out/ir/$net.current.csv
}

# Every instance of one stage's database, with its master and area, for the growth table.
read_db $::env(INVENTORY_DB)
set report [open $::env(INVENTORY_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  puts $report [format "%s %s %.4f" [$inst getName] [$master getName] [expr { [$master getWidth] * [$master getHeight] / 1e6 }]]
}
close $report

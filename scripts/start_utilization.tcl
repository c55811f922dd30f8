set level $::env(UTIL_LEVEL)
set layout $::env(UTIL_LAYOUT)
set planned $::env(UTIL_PLANNED)
set tolerance $::env(UTIL_TOLERANCE)

proc finish { verdict message } {
  puts "$verdict starting utilization $::level: $message"
  exit [expr { $verdict eq "PASS" ? 0 : 1 }]
}

if { ![file readable $layout] } { finish FAIL "$layout is missing" }
if { [file extension $layout] eq ".def" } {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] { read_lef $lef }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# Every standard cell of the scan-replaced netlist, before placement adds padding, repair or fill.
set cell_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_SPACER" } { continue }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  incr cells
  if { [string match sg13g2_sdf* [$master getName]] } { incr flops }
}
if { $cells == 0 } { finish FAIL "$layout holds no standard cell" }

# FREE AREA
# Rows are cut around every macro and its halo, so their sites are the core outside both.
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr { $row_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight] }]
}
if { $row_area == 0 } { finish FAIL "$layout has no rows" }

set utilization [expr { 100.0 * $cell_area / $row_area }]
set figures [format "%.1f%% (%d cells, %d scan flops, %.0f um2 over %.0f um2 of rows), planned %.1f%%" \
  $utilization $cells $flops [expr { $cell_area / $dbu / $dbu }] [expr { $row_area / $dbu / $dbu }] $planned]
if { abs($utilization - $planned) > $tolerance } {
  finish FAIL "$figures, more than $tolerance points away"
}
finish PASS $figures

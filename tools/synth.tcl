proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
set_thread_count [setting SYNTH_THREADS 1]
# Cells first, since the first library sets the units; macros and hardened blocks last.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}$::env(SYNTH_LIBS) {*}[setting SYNTH_BLOCK_LIBS]
read_lef -tech $::env(TECH_LEF)
read_lef {*}[setting SYNTH_LEFS]

# DESIGN RULES
# Registers keep the names and polarity of the source, so that the equivalence check and the
# sign-off's register checks pair them one to one.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers
set_tie_cells -per_port
set_port_buffer -none
set_layout_estimate -no_port_buffers

# SOURCES
set options [list -top $top]
foreach dir [setting SYNTH_INCLUDES] { lappend options -include $dir }
foreach module [setting SYNTH_BLACKBOXES] { lappend options -blackbox $module }
read_rtl {*}$options {*}$::env(SYNTH_SOURCES)
foreach module [setting SYNTH_KEEP] { set_keep_hierarchy -in_place $module }

# CONSTRAINTS
read_sdc -read_dir [setting SYNTH_SDC_DIR [file dirname $::env(SYNTH_SDC)]] $::env(SYNTH_SDC)

# CLOCK GATING
# On in the released flow: SYNTH_CLOCK_GATING names the fewest bits that share a gate, and the
# enables of those banks become latch-based gates of the library, except behind a gate that the
# RTL already places. Their test enable is tied low here and joined to scan_en by the layout's
# scan stage. SYNTH_CLOCK_GATING_MAX_BITS, where set, is the most bits behind one gate.
set gating_bits [setting SYNTH_CLOCK_GATING]
if { $gating_bits ne "" } {
  set options [list -cells sg13g2_slgcp_1 -min_bits $gating_bits -not_behind_gates]
  set max_bits [setting SYNTH_CLOCK_GATING_MAX_BITS]
  if { $max_bits ne "" } { lappend options -max_bits $max_bits }
  set except [setting SYNTH_CLOCK_GATING_EXCEPT]
  if { $except ne "" } { lappend options -except $except }
  set_clock_gating {*}$options
}

# BUILD
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages
write_hints $out/hints
write_netlist -flat $out/$top.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/drv.rpt

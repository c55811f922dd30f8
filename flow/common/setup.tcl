set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
define_corners slow fast
foreach lib $::env(LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(LIBS_FAST) { read_liberty -corner fast $lib }
# Hardened blocks, where a level holds them
if { [info exists ::env(FLOW_BLOCK_LIBS_SLOW)] } {
  foreach lib $::env(FLOW_BLOCK_LIBS_SLOW) { read_liberty -corner slow $lib }
  foreach lib $::env(FLOW_BLOCK_LIBS_FAST) { read_liberty -corner fast $lib }
}

# DESIGN
if { [file extension $design_input] eq ".v" } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) { read_lef $lef }
  if { [info exists ::env(FLOW_BLOCK_LEFS)] } {
    foreach lef $::env(FLOW_BLOCK_LEFS) { read_lef $lef }
  }
  read_verilog $design_input
  link_design $design_top
} else {
  read_db $design_input
}

# CONSTRAINTS
# The scan controls stay free in layout, so that shift paths get hold repair too.
set ::scan_controls_free 1
read_sdc $::env(FLOW_SDC)

# WIRES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
# The platform's via values are a tenth of the kit's, which extraction uses.
foreach { via ohms } { Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2 } {
  set_layer_rc -via $via -resistance [expr { $ohms / 1000.0 }]
}

# SLEW
# Edges over 1 ns leave the timing at the mercy of small load errors, and extracted slack fell
# 0.6 ns below the global-route estimate through such nets, so layout repairs keep under it.
set_max_transition 1.0 [current_design]

# CELLS
# Scan twins enter only by the swap, delay cells only by hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

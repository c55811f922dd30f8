set design_top $::env(FLOW_TOP)
set out $::env(FLOW_BUILD)/route
set_thread_count $::env(FLOW_THREADS)

# SCRATCH DESIGN
# Every wire of the design is fixed in this copy, so the router only adds wire to the patch's nets and
# moves nothing else. The new wire is taken back into the patched design by name.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
foreach lef $::env(FLOW_BLOCK_LEFS) { read_lef $lef }
read_def $::env(ECO_SCRATCH)

# ROUTE
# Metal5 and the layers above keep release 2.0's masks.
set_routing_layers -signal Metal2-Metal4
global_route
detailed_route -output_drc $out/route_drc.rpt -verbose 1
write_def $out/$design_top.def

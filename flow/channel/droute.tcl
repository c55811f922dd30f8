set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/groute/$design_top.odb
set out $::env(FLOW_BUILD)/droute
source flow/common/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# RULES OF THE MASK SET
source $::env(FLOW_BUILD)/rules/rules.tcl
source flow/common/trunks.tcl

# DETAILED ROUTE
# The router follows the global routes of the stage before and cures the antenna violations
# that are left at its end.
set_routing_layers -signal Metal2-Metal5
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $out/route_drc.rpt -verbose 1

# TRUNKS BELOW METAL4
reroute_trunk_strays $out/route_drc.rpt

# CHECKS
check_antennas -report_file $out/antenna.rpt
check_placement

write_db $out/$design_top.odb

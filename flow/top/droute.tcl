set design_top $::env(FLOW_TOP)
set design_input $::env(FLOW_BUILD)/groute/$design_top.odb
set out $::env(FLOW_BUILD)/droute
source flow/common/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# RULES OF THE MASK SET
source $::env(FLOW_BUILD)/rules/rules.tcl
source flow/top/band.tcl
source flow/common/trunks.tcl
hold_trunk_layers
source flow/top/mouth.tcl
hold_mouth_layers
set_routing_layers -signal Metal2-Metal5

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $out/route_drc.rpt -verbose 1

# ANTENNA REPAIR
# The router leaves some long wires over the antenna ratio. Each round puts diodes on them, makes
# room and routes the touched nets again, up to three rounds.
for { set round 1 } { $round <= 3 } { incr round } {
  set violations [check_antennas -report_file $out/antenna_$round.rpt]
  puts "antenna round $round: $violations nets"
  if { $violations == 0 } { break }
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 20
  adopt_band_cells
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $out/route_drc.rpt -verbose 1
}

# TRUNKS BELOW METAL4
# The top's register tree runs one trunk 650 um down the south channel to the sample output
# registers, whose leaves took six rounds to lift clear of the climb.
reroute_trunk_strays $out/route_drc.rpt 10

# CHECKS
check_antennas -report_file $out/antenna.rpt
check_placement

write_db $out/$design_top.odb

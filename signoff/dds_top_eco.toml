# Release 1.1: the RING_LOW change taken as an ECO on the routed top of release 1.0, under the same limits.
include = ["signoff/dds_top.limits.toml", "signoff/dds_top.common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/dds_top.v"
def = "build/eco/final/dds_top.def"
gds = "build/eco/final/dds_top.gds"

# START DATABASE
# Release 1.0's routed top. Only the cones of the changed registers may differ.
[frozen]
start = "build/dds_top/final/dds_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

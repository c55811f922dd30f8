# Modes, budgets, macros and crossings stand in a file of their own, which a later configuration of the same top can include.
include = ["signoff/dds_top.limits.toml", "signoff/dds_top.common.toml"]
design = "design.json"

[files]
synth = "build/dds_top/synth/dds_top.v"
def = "build/dds_top/final/dds_top.def"
gds = "build/dds_top/final/dds_top.gds"

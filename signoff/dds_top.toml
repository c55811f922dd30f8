# Modes, budgets, macros and crossings are common to release 1.0 and the ECO of release 1.1.
include = ["signoff/dds_top.limits.toml", "signoff/dds_top.common.toml"]
design = "design.json"

[files]
synth = "build/dds_top/synth/dds_top.v"
def = "build/dds_top/final/dds_top.def"
gds = "build/dds_top/final/dds_top.gds"

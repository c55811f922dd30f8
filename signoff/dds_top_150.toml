# Budgets, macros and crossings that both grades share stand in a file of their own.
include = ["signoff/dds_top_150.limits.toml", "signoff/dds_top.common.toml"]
design = "designs/dds_top_150.json"

[files]
synth = "build/dds_top/synth/dds_top.v"
def = "build/dds_top/final/dds_top.def"
gds = "build/dds_top/final/dds_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dds_top.func_150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dds_top.shift_150.sdc"]

# SCAN PORTS
# The scan ports keep the shift mode's share of the period in mission use.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.667]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.667]

# PARTITION
[[macro]]
name = "dds_channel"
lef = "build/dds_channel/views/dds_channel.lef"
gds = "build/dds_channel/final/dds_channel.gds"
lib = { slow = "build/dds_channel/views/dds_channel_slow.lib", typical = "build/dds_channel/views/dds_channel_typ.lib", fast = "build/dds_channel/views/dds_channel_fast.lib" }
report = "build/signoff/dds_channel_150.whole/report.json"

# POWER
# Each partition draws what its own sign-off run measured on the workload, rounded up to 0.1 mW, so
# the top's drop and power count it.
[power]
macro_mw = { dds_channel = 16.6 }

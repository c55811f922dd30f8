include = ["signoff/dds_channel.limits.toml", "signoff/dds_channel.common.toml"]
design = "designs/dds_channel.json"

[files]
synth = "build/dds_channel/synth/dds_channel.v"
def = "build/dds_channel/final/dds_channel.def"
gds = "build/dds_channel/final/dds_channel.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dds_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dds_channel.shift.sdc"]

# PORT BUDGETS
# Every functional port is registered at the pin on both sides, and the top drives the reset from its
# synchronizer's last flop. Each side gets 40% of the sample period and 20% stays as margin, so the
# partition sees 60% of the period (4.444 ns) outside it. Shift keeps the same delays, because the
# functional inputs still reach the scan flops' data pins there.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "upd_*"
input_ns = [0.0, 4.444]

[[timing.port]]
name = "time_zero"
input_ns = [0.0, 4.444]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.444]

[[timing.port]]
name = "fifo_afull"
output_ns = [0.0, 4.444]

[[timing.port]]
name = "chan_idle"
output_ns = [0.0, 4.444]

[[timing.port]]
name = "sample*"
output_ns = [0.0, 4.444]

[[timing.port]]
name = "late_count*"
output_ns = [0.0, 4.444]

[[timing.port]]
name = "apply_now_count*"
output_ns = [0.0, 4.444]

# The scan ports keep the shift mode's share of the period in mission use.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.704]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.704]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]


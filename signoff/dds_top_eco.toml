# Release 2.1: the metal-only change of release 2.0's routed top, under the same limits.
include = ["signoff/dds_top.limits.toml", "signoff/dds_top.common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/dds_top.v"
def = "build/eco/final/dds_top.def"
gds = "build/eco/final/dds_top.gds"

# START DATABASE
# Release 2.0's routed top, rebuilt from the head. The change uses spare cells that are already placed and only
# rewires them, so every cell, its place, the clock tree and every layer from Via4 up stay as they are; only
# Metal1 to Metal4 and Via1 to Via3 may differ.
[frozen]
start = "build/dds_top/final/dds_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = """Release 2.1 is cut on the Metal1 to Metal4 and Via1 to Via3 masks alone. The spare cells of cluster 011 and
the pair of revision bit 0 change their connections; no cell is added, removed, resized or moved."""

# TARGETS OF THE CHANGE
# Bounds from eco/metal.txt, before layout: no cell changes, and only the 16 nets that the patch names (six new,
# six cut and the nets that gain a pin) change their wire or pins.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16

# Release 2.1: the metal-only change of release 2.0's routed top, under the same limits.
include = ["signoff/dds_top.limits.toml", "signoff/dds_top.common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/dds_top.v"
def = "build/eco/final/dds_top.def"
gds = "build/eco/final/dds_top.gds"

# START DATABASE
# Release 2.0's routed top, rebuilt from the head. The change uses spare cells that are already placed and only
# rewires them, so every cell, its place, the clock tree and every layer from Metal5 up stay as they are.
[frozen]
start = "build/dds_top/final/dds_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"]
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

import os
import pya

# Inputs come as klayout -rd variables: def_file, gds_out, map_file, lefs and gds_files
# (lists separated by spaces) and top.
lef_files = lefs.split()
layout_files = gds_files.split()

# DEF WITH CELL LAYOUTS
# The reader takes each macro's layout from the GDS files and its abstract from LEF only where
# no layout is given, which then counts as a fault below.
config = pya.LEFDEFReaderConfiguration()
config.map_file = map_file
config.lef_files = lef_files
config.macro_layout_files = layout_files
config.macro_resolution_mode = 0
config.read_lef_with_def = False
config.produce_pins = True
config.produce_labels = True
config.produce_lef_pins = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
options = pya.LoadLayoutOptions()
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit(f"stream: no cell {top} in {def_file}")

# EMPTY CELLS
# A cell that is used but has no shapes came from an abstract, not a layout.
empty = []
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
if empty:
    raise SystemExit("stream: cells without layout: " + " ".join(sorted(empty)))

# WRITE
# Only the design's own tree is written, not the rest of the cell libraries. The file carries no time
# stamp, so that a rebuild of the same layout gives the same bytes.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top_cell.cell_index())
layout.write(gds_out, save)
print(f"stream: wrote {gds_out}")

# CELL CHANGES BETWEEN TWO LAYOUTS
# A routed DEF against the one it was changed from: the final layout in grey, added cells in red
# and the places of removed cells in blue.
CHANGES_START ?=
CHANGES_FINAL ?=
CHANGES_PICTURE ?= $(BUILD)/changes/cells.png
HELP_TARGETS += changes-picture

.PHONY: changes-picture
changes-picture: scripts/eco_picture.py
	@test -n "$(CHANGES_START)" && test -n "$(CHANGES_FINAL)" || { echo "FAIL cell changes: give both routed DEFs as CHANGES_START and CHANGES_FINAL"; exit 1; }
	mkdir -p $(dir $(CHANGES_PICTURE))
	$(PYTHON_EXE) scripts/eco_picture.py --start $(CHANGES_START) --final $(CHANGES_FINAL) \
	  --lef $(CELL_LEF) $(SRAM_LEFS) $(wildcard $(CHANNEL_LEF)) --output $(CHANGES_PICTURE) --scale 0.5

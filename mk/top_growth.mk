# CELL GROWTH OF THE TOP
# Every stage's instances, from the floorplan's synthesized netlist to the routed layout, by class
# and net group.
GROWTH_OUT := $(BUILD)/growth
GROWTH_STAGES := floorplan scan chains spares place cts groute droute eco final
HELP_TARGETS += top-growth

.PHONY: top-growth
top-growth: $(TOP_BUILD)/final/$(TOP).def
	mkdir -p $(GROWTH_OUT)
	@for stage in $(GROWTH_STAGES); do \
	  INVENTORY_DB=$(TOP_BUILD)/$$stage/$(TOP).odb INVENTORY_OUT=$(GROWTH_OUT)/$$stage.insts \
	    $(call pnr_run,flow/top/inventory.tcl,$(GROWTH_OUT)/$$stage.log) || { tail -5 $(GROWTH_OUT)/$$stage.log; exit 1; }; \
	done
	python3 scripts/cell_growth.py --inventories $(GROWTH_OUT) --def $< | tee $(GROWTH_OUT)/growth.md

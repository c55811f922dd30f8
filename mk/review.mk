# OFF-GRID PIN CORNERS OF THE KIT'S SRAM
REVIEW_OUT ?= $(BUILD)/review
REVIEW_CPUS ?= 2
SRAM_1P_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x16_c2_bm_bist.gds
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
HELP_TARGETS += sram-offgrid sram-offgrid-deck

.PHONY: sram-offgrid sram-offgrid-deck

sram-offgrid:
	@mkdir -p $(REVIEW_OUT)
	taskset -c $(REVIEW_CPUS) $(PYTHON_EXE) scripts/sram_offgrid.py $(SRAM_1P_GDS) \
	  $(BUILD)/dds_channel/final/dds_channel.gds $(BUILD)/dds_top/final/dds_top.gds | tee $(REVIEW_OUT)/sram_offgrid.txt; \
	  exit $${PIPESTATUS[0]}

# The kit's off-grid table alone on the macro. The runner exits 1 on any marker, so the target
# ignores that code and needs the deck's completion line, then counts the markers by rule.
sram-offgrid-deck:
	@rm -rf $(REVIEW_OUT)/drc_sram && mkdir -p $(REVIEW_OUT)/drc_sram
	-taskset -c $(REVIEW_CPUS) $(PYTHON_EXE) $(KIT_DRC) --path $(SRAM_1P_GDS) --table offgrid --no_density \
	  --run_dir $(abspath $(REVIEW_OUT))/drc_sram > $(REVIEW_OUT)/drc_sram.log 2>&1
	@grep 'completed in' $(REVIEW_OUT)/drc_sram.log
	@report=$$(ls $(REVIEW_OUT)/drc_sram/*.lyrdb) && \
	  { grep -o '<category>[^<]*</category>' $$report || true; } | sort | uniq -c

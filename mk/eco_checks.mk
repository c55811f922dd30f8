# RELEASE 1.1: SIGN-OFF AND THE PROJECT'S CHECKS ON THE ECO
# The ECO's routed top is judged like the released one. The partition, its views and the starting
# floorplan are release 1.0's, so the partition's checks and the starting utilization are not run again.
ECO_FINAL := $(ECO_BUILD)/final
ECO_OWN := $(ECO_BUILD)/owncheck
HELP_TARGETS += signoff-whole-dds_top_eco eco-own-checks eco-gate-checks eco-signoff-design

.PHONY: signoff-whole-dds_top_eco eco-own-checks eco-gate-checks eco-signoff-design \
  eco-flat-timing eco-skew eco-compliance eco-tm2 eco-current-density

# LOCK AND DESIGN DESCRIPTION OF THE PATCHED COPY
eco-signoff-design: eco-src
	signoff run -j $(SIGNOFF_CORES) signoff/dds_top_eco.toml --only lock,design --out $(SIGNOFF_OUT)/dds_top_eco.design

# WHOLE SIGN-OFF
# The ECO starts from release 1.0's routed top, which is built and signed off first.
signoff-whole-dds_top_eco: signoff-whole-dds_top eco-src $(ECO_FINAL)/dds_top.gds
	signoff run -j $(SIGNOFF_WHOLE_CORES) signoff/dds_top_eco.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/dds_top_eco.whole

# GATE-LEVEL CHECKS
# Scan shift through every chain and known control outputs after reset, on the ECO's routed netlist.
eco-gate-checks:
	@$(MAKE) --no-print-directory GATE_NETLIST_dds_top=$(ECO_FINAL)/dds_top.v GATE_DIR=$(ECO_BUILD)/checks/gate \
	  scan-shift-dds_top xcheck-dds_top

# OWN CHECKS
eco-flat-timing:
	@$(MAKE) --no-print-directory OWN_OUT=$(ECO_OWN) FLAT_TOP_FINAL=$(ECO_FINAL) own-flat-timing

eco-skew:
	@mkdir -p $(ECO_BUILD)/skew
	@$(own_pinned) env FLOW_TOP=$(TOP) FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(TOP_SDC) FLOW_THREADS=$(OWN_THREADS) \
	  CHANNEL_NETLIST_FINAL=$(CHANNEL_FINAL)/dds_channel.v CHANNEL_SPEF_PREFIX=$(CHANNEL_FINAL)/dds_channel \
	  $(call pnr_run,flow/top/skew.tcl,$(ECO_BUILD)/skew/skew.log) \
	  || { tail -n 5 $(ECO_BUILD)/skew/skew.log; echo "FAIL sample clock skew: the measure stopped, see $(ECO_BUILD)/skew/skew.log"; exit 1; }
	@$(call skew_judge,$(ECO_BUILD)/skew/skew.rpt)

# The partition's Metal5 shapes come from release 1.0's own compliance run, which writes them.
ECO_PARTITION_METAL5 := $(BUILD)/owncheck/compliance/dds_channel.metal5

eco-compliance: $(ECO_PARTITION_METAL5)
	@mkdir -p $(ECO_OWN)/compliance
	@$(call compliance_run,dds_top,$(ECO_FINAL)/dds_top.odb,$(BUILD)/dds_top/rules,$(COMPLIANCE_CLOCKS_dds_top),$(ECO_BUILD)/compliance.rpt,$(ECO_OWN)/compliance/dds_top.log,COMPLIANCE_PARTITION_METAL5=$(ECO_PARTITION_METAL5) $(COMPLIANCE_TOP_EXTRA))

$(ECO_PARTITION_METAL5):
	@$(MAKE) --no-print-directory own-compliance

eco-tm2:
	@mkdir -p $(ECO_OWN)/tm2
	@$(call tm2_run,$(ECO_FINAL)/dds_top.gds,dds_top,$(ECO_OWN)/tm2/dds_top.rpt,$(TM2_EXPECT_dds_top))

eco-current-density:
	@mkdir -p $(ECO_OWN)/em
	@$(call em_run,dds_top,$(SIGNOFF_OUT)/dds_top_eco.whole,$(ECO_OWN)/em/dds_top.rpt,$(ECO_OWN)/em/dds_top.log,$(EM_BLOCK_LEFS_dds_top))

# Each check reports on its own and the first failure does not hide the rest. A key in signoff/pending
# (the target's name with underscores) marks a known miss, as for release 1.0's checks.
ECO_CHECKS := eco-flat-timing eco-skew eco-compliance eco-tm2 eco-current-density

eco-own-checks:
	@failed=0; \
	for check in $(ECO_CHECKS); do \
	  key=$$(echo $$check | tr - _); \
	  row=$$(grep -E "^$$key[[:space:]]" $(PENDING) 2>/dev/null | head -n 1); \
	  if $(MAKE) --no-print-directory $$check; then \
	    if [ -n "$$row" ]; then echo "CHECK FAIL $$key passes while signoff/pending lists it: remove the row"; failed=1; \
	    else echo "CHECK PASS $$key"; fi; \
	  elif [ -n "$$row" ]; then echo "OPEN $$row"; \
	  else echo "CHECK FAIL $$key"; failed=1; fi; \
	done; \
	exit $$failed

# PICTURE
# Release 1.0's routed top with the ECO's new cells in red and the places of its removed cells in blue.
HELP_TARGETS += eco-picture
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/eco_cells.png
$(ECO_BUILD)/eco_cells.png: $(BUILD)/dds_top/final/dds_top.def $(ECO_FINAL)/dds_top.def scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --start $(BUILD)/dds_top/final/dds_top.def --final $(ECO_FINAL)/dds_top.def \
	  --lef $(CELL_LEF) $(SRAM_LEFS) $(CHANNEL_LEF) --output $@ --scale 0.5

# RELEASE 1.1: ECO ON THE ROUTED TOP
# Release 1.0's routed top takes the patched slave by a script. Its database is only read, so that
# make top-gds still rebuilds release 1.0 as it was. The top's own settings are read after this
# file, so prerequisites that name them wait for the second expansion.
.SECONDEXPANSION:
ECO_TOP := dds_top
ECO_RELEASE := $(BUILD)/$(ECO_TOP)
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_START := $(ECO_RELEASE)/final/$(ECO_TOP).odb
ECO_START_NETLIST := $(ECO_RELEASE)/synth/$(ECO_TOP).v
eco_db = $(ECO_BUILD)/$(1)/$(ECO_TOP).odb
HELP_TARGETS += eco-synth eco-cones eco-patch eco-route eco-final eco-gds

# SYNTHESIS
# The same script, constraints and partition view as the top, on the patched sources.
$(ECO_BUILD)/synth/$(ECO_TOP).v: $(ECO_SRC)/.applied $$(TOP_SDC_FILES) $(SYNTH_SCRIPT) $$(CHANNEL_LIB_SLOW)
	rm -rf $(ECO_BUILD)/synth
	mkdir -p $(ECO_BUILD)/synth
	$(top_pinned) $(call synth_run,$(TOP),$(ECO_TOP_RTL),$(TOP_SDC),$(ECO_BUILD)/synth,$(TOP_THREADS),dds_channel,$(CHANNEL_LIB_SLOW),)

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth/$(ECO_TOP).v

# CHANGED CONES
# The registers whose fan-in changed, the new ones and the gates to build, against the netlist that
# release 1.0 was placed from. The bounds stop a patch that has grown past the slave's read and
# write paths: 200 of its 292 registers, and twice the 296 gates of the read mux, decode and
# ring-low compare that the routed start lacks.
ECO_MAX_REGISTERS := 200
ECO_MAX_CELLS := 600
$(ECO_BUILD)/cones/patch.txt: $(ECO_BUILD)/synth/$(ECO_TOP).v $(ECO_START_NETLIST) $(ECO_RELEASE)/final/$(ECO_TOP).v scripts/eco_cones.py
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	$(top_pinned) python3 scripts/eco_cones.py --old $(ECO_START_NETLIST) --new $< --routed $(ECO_RELEASE)/final/$(ECO_TOP).v \
	  --lef $(CELL_LEF) $(SRAM_LEFS) $(CHANNEL_LEF) --liberty $(CELL_LIB_SLOW) --module u_ahb. \
	  --max-registers $(ECO_MAX_REGISTERS) --max-cells $(ECO_MAX_CELLS) \
	  --out $(dir $@)patch.json --text $@ --report $(dir $@)cones.rpt > $(dir $@)cones.log 2>&1 \
	  || (tail -n 5 $(dir $@)cones.log; rm -f $@; exit 1)

.PHONY: eco-cones
eco-cones: $(ECO_BUILD)/cones/patch.txt

# LAYOUT STAGES
# patch edits release 1.0's routed database, eco repairs and routes the touched nets, and final
# writes the views as the top's own final stage does.
ECO_ENV = FLOW_TOP=$(TOP) FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(TOP_SDC) FLOW_THREADS=$(TOP_THREADS) \
  FLOW_BLOCK_LEFS='$(CHANNEL_LEF)' FLOW_BLOCK_LIBS_SLOW='$(CHANNEL_LIB_SLOW)' FLOW_BLOCK_LIBS_FAST='$(CHANNEL_LIB_FAST)' \
  ECO_START=$(ECO_START) ECO_RULES=$(ECO_RELEASE)/rules/rules.tcl ECO_PATCH=$(ECO_BUILD)/cones/patch.txt \
  ECO_START_CELLS=$(ECO_BUILD)/patch/start_cells.txt

$(call eco_db,patch): $(ECO_START) $(ECO_BUILD)/cones/patch.txt flow/eco/patch.tcl flow/eco/places.tcl flow/common/scan_swap.tcl
$(call eco_db,eco): $(call eco_db,patch) flow/eco/route.tcl flow/eco/places.tcl flow/top/band.tcl flow/common/trunks.tcl flow/common/extract.tcl
$(call eco_db,final): $(call eco_db,eco) flow/top/final.tcl flow/common/extract.tcl flow/common/clock_report.tcl

$(call eco_db,patch) $(call eco_db,eco):
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	$(top_pinned) $(ECO_ENV) $(call pnr_run,flow/eco/$(if $(findstring /patch/,$@),patch,route).tcl,$(dir $@)stage.log) \
	  || (tail -n 30 $(dir $@)stage.log; exit 1)

$(call eco_db,final):
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	$(top_pinned) $(ECO_ENV) $(call pnr_run,flow/top/final.tcl,$(dir $@)final.log) || (tail -n 30 $(dir $@)final.log; exit 1)

$(ECO_BUILD)/final/$(ECO_TOP).def: $(call eco_db,final)

.PHONY: eco-patch eco-route eco-final
eco-patch: $(call eco_db,patch)
eco-route: $(call eco_db,eco)
eco-final: $(call eco_db,final)

# GDS
# The same stream rule as release 1.0, on the ECO's DEF.
ECO_GDS := $(ECO_BUILD)/final/$(ECO_TOP).gds
.PHONY: eco-gds
eco-gds: $(ECO_GDS)
$(ECO_GDS): $(ECO_BUILD)/final/$(ECO_TOP).def $$(CHANNEL_FINAL)/dds_channel.gds $$(CHANNEL_LEF) flow/common/stream.py
	$(top_pinned) klayout -zz -r flow/common/stream.py -rd def_file=$< -rd gds_out=$@ -rd top=$(TOP) -rd map_file=$(LAYER_MAP) \
	  -rd lefs='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(abspath $(CHANNEL_LEF))' \
	  -rd gds_files='$(CELL_GDS) $(SRAM_GDS) $(abspath $(CHANNEL_FINAL)/dds_channel.gds)' \
	  > $(ECO_BUILD)/final/stream.log 2>&1 || (tail -n 20 $(ECO_BUILD)/final/stream.log; rm -f $@; exit 1)

# CONE CHECK ON A BAD INPUT
# Told that only the timeline may change, the cone search must stop on the slave's registers.
HELP_TARGETS += test-eco-cones
.PHONY: test-eco-cones
test-eco-cones: $(ECO_BUILD)/synth/$(ECO_TOP).v
	mkdir -p $(ECO_BUILD)/cones_bad
	$(top_pinned) ! python3 scripts/eco_cones.py --old $(ECO_START_NETLIST) --new $< --routed $(ECO_RELEASE)/final/$(ECO_TOP).v \
	  --lef $(CELL_LEF) $(SRAM_LEFS) $(CHANNEL_LEF) --liberty $(CELL_LIB_SLOW) --module u_timeline. \
	  --max-registers $(ECO_MAX_REGISTERS) --max-cells $(ECO_MAX_CELLS) --out $(ECO_BUILD)/cones_bad/patch.json \
	  --text $(ECO_BUILD)/cones_bad/patch.txt --report $(ECO_BUILD)/cones_bad/cones.rpt > $(ECO_BUILD)/cones_bad/cones.log 2>&1
	grep -q "changes outside u_timeline.: \['u_ahb.hrdata\[0\]" $(ECO_BUILD)/cones_bad/cones.log
	@echo "cone check failed on the bad input as it must"

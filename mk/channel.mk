# CHANNEL PARTITION FLOW
CHANNEL := dds_channel
CHANNEL_BUILD := $(BUILD)/$(CHANNEL)
CHANNEL_THREADS ?= 6
CHANNEL_CPUS ?= 3-8
CHANNEL_RTL ?= rtl/dds_pkg.sv $(wildcard rtl/lib/*.sv) $(filter-out rtl/channel/dds_channel.sv,$(wildcard rtl/channel/*.sv)) rtl/channel/dds_channel.sv
CHANNEL_SDC ?= constraints/dds_channel.func_150.sdc
CHANNEL_SDC_FILES := $(wildcard constraints/dds_channel.*.sdc)
HELP_TARGETS += channel-synth $(addprefix channel-,$(CHANNEL_STAGES) $(CHANNEL_ROUTE_STAGES)) channel-picture ci-channel equiv-channel \
  channel-gds channel-handoff channel-routed-picture

CHANNEL_ENV := FLOW_TOP=$(CHANNEL) FLOW_BUILD=$(CHANNEL_BUILD) FLOW_SDC=$(CHANNEL_SDC) FLOW_THREADS=$(CHANNEL_THREADS) taskset -c $(CHANNEL_CPUS)

CHANNEL_STAGES := floorplan scan power prelim chains spares place
CHANNEL_NETLIST := $(CHANNEL_BUILD)/synth/$(CHANNEL).v
channel_db = $(CHANNEL_BUILD)/$(1)/$(CHANNEL).odb

# SYNTHESIS
$(CHANNEL_NETLIST): $(CHANNEL_RTL) $(CHANNEL_SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk
	rm -rf $(CHANNEL_BUILD)/synth
	mkdir -p $(CHANNEL_BUILD)/synth
	taskset -c $(CHANNEL_CPUS) env $(call synth_run,$(CHANNEL),$(CHANNEL_RTL),$(CHANNEL_SDC),$(CHANNEL_BUILD)/synth,$(CHANNEL_THREADS),,,)

# RULES OF THE MASK SET
$(CHANNEL_BUILD)/rules/rules.tcl: flow/rules/write_rules.tcl
	mkdir -p $(dir $@)
	RULES_OUT=$@ taskset -c $(CHANNEL_CPUS) $(call pnr_run,$<,$(dir $@)rules.log)

# LAYOUT STAGES
# Each stage reads the database of the one before, so a run restarts at the first stage whose inputs changed.
$(call channel_db,floorplan): $(CHANNEL_NETLIST) $(CHANNEL_BUILD)/rules/rules.tcl flow/channel/floorplan.tcl flow/common/setup.tcl doc/abstracts/dds_channel_1.0.pins
$(call channel_db,scan): $(call channel_db,floorplan) flow/channel/scan.tcl flow/common/scan_swap.tcl
$(call channel_db,power): $(call channel_db,scan) flow/channel/power.tcl
$(call channel_db,prelim): $(call channel_db,power) flow/channel/prelim.tcl
$(call channel_db,chains): $(call channel_db,prelim) flow/channel/chains.tcl flow/common/scan_stitch.tcl flow/common/scan_groups.tcl
$(call channel_db,spares): $(call channel_db,chains) flow/channel/spares.tcl flow/common/spares.tcl
$(call channel_db,place): $(call channel_db,spares) flow/channel/place.tcl

$(foreach stage,$(CHANNEL_STAGES),$(call channel_db,$(stage))): $(CHANNEL_BUILD)/%/$(CHANNEL).odb:
	rm -rf $(CHANNEL_BUILD)/$*
	mkdir -p $(CHANNEL_BUILD)/$*
	$(CHANNEL_ENV) $(call pnr_run,flow/channel/$*.tcl,$(CHANNEL_BUILD)/$*/$*.log) || (tail -n 30 $(CHANNEL_BUILD)/$*/$*.log; exit 1)

.PHONY: channel-synth $(addprefix channel-,$(CHANNEL_STAGES))
channel-synth: $(CHANNEL_NETLIST)
$(foreach stage,$(CHANNEL_STAGES),$(eval channel-$(stage): $(call channel_db,$(stage))))

# CLOCK TREE TO ROUTED LAYOUT
# Each stage saves a database, so a change restarts at the stage that it touches.
CHANNEL_ROUTE_STAGES := cts groute droute fill eco final
$(call channel_db,cts): $(call channel_db,place) flow/channel/cts.tcl flow/channel/clock_spread.tcl flow/common/clock_report.tcl
$(call channel_db,groute): $(call channel_db,cts) flow/channel/groute.tcl flow/channel/clock_spread.tcl flow/common/trunks.tcl tools/hooks/trunk_layers.tcl
$(call channel_db,droute): $(call channel_db,groute) flow/channel/droute.tcl
$(call channel_db,fill): $(call channel_db,droute) flow/channel/fill.tcl
$(call channel_db,eco): $(call channel_db,fill) flow/channel/eco.tcl flow/common/trunks.tcl
$(call channel_db,final): $(call channel_db,eco) flow/channel/final.tcl

$(foreach stage,$(CHANNEL_ROUTE_STAGES),$(call channel_db,$(stage))): $(CHANNEL_BUILD)/%/$(CHANNEL).odb:
	rm -rf $(CHANNEL_BUILD)/$*
	mkdir -p $(CHANNEL_BUILD)/$*
	$(CHANNEL_ENV) $(call pnr_run,flow/channel/$*.tcl,$(CHANNEL_BUILD)/$*/$*.log) || (tail -n 30 $(CHANNEL_BUILD)/$*/$*.log; exit 1)

.PHONY: $(addprefix channel-,$(CHANNEL_ROUTE_STAGES))
$(foreach stage,$(CHANNEL_ROUTE_STAGES),$(eval channel-$(stage): $(call channel_db,$(stage))))

# The final stage writes the DEF and netlist beside its database.
$(CHANNEL_BUILD)/final/$(CHANNEL).def: $(call channel_db,final)

# GDS
# KLayout puts the kit's cell and SRAM layouts under the routed DEF, with pins and their labels
# on the kit's pin and text datatypes.
STREAM := klayout -zz -r flow/common/stream.py
CHANNEL_GDS := $(CHANNEL_BUILD)/final/$(CHANNEL).gds
.PHONY: channel-gds
channel-gds: $(CHANNEL_GDS)
$(CHANNEL_GDS): $(CHANNEL_BUILD)/final/$(CHANNEL).def flow/common/stream.py
	$(STREAM) -rd def_file=$< -rd gds_out=$@ -rd top=$(CHANNEL) -rd map_file=$(LAYER_MAP) \
	  -rd lefs='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)' -rd gds_files='$(CELL_GDS) $(SRAM_GDS)' \
	  > $(CHANNEL_BUILD)/final/stream.log 2>&1 || (tail -n 20 $(CHANNEL_BUILD)/final/stream.log; rm -f $@; exit 1)

# HAND-OFF VIEWS
# The abstract and one timing view a corner, each in a session of its own, from the routed layout.
# Each timing view's session also writes the mean insertion delay of the registers that launch
# into the top (.launch), which the top's clock tree aims at.
CHANNEL_HANDOFF := $(CHANNEL_BUILD)/views
CHANNEL_VIEW_FILES := $(CHANNEL_HANDOFF)/$(CHANNEL).lef \
  $(foreach corner,slow typ fast,$(CHANNEL_HANDOFF)/$(CHANNEL)_$(corner).lib $(CHANNEL_HANDOFF)/$(CHANNEL)_$(corner).launch)
.PHONY: channel-handoff
channel-handoff: $(CHANNEL_VIEW_FILES) $(CHANNEL_GDS)
$(CHANNEL_HANDOFF)/$(CHANNEL).lef: $(call channel_db,final) flow/channel/views.tcl flow/common/reserved_strips.tcl
	mkdir -p $(CHANNEL_HANDOFF)
	VIEW_KIND=lef $(CHANNEL_ENV) $(call pnr_run,flow/channel/views.tcl,$(CHANNEL_HANDOFF)/lef.log)
$(CHANNEL_HANDOFF)/$(CHANNEL)_%.lib $(CHANNEL_HANDOFF)/$(CHANNEL)_%.launch: $(call channel_db,final) flow/channel/views.tcl $(CHANNEL_SDC_FILES)
	mkdir -p $(CHANNEL_HANDOFF)
	VIEW_KIND=$* $(CHANNEL_ENV) $(call pnr_run,flow/channel/views.tcl,$(CHANNEL_HANDOFF)/$*.log)

# CI
# The flow through placement, held to the CI rules, then the placed netlist proved against the RTL.
.PHONY: ci-channel equiv-channel channel-picture
CHANNEL_MODES := func_150 shift_150
ci-channel: $(call channel_db,place)
	rm -rf $(CHANNEL_BUILD)/checks
	for mode in $(CHANNEL_MODES); do \
	  mkdir -p $(CHANNEL_BUILD)/checks/$$mode; \
	  CHECK_MODE=$$mode FLOW_TOP=$(CHANNEL) FLOW_BUILD=$(CHANNEL_BUILD) FLOW_SDC=constraints/$(CHANNEL).$$mode.sdc \
	    FLOW_THREADS=$(CHANNEL_THREADS) taskset -c $(CHANNEL_CPUS) \
	    $(call pnr_run,flow/channel/checks.tcl,$(CHANNEL_BUILD)/checks/$$mode/checks.log) \
	    || { tail -n 30 $(CHANNEL_BUILD)/checks/$$mode/checks.log; exit 1; }; \
	done

# The proof is of mission use, with scan_en and test_mode held at 0. With test_mode free the checker
# refuses the table reset's test-mode multiplexer as a clear that may pulse, and the scan shift
# simulation judges test mode.
equiv-channel: $(call channel_db,place)
	taskset -c $(CHANNEL_CPUS) env $(call equiv_run,$(CHANNEL),$(CHANNEL_RTL),$(CHANNEL_BUILD)/place/$(CHANNEL).v,$(CHANNEL_BUILD)/equiv,smp_clk,scan_en=0 test_mode=0,scan_out,$(CHANNEL_BUILD)/synth/hints,$(CHANNEL_THREADS),,)

# PICTURES
.PHONY: channel-routed-picture
channel-routed-picture: $(CHANNEL_BUILD)/routed.png
$(CHANNEL_BUILD)/routed.png: $(CHANNEL_BUILD)/final/$(CHANNEL).def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(VIEWER) flow/common/picture.tcl > $(CHANNEL_BUILD)/final/picture.log 2>&1

channel-picture: $(CHANNEL_BUILD)/placed.png
$(CHANNEL_BUILD)/placed.png: $(call channel_db,place) flow/common/picture.tcl
	PICTURE_DEF=$(CHANNEL_BUILD)/place/$(CHANNEL).def PICTURE_PNG=$@ $(VIEWER) flow/common/picture.tcl > $(CHANNEL_BUILD)/place/picture.log 2>&1

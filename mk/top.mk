# TOP LEVEL FLOW
TOP := dds_top
TOP_BUILD := $(BUILD)/$(TOP)
TOP_THREADS ?= 6
TOP_CPUS ?= 9-14
# Runs a recipe line on the top's own cores; children inherit the affinity.
top_pinned = taskset -cp $(TOP_CPUS) $$BASHPID > /dev/null &&
TOP_RTL ?= rtl/dds_pkg.sv $(wildcard rtl/lib/*.sv) rtl/channel/dds_channel.sv $(filter-out rtl/top/dds_top.sv,$(wildcard rtl/top/*.sv)) rtl/top/dds_top.sv
TOP_SDC ?= constraints/dds_top.func.sdc
TOP_SDC_FILES := $(wildcard constraints/dds_top.*.sdc)
HELP_TARGETS += top-synth top-floorplan top-scan top-power top-prelim top-chains top-place top-picture channel-views

TOP_NETLIST ?= $(TOP_BUILD)/synth/$(TOP).v
TOP_STAGES := floorplan scan power prelim chains place
top_db = $(TOP_BUILD)/$(1)/$(TOP).odb

# PARTITION VIEWS
# The top sees the channel through its abstract and one timing view a corner, written from the
# channel's placed layout. Until the channel is placed, its floorplan gives the abstract.
CHANNEL_VIEWS := $(BUILD)/dds_channel/views
CHANNEL_PLACED ?= $(BUILD)/dds_channel/place/dds_channel.odb
CHANNEL_LAYOUT ?= $(firstword $(wildcard $(CHANNEL_PLACED)) $(BUILD)/dds_channel/floorplan/dds_channel.odb)
CHANNEL_LEF ?= $(CHANNEL_VIEWS)/dds_channel.lef
CHANNEL_LIB_SLOW ?= $(CHANNEL_VIEWS)/dds_channel_slow.lib
CHANNEL_LIB_FAST ?= $(CHANNEL_VIEWS)/dds_channel_fast.lib
CHANNEL_LIB_TYP ?= $(CHANNEL_VIEWS)/dds_channel_typ.lib

$(CHANNEL_VIEWS)/dds_channel.lef: $(CHANNEL_LAYOUT) flow/top/channel_views.tcl
	mkdir -p $(CHANNEL_VIEWS)
	$(top_pinned) VIEW_KIND=lef VIEW_INPUT=$< VIEW_OUT=$@ FLOW_THREADS=$(TOP_THREADS) \
	  $(call pnr_run,flow/top/channel_views.tcl,$(CHANNEL_VIEWS)/lef.log)

# One corner a session: with several corners loaded, every view gets the slow clock-to-output.
$(CHANNEL_VIEWS)/dds_channel_%.lib: $(CHANNEL_PLACED) flow/top/channel_views.tcl $(wildcard constraints/dds_channel.*.sdc)
	mkdir -p $(CHANNEL_VIEWS)
	$(top_pinned) VIEW_KIND=lib VIEW_CORNER=$* VIEW_INPUT=$< VIEW_SDC=constraints/dds_channel.func.sdc VIEW_OUT=$@ FLOW_THREADS=$(TOP_THREADS) \
	  $(call pnr_run,flow/top/channel_views.tcl,$(CHANNEL_VIEWS)/$*.log)

# SYNTHESIS
# The channel is a hard macro here: synthesis sees its ports and its slow timing view.
$(TOP_BUILD)/synth/$(TOP).v: $(TOP_RTL) $(TOP_SDC_FILES) $(SYNTH_SCRIPT) $(CHANNEL_LIB_SLOW)
	rm -rf $(TOP_BUILD)/synth
	mkdir -p $(TOP_BUILD)/synth
	$(top_pinned) $(call synth_run,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_BUILD)/synth,$(TOP_THREADS),dds_channel,$(CHANNEL_LIB_SLOW),)

# RULES OF THE MASK SET
$(TOP_BUILD)/rules/rules.tcl: flow/rules/write_rules.tcl
	mkdir -p $(dir $@)
	$(top_pinned) RULES_OUT=$@ $(call pnr_run,$<,$(dir $@)/rules.log)

# LAYOUT STAGES
# Each stage reads the database of the one before, so a run restarts at the first stage whose inputs changed.
$(call top_db,floorplan): $(TOP_NETLIST) $(CHANNEL_LEF) $(CHANNEL_LIB_SLOW) $(CHANNEL_LIB_FAST) flow/top/floorplan.tcl flow/common/setup.tcl
$(call top_db,scan): $(call top_db,floorplan) flow/top/scan.tcl flow/common/scan_swap.tcl
$(call top_db,power): $(call top_db,scan) $(TOP_BUILD)/rules/rules.tcl flow/top/power.tcl
$(call top_db,prelim): $(call top_db,power) flow/top/prelim.tcl
$(call top_db,chains): $(call top_db,prelim) flow/top/chains.tcl flow/common/scan_stitch.tcl
$(call top_db,place): $(call top_db,chains) flow/top/place.tcl

$(foreach stage,$(TOP_STAGES),$(call top_db,$(stage))): $(TOP_BUILD)/%/$(TOP).odb:
	rm -rf $(TOP_BUILD)/$*
	mkdir -p $(TOP_BUILD)/$*
	$(top_pinned) FLOW_TOP=$(TOP) FLOW_BUILD=$(TOP_BUILD) FLOW_SDC=$(TOP_SDC) FLOW_THREADS=$(TOP_THREADS) TOP_NETLIST=$(TOP_NETLIST) \
	FLOW_BLOCK_LEFS='$(CHANNEL_LEF)' FLOW_BLOCK_LIBS_SLOW='$(CHANNEL_LIB_SLOW)' FLOW_BLOCK_LIBS_FAST='$(CHANNEL_LIB_FAST)' \
	  $(call pnr_run,flow/top/$*.tcl,$(TOP_BUILD)/$*/$*.log) || (tail -n 30 $(TOP_BUILD)/$*/$*.log; exit 1)

# PICTURE
# The router writes its generated vias under the rule names of the flow's platform LEF, so the
# DEF is read back with that technology LEF.
PLATFORM_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
$(TOP_BUILD)/placed.png: $(call top_db,place) flow/top/picture.tcl
	$(top_pinned) PICTURE_DEF=$(TOP_BUILD)/place/$(TOP).def PICTURE_OUT=$@ \
	PICTURE_LEFS='$(PLATFORM_TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CHANNEL_LEF)' \
	  $(VIEWER) flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

.PHONY: top-synth top-picture channel-views $(addprefix top-,$(TOP_STAGES))
top-synth: $(TOP_BUILD)/synth/$(TOP).v
top-picture: $(TOP_BUILD)/placed.png
channel-views: $(CHANNEL_LEF) $(CHANNEL_LIB_SLOW) $(CHANNEL_LIB_FAST) $(CHANNEL_LIB_TYP)
$(foreach stage,$(TOP_STAGES),$(eval top-$(stage): $(call top_db,$(stage))))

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
HELP_TARGETS += top-synth top-floorplan top-scan top-power top-prelim top-chains top-place top-picture

TOP_NETLIST ?= $(TOP_BUILD)/synth/$(TOP).v
TOP_STAGES := floorplan scan power prelim chains place
top_db = $(TOP_BUILD)/$(1)/$(TOP).odb

# PARTITION VIEWS
# The channel flow writes the abstract and one timing view a corner from the routed partition.
CHANNEL_VIEWS := $(BUILD)/dds_channel/views
CHANNEL_LEF ?= $(CHANNEL_VIEWS)/dds_channel.lef
CHANNEL_LIB_SLOW ?= $(CHANNEL_VIEWS)/dds_channel_slow.lib
CHANNEL_LIB_FAST ?= $(CHANNEL_VIEWS)/dds_channel_fast.lib
CHANNEL_LIB_TYP ?= $(CHANNEL_VIEWS)/dds_channel_typ.lib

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

.PHONY: top-synth top-picture $(addprefix top-,$(TOP_STAGES))
top-synth: $(TOP_BUILD)/synth/$(TOP).v
top-picture: $(TOP_BUILD)/placed.png
$(foreach stage,$(TOP_STAGES),$(eval top-$(stage): $(call top_db,$(stage))))

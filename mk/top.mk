# TOP LEVEL FLOW
TOP := dds_top
TOP_BUILD := $(BUILD)/$(TOP)
TOP_THREADS ?= 6
TOP_CPUS ?= 9-14
# Runs a recipe line on the top's own cores; children inherit the affinity.
top_pinned = taskset -cp $(TOP_CPUS) $$BASHPID > /dev/null &&
TOP_RTL ?= rtl/dds_pkg.sv $(wildcard rtl/lib/*.sv) rtl/channel/dds_channel.sv $(filter-out rtl/top/dds_top.sv,$(wildcard rtl/top/*.sv)) rtl/top/dds_top.sv
TOP_SDC ?= constraints/dds_top.func_150.sdc
TOP_SDC_FILES := $(wildcard constraints/dds_top.*.sdc)
HELP_TARGETS += top-synth top-floorplan top-scan top-power top-prelim top-chains top-spares top-place top-picture \
  top-cts top-groute top-droute top-fill top-eco top-final top-gds top-skew top-drop top-routed-picture

TOP_NETLIST ?= $(TOP_BUILD)/synth/$(TOP).v
TOP_STAGES := floorplan scan power prelim chains spares place
top_db = $(TOP_BUILD)/$(1)/$(TOP).odb

# PARTITION VIEWS
# The channel flow writes the abstract and one timing view a corner from the routed partition.
CHANNEL_VIEWS := $(BUILD)/dds_channel/views
CHANNEL_LEF ?= $(CHANNEL_VIEWS)/dds_channel.lef
CHANNEL_LIB_SLOW ?= $(CHANNEL_VIEWS)/dds_channel_slow.lib
CHANNEL_LIB_FAST ?= $(CHANNEL_VIEWS)/dds_channel_fast.lib
CHANNEL_LIB_TYP ?= $(CHANNEL_VIEWS)/dds_channel_typ.lib
# Mean insertion delay of the partition's registers that launch into the top, which the top's
# sample registers are aimed at.
CHANNEL_LAUNCH_SLOW ?= $(CHANNEL_VIEWS)/dds_channel_slow.launch

# SYNTHESIS
# The channel is a hard macro here: synthesis sees its ports and its slow timing view.
$(TOP_BUILD)/synth/$(TOP).v: $(TOP_RTL) $(TOP_SDC_FILES) $(SYNTH_SCRIPT) $(CHANNEL_LIB_SLOW) tools/tools.mk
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
$(call top_db,chains): $(call top_db,prelim) flow/top/chains.tcl flow/common/scan_stitch.tcl flow/common/scan_groups.tcl
$(call top_db,spares): $(call top_db,chains) flow/top/spares.tcl flow/common/spares.tcl
$(call top_db,place): $(call top_db,spares) flow/top/place.tcl flow/top/band.tcl flow/top/control_trees.tcl flow/top/revision.tcl

$(call top_db,cts): $(call top_db,place) flow/top/cts.tcl flow/top/band.tcl flow/top/mouth.tcl flow/common/clock_report.tcl $(CHANNEL_LAUNCH_SLOW)
$(call top_db,groute): $(call top_db,cts) flow/top/groute.tcl flow/top/band.tcl flow/common/trunks.tcl tools/hooks/trunk_layers.tcl flow/top/mouth.tcl tools/hooks/signal_layers.tcl
$(call top_db,droute): $(call top_db,groute) flow/top/droute.tcl flow/common/trunks.tcl flow/top/mouth.tcl
$(call top_db,fill): $(call top_db,droute) flow/top/fill.tcl
$(call top_db,eco): $(call top_db,fill) flow/top/eco.tcl flow/top/band.tcl flow/common/trunks.tcl flow/common/extract.tcl flow/top/mouth.tcl
$(call top_db,final): $(call top_db,eco) flow/top/final.tcl flow/common/extract.tcl flow/common/clock_report.tcl

# Each stage from the clock tree on also reads the database of the one before.
TOP_ROUTE_STAGES := cts groute droute fill eco final

$(foreach stage,$(TOP_STAGES) $(TOP_ROUTE_STAGES),$(call top_db,$(stage))): $(TOP_BUILD)/%/$(TOP).odb:
	rm -rf $(TOP_BUILD)/$*
	mkdir -p $(TOP_BUILD)/$*
	$(top_pinned) FLOW_TOP=$(TOP) FLOW_BUILD=$(TOP_BUILD) FLOW_SDC=$(TOP_SDC) FLOW_THREADS=$(TOP_THREADS) TOP_NETLIST=$(TOP_NETLIST) \
	FLOW_BLOCK_LEFS='$(CHANNEL_LEF)' FLOW_BLOCK_LIBS_SLOW='$(CHANNEL_LIB_SLOW)' FLOW_BLOCK_LIBS_FAST='$(CHANNEL_LIB_FAST)' \
	FLOW_BLOCK_LAUNCH_SLOW='$(CHANNEL_LAUNCH_SLOW)' \
	  $(call pnr_run,flow/top/$*.tcl,$(TOP_BUILD)/$*/$*.log) || (tail -n 30 $(TOP_BUILD)/$*/$*.log; exit 1)

# PICTURE
# The router writes its generated vias under the rule names of the flow's platform LEF, so the
# DEF is read back with that technology LEF.
PLATFORM_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
$(TOP_BUILD)/placed.png: $(call top_db,place) flow/top/picture.tcl
	$(top_pinned) PICTURE_DEF=$(TOP_BUILD)/place/$(TOP).def PICTURE_OUT=$@ \
	PICTURE_LEFS='$(PLATFORM_TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CHANNEL_LEF)' \
	  $(VIEWER) flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

.PHONY: top-synth top-picture $(addprefix top-,$(TOP_STAGES) $(TOP_ROUTE_STAGES))
top-synth: $(TOP_BUILD)/synth/$(TOP).v
top-picture: $(TOP_BUILD)/placed.png
$(foreach stage,$(TOP_STAGES) $(TOP_ROUTE_STAGES),$(eval top-$(stage): $(call top_db,$(stage))))

# The final stage writes the DEF and netlist beside its database.
$(TOP_BUILD)/final/$(TOP).def: $(call top_db,final)

# GDS
# KLayout puts the kit's cell and SRAM layouts and the partition's own GDS under the routed DEF.
# It reads relative LEF paths from the DEF's folder, so the partition's files are given in full.
TOP_GDS := $(TOP_BUILD)/final/$(TOP).gds
CHANNEL_FINAL := $(BUILD)/dds_channel/final
.PHONY: top-gds
top-gds: $(TOP_GDS)
$(TOP_GDS): $(TOP_BUILD)/final/$(TOP).def $(CHANNEL_FINAL)/dds_channel.gds $(CHANNEL_LEF) flow/common/stream.py
	$(top_pinned) klayout -zz -r flow/common/stream.py -rd def_file=$< -rd gds_out=$@ -rd top=$(TOP) -rd map_file=$(LAYER_MAP) \
	  -rd lefs='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(abspath $(CHANNEL_LEF))' \
	  -rd gds_files='$(CELL_GDS) $(SRAM_GDS) $(abspath $(CHANNEL_FINAL)/dds_channel.gds)' \
	  > $(TOP_BUILD)/final/stream.log 2>&1 || (tail -n 20 $(TOP_BUILD)/final/stream.log; rm -f $@; exit 1)

# SKEW ACROSS THE PARTITIONS
# Flat timing of the sample clock: the top's final netlist with the partition's routed netlist in
# each copy, and each level's extracted parasitics, with each grade's functional constraints.
SKEW_SDC_135 := constraints/dds_top.func.sdc
SKEW_SDC_150 := constraints/dds_top.func_150.sdc
.PHONY: top-skew
top-skew: $(TOP_BUILD)/skew/150/skew.rpt $(TOP_BUILD)/skew/135/skew.rpt
$(TOP_BUILD)/skew/%/skew.rpt: $(TOP_BUILD)/final/$(TOP).def $(CHANNEL_FINAL)/dds_channel.v flow/top/skew.tcl $(TOP_SDC_FILES)
	mkdir -p $(dir $@)
	$(top_pinned) FLOW_TOP=$(TOP) FLOW_BUILD=$(TOP_BUILD) FLOW_SDC=$(SKEW_SDC_$*) FLOW_THREADS=$(TOP_THREADS) SKEW_OUT=$(dir $@) \
	CHANNEL_NETLIST_FINAL=$(CHANNEL_FINAL)/dds_channel.v CHANNEL_SPEF_PREFIX=$(CHANNEL_FINAL)/dds_channel \
	  $(call pnr_run,flow/top/skew.tcl,$(dir $@)skew.log) || (tail -n 30 $(dir $@)skew.log; exit 1)

# DROP AND CURRENT
# The flow's own static drop of the routed top, with the instance power of a sign-off power run,
# written where the current-density check reads a run (EM_RUN_dds_top=$(TOP_BUILD)/drop).
TOP_DROP_POWER ?= $(BUILD)/signoff/dds_top_150.whole/power/instances.tsv
DROP_TOOL := $(DROP_ANALYSIS)
.PHONY: top-drop
top-drop: $(TOP_BUILD)/drop/ir/VSS.current.csv
$(TOP_BUILD)/drop/ir/VSS.current.csv: $(TOP_BUILD)/final/$(TOP).def $(TOP_DROP_POWER) $(CHANNEL_LEF) flow/top/drop.tcl
	rm -rf $(TOP_BUILD)/drop
	mkdir -p $(TOP_BUILD)/drop
	$(top_pinned) FLOW_TOP=$(TOP) FLOW_BUILD=$(TOP_BUILD) FLOW_BLOCK_LEFS='$(CHANNEL_LEF)' DROP_POWER=$(TOP_DROP_POWER) \
	  $(DROP_TOOL) flow/top/drop.tcl > $(TOP_BUILD)/drop/drop.log 2>&1 || (tail -n 20 $(TOP_BUILD)/drop/drop.log; exit 1)

# ROUTED PICTURE
.PHONY: top-routed-picture
top-routed-picture: $(TOP_BUILD)/routed.png
$(TOP_BUILD)/routed.png: $(TOP_BUILD)/final/$(TOP).def flow/top/picture.tcl
	$(top_pinned) PICTURE_DEF=$< PICTURE_OUT=$@ \
	PICTURE_LEFS='$(PLATFORM_TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CHANNEL_LEF)' \
	  $(VIEWER) flow/top/picture.tcl > $(TOP_BUILD)/final/picture.log 2>&1

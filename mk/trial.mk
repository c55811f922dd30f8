# GLOBAL-ROUTE TRIAL
# make trial builds both levels of the 150 MHz grade through placement, the clock tree and global route
# in a folder of its own, with the partition's views taken from its global route, and writes the
# trial's reports, so that a change is judged before anything is routed in detail.
HELP_TARGETS += trial
TRIAL_CPUS ?= 0-4
TRIAL_THREADS ?= 5
TRIAL_LEVELS := dds_channel dds_top
TRIAL_STAGES := place cts groute
TRIAL_MODES := func_150 shift_150
TRIAL_BUILD ?= $(BUILD)/trial
TRIAL_REPORTS := $(TRIAL_BUILD)/reports

# The views script and the skew measure read a layout's final folder. The trial gives each a folder
# whose final/ holds the global-route database, its netlist and the parasitics estimated from its
# global routes, at the corners that extraction would give.
TRIAL_CHANNEL_ESTIMATE := $(TRIAL_BUILD)/dds_channel_estimate
TRIAL_TOP_ESTIMATE := $(TRIAL_BUILD)/dds_top_estimate
TRIAL_VIEWS := $(TRIAL_CHANNEL_ESTIMATE)/views

.PHONY: trial trial-power
HELP_TARGETS += trial-power
ifneq ($(CHANNEL_BUILD) $(TOP_BUILD),$(TRIAL_BUILD)/dds_channel $(TRIAL_BUILD)/dds_top)
trial trial-power:
	$(MAKE) --no-print-directory CHANNEL_BUILD=$(TRIAL_BUILD)/dds_channel TOP_BUILD=$(TRIAL_BUILD)/dds_top \
	  CHANNEL_VIEWS=$(TRIAL_VIEWS) CHANNEL_CPUS=$(TRIAL_CPUS) TOP_CPUS=$(TRIAL_CPUS) \
	  CHANNEL_THREADS=$(TRIAL_THREADS) TOP_THREADS=$(TRIAL_THREADS) $@

else
TRIAL_BLOCK_ENV := FLOW_BLOCK_LEFS='$(CHANNEL_LEF)' FLOW_BLOCK_LIBS_SLOW='$(CHANNEL_LIB_SLOW)' FLOW_BLOCK_LIBS_FAST='$(CHANNEL_LIB_FAST)' \
  FLOW_BLOCK_LAUNCH_SLOW='$(CHANNEL_LAUNCH_SLOW)'
trial_env = FLOW_TOP=$(1) FLOW_BUILD=$(2) FLOW_SDC=constraints/$(1).$(3).sdc FLOW_THREADS=$(TRIAL_THREADS) \
  $(if $(filter dds_top,$(1)),$(TRIAL_BLOCK_ENV)) taskset -c $(TRIAL_CPUS)

# ESTIMATED PARASITICS
$(TRIAL_CHANNEL_ESTIMATE)/final/dds_channel_slow.spef: $(call channel_db,groute) scripts/trial_estimate.tcl
	rm -rf $(TRIAL_CHANNEL_ESTIMATE)
	mkdir -p $(TRIAL_CHANNEL_ESTIMATE)/final
	ln -s $(abspath $(CHANNEL_BUILD)/rules) $(TRIAL_CHANNEL_ESTIMATE)/rules
	ln -s $(abspath $(call channel_db,groute)) $(TRIAL_CHANNEL_ESTIMATE)/final/dds_channel.odb
	ESTIMATE_OUT=$(TRIAL_CHANNEL_ESTIMATE)/final $(call trial_env,dds_channel,$(CHANNEL_BUILD),func_150) \
	  $(call pnr_run,scripts/trial_estimate.tcl,$(TRIAL_CHANNEL_ESTIMATE)/estimate.log) || (tail -n 30 $(TRIAL_CHANNEL_ESTIMATE)/estimate.log; exit 1)

$(TRIAL_TOP_ESTIMATE)/final/dds_top_slow.spef: $(call top_db,groute) $(CHANNEL_LIB_SLOW) $(CHANNEL_LIB_FAST) scripts/trial_estimate.tcl
	rm -rf $(TRIAL_TOP_ESTIMATE)
	mkdir -p $(TRIAL_TOP_ESTIMATE)/final
	ESTIMATE_OUT=$(TRIAL_TOP_ESTIMATE)/final $(call trial_env,dds_top,$(TOP_BUILD),func_150) \
	  $(call pnr_run,scripts/trial_estimate.tcl,$(TRIAL_TOP_ESTIMATE)/estimate.log) || (tail -n 30 $(TRIAL_TOP_ESTIMATE)/estimate.log; exit 1)

# PARTITION VIEWS FROM THE GLOBAL ROUTE
$(TRIAL_VIEWS)/dds_channel.lef: $(TRIAL_CHANNEL_ESTIMATE)/final/dds_channel_slow.spef flow/channel/views.tcl flow/common/reserved_strips.tcl
	mkdir -p $(TRIAL_VIEWS)
	VIEW_KIND=lef $(call trial_env,dds_channel,$(TRIAL_CHANNEL_ESTIMATE),func_150) $(call pnr_run,flow/channel/views.tcl,$(TRIAL_VIEWS)/lef.log)
$(TRIAL_VIEWS)/dds_channel_%.lib $(TRIAL_VIEWS)/dds_channel_%.launch: \
  $(TRIAL_CHANNEL_ESTIMATE)/final/dds_channel_slow.spef flow/channel/views.tcl $(CHANNEL_SDC_FILES)
	mkdir -p $(TRIAL_VIEWS)
	VIEW_KIND=$* $(call trial_env,dds_channel,$(TRIAL_CHANNEL_ESTIMATE),func_150) $(call pnr_run,flow/channel/views.tcl,$(TRIAL_VIEWS)/$*.log)

# TIMING OF EACH LEVEL, STAGE AND MODE
# trial_timing LEVEL,STAGE,MODE
define trial_timing
$(TRIAL_REPORTS)/$(1)/$(2)_$(3)/slack.rpt: $(TRIAL_BUILD)/$(1)/$(2)/$(1).odb scripts/trial_timing.tcl flow/common/clock_report.tcl
	rm -rf $$(dir $$@)
	mkdir -p $$(dir $$@)
	TRIAL_STAGE=$(2) TRIAL_MODE=$(3) TRIAL_OUT=$$(dir $$@) $$(call trial_env,$(1),$(TRIAL_BUILD)/$(1),$(3)) \
	  $$(call pnr_run,scripts/trial_timing.tcl,$$(dir $$@)timing.log) || (tail -n 30 $$(dir $$@)timing.log; exit 1)
endef
$(foreach level,$(TRIAL_LEVELS),$(foreach stage,$(TRIAL_STAGES),$(foreach mode,$(TRIAL_MODES),\
  $(eval $(call trial_timing,$(level),$(stage),$(mode))))))
TRIAL_TIMING := $(foreach level,$(TRIAL_LEVELS),$(foreach stage,$(TRIAL_STAGES),$(foreach mode,$(TRIAL_MODES),\
  $(TRIAL_REPORTS)/$(level)/$(stage)_$(mode)/slack.rpt)))

# PLACED UTILIZATION
# The floorplan check on each level's placed layout, with the trial's partition abstract at the top.
# Its verdict is a result of the trial, but its utilization line must be there.
define trial_floorplan
$(TRIAL_REPORTS)/$(1)/floorplan.log: $(TRIAL_BUILD)/$(1)/place/$(1).odb scripts/check_floorplan.tcl
	mkdir -p $$(dir $$@)
	FLOORPLAN_LEVEL=$(1) FLOORPLAN_DEF=$(TRIAL_BUILD)/$(1)/place/$(1).def FLOORPLAN_SETTINGS='$$(FLOORPLAN_SETTINGS_$(1))' \
	FLOORPLAN_BLOCK_LEFS='$(if $(filter dds_top,$(1)),$(CHANNEL_LEF))' taskset -c $(TRIAL_CPUS) $(FLOORPLAN_CHECK) > $$@ 2>&1 || true
	grep -q '^placed utilization' $$@
endef
$(foreach level,$(TRIAL_LEVELS),$(eval $(call trial_floorplan,$(level))))

# SAMPLE CLOCK SKEW AT GLOBAL ROUTE
# The top's flat measure on both levels' global-route netlists and estimated parasitics, judged as the
# project's skew check judges the routed levels. Skew over the limit is a result of the trial and
# stops nothing, but a measure that fails to run does.
$(TRIAL_TOP_ESTIMATE)/skew/skew.rpt: $(TRIAL_TOP_ESTIMATE)/final/dds_top_slow.spef $(TRIAL_CHANNEL_ESTIMATE)/final/dds_channel_slow.spef flow/top/skew.tcl
	mkdir -p $(dir $@)
	CHANNEL_NETLIST_FINAL=$(TRIAL_CHANNEL_ESTIMATE)/final/dds_channel.v CHANNEL_SPEF_PREFIX=$(TRIAL_CHANNEL_ESTIMATE)/final/dds_channel \
	  $(call trial_env,dds_top,$(TRIAL_TOP_ESTIMATE),func_150) \
	  $(call pnr_run,flow/top/skew.tcl,$(dir $@)skew.log) || (tail -n 30 $(dir $@)skew.log; exit 1)
$(TRIAL_REPORTS)/skew.txt: $(TRIAL_TOP_ESTIMATE)/skew/skew.rpt scripts/check_skew.tcl
	mkdir -p $(dir $@)
	$(call skew_judge,$<,$(TRIAL_CHANNEL_ESTIMATE)/final/dds_channel.v) > $@ || grep -q '^FAIL sample clock skew over the limit' $@

# FLAT TIMING AT GLOBAL ROUTE
# The flat check on both levels' global-route netlists and estimated parasitics. A miss is a result of
# the trial, but a session that stops without a verdict stops it.
TRIAL_FLAT := $(TRIAL_REPORTS)/flat
$(TRIAL_FLAT)/func_slow.rpt $(TRIAL_FLAT)/func_fast.rpt: FLAT_TOP_FINAL := $(TRIAL_TOP_ESTIMATE)/final
$(TRIAL_FLAT)/func_slow.rpt $(TRIAL_FLAT)/func_fast.rpt: FLAT_CHANNEL_FINAL := $(TRIAL_CHANNEL_ESTIMATE)/final
$(TRIAL_FLAT)/func_slow.rpt $(TRIAL_FLAT)/func_fast.rpt: OWN_CPUS := $(TRIAL_CPUS)
$(TRIAL_FLAT)/func_%.rpt: $(TRIAL_TOP_ESTIMATE)/final/dds_top_slow.spef $(TRIAL_CHANNEL_ESTIMATE)/final/dds_channel_slow.spef scripts/flat_timing.tcl
	mkdir -p $(TRIAL_FLAT)
	($(call flat_run,func,$*,constraints/dds_top.func_150.sdc,$(TRIAL_FLAT))) > $(TRIAL_FLAT)/func_$*.verdict || true
	grep -qE '^(PASS|FAIL) flat timing func $*: (every path group|.*(setup|hold) )' $(TRIAL_FLAT)/func_$*.verdict \
	  || { cat $(TRIAL_FLAT)/func_$*.verdict; exit 1; }

# CLOCK GATES AT GLOBAL ROUTE
# Each gate with its place in the tree and its bank, how the trunk rule classes its nets, and the
# worst clock-gating checks.
define trial_gates
$(TRIAL_REPORTS)/$(1)/gates_summary.rpt: $(TRIAL_BUILD)/$(1)/groute/$(1).odb scripts/trial_gates.tcl flow/common/trunks.tcl
	mkdir -p $$(dir $$@)
	TRIAL_OUT=$$(dir $$@) $$(call trial_env,$(1),$(TRIAL_BUILD)/$(1),func_150) \
	  $$(call pnr_run,scripts/trial_gates.tcl,$$(dir $$@)gates.log) || (tail -n 30 $$(dir $$@)gates.log; exit 1)
endef
$(foreach level,$(TRIAL_LEVELS),$(eval $(call trial_gates,$(level))))

# SUMMARY
$(TRIAL_REPORTS)/summary.rpt: $(foreach level,$(TRIAL_LEVELS),$(TRIAL_REPORTS)/$(level)/gates_summary.rpt) $(TRIAL_TIMING) $(TRIAL_REPORTS)/skew.txt $(TRIAL_FLAT)/func_slow.rpt $(TRIAL_FLAT)/func_fast.rpt $(foreach level,$(TRIAL_LEVELS),$(TRIAL_REPORTS)/$(level)/floorplan.log)
	{ echo "150 MHz grade at global route"; \
	  for level in $(TRIAL_LEVELS); do \
	    echo "$$level"; \
	    for stage in $(TRIAL_STAGES); do \
	      for mode in $(TRIAL_MODES); do sed 's/^/  /' $(TRIAL_REPORTS)/$$level/$${stage}_$$mode/slack.rpt; done; \
	      sed "s/^/  $$stage /" $(TRIAL_REPORTS)/$$level/$${stage}_func_150/cells.rpt; \
	      sed "s/^/  $$stage hold cells into /" $(TRIAL_REPORTS)/$$level/$${stage}_func_150/hold.rpt; \
	    done; \
	    grep -E '^(placed utilization|CHECK)' $(TRIAL_REPORTS)/$$level/floorplan.log | sed 's/^/  /'; \
	    sed 's/^/  /' $(TRIAL_REPORTS)/$$level/gates_summary.rpt; \
	  done; \
	  echo "dds_top clock tree"; sed 's/^/  /' $(TOP_BUILD)/cts/clock.rpt; grep '^balance:' $(TOP_BUILD)/cts/cts.log | sed 's/^/  /'; \
	  echo "flat timing at global route (estimate)"; cat $(TRIAL_FLAT)/func_slow.verdict $(TRIAL_FLAT)/func_fast.verdict | sed 's/^/  /'; \
	  sed -n '/^group/,/^$$/p' $(TRIAL_FLAT)/func_slow.rpt | sed 's/^/  /'; \
	  echo "sample clock skew at global route (estimate)"; sed 's/^/  /' $(TRIAL_TOP_ESTIMATE)/skew/skew.rpt $(TRIAL_REPORTS)/skew.txt; \
	} > $@
	@cat $@

trial: $(call channel_db,groute) $(call top_db,groute) $(TRIAL_REPORTS)/summary.rpt

# POWER AT GLOBAL ROUTE
# The power breakdown of the trial's global-route layouts on the workload at 6.667 ns, counted both
# as the router counts a scan flop's clock pin and as the sign-off does (POWER_ANALYSIS=openroad).
# The trial writes no typical view of the partition, so the slow one stands in at the top, where
# it only loads the partition's pins. A release's testbench may read another ID than the trial's
# netlist: TRIAL_POWER_ACCEPT names that one line.
TRIAL_POWER_ACCEPT ?=
TRIAL_DEFS := $(TRIAL_REPORTS)/layouts
trial_layout = $(if $(filter openroad,$(1)),$(TRIAL_DEFS)/$(2).def,$(TRIAL_BUILD)/$(2)/groute/$(2).odb)
trial_power = $(MAKE) --no-print-directory POWER_NAME=$(notdir $(TRIAL_BUILD))_$(1) POWER_ANALYSIS=$(1) \
  POWER_CHANNEL_FINAL=$(TRIAL_CHANNEL_ESTIMATE)/final POWER_TOP_FINAL=$(TRIAL_TOP_ESTIMATE)/final \
  POWER_CHANNEL_LAYOUT=$(call trial_layout,$(1),dds_channel) POWER_TOP_LAYOUT=$(call trial_layout,$(1),dds_top) \
  POWER_CHANNEL_VIEW=$(TRIAL_VIEWS)/dds_channel_slow.lib POWER_CHANNEL_LEF=$(TRIAL_VIEWS)/dds_channel.lef \
  POWER_CPUS=$(TRIAL_CPUS) $(if $(TRIAL_POWER_ACCEPT),POWER_ACCEPT='$(TRIAL_POWER_ACCEPT)') power-breakdown
define trial_def
$(TRIAL_DEFS)/$(1).def: $(TRIAL_BUILD)/$(1)/groute/$(1).odb
	mkdir -p $$(dir $$@)
	echo "read_db $$<; write_def $$@" > $$@.tcl
	taskset -c $(TRIAL_CPUS) $$(call pnr_run,$$@.tcl,$$@.log) || (tail -n 20 $$@.log; rm -f $$@; exit 1)
endef
$(foreach level,$(TRIAL_LEVELS),$(eval $(call trial_def,$(level))))
trial-power: $(TRIAL_CHANNEL_ESTIMATE)/final/dds_channel_slow.spef $(TRIAL_TOP_ESTIMATE)/final/dds_top_slow.spef $(TRIAL_VIEWS)/dds_channel.lef \
  $(TRIAL_DEFS)/dds_channel.def $(TRIAL_DEFS)/dds_top.def
	$(call trial_power,router)
	$(call trial_power,openroad)
endif

# GATE SIZES
# The released flow lets synthesis size each inferred gate by cost and drive, which gives gates of
# four or five flops. make trial-bank-gates builds the same trial with every bank of up to
# TRIAL_BANK_BITS bits behind one gate, so that the tree builder hangs buffers behind it, in a
# folder of its own, to compare the two at global route. It stays out of make signoff and CI.
TRIAL_BANK_BUILD ?= $(BUILD)/trial_bank
TRIAL_BANK_BITS ?= 256
HELP_TARGETS += trial-bank-gates trial-bank-gates-power
.PHONY: trial-bank-gates trial-bank-gates-power
trial-bank-gates trial-bank-gates-power:
	$(MAKE) --no-print-directory TRIAL_BUILD=$(TRIAL_BANK_BUILD) SYNTH_CLOCK_GATING_MAX_BITS=$(TRIAL_BANK_BITS) \
	  $(patsubst trial-bank-gates%,trial%,$@)

# CHECKS OF A TRIAL
# Both placed netlists of a trial proved equal to the RTL, and scan shift through every chain of
# both, so that every flop behind a gate is seen to shift. TRIAL_BUILD names the trial.
HELP_TARGETS += trial-checks
.PHONY: trial-checks
trial-checks:
	$(MAKE) --no-print-directory BUILD=$(TRIAL_BUILD) \
	  equiv_netlist_routed_channel=$(TRIAL_BUILD)/dds_channel/place/dds_channel.v \
	  equiv_netlist_routed_top=$(TRIAL_BUILD)/dds_top/place/dds_top.v \
	  ROUTED_EQUIV_CPUS=$(TRIAL_CPUS) ROUTED_EQUIV_THREADS=$(TRIAL_THREADS) equiv-routed-channel equiv-routed-top
	$(MAKE) --no-print-directory BUILD=$(TRIAL_BUILD) CHECK_STAGE=place scan-shift

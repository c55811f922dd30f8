# SIGN-OFF RUNS AND FLOORPLAN CHECK
# Each level is judged at both grades on one layout: the 150 MHz configurations carry the suffix _150.
SIGNOFF_LEVELS := dds_channel dds_top
SIGNOFF_GRADE := _150
SIGNOFF_CONFIGS := $(addsuffix $(SIGNOFF_GRADE),$(SIGNOFF_LEVELS)) $(SIGNOFF_LEVELS)
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES ?= 2
CHECK_OUT := $(BUILD)/checks
FLOORPLAN_CHECK := $(PNR) scripts/check_floorplan.tcl
HELP_TARGETS += signoff-design signoff-function signoff-early check-floorplan test-check-floorplan

.PHONY: signoff-design signoff-function signoff-early check-floorplan test-check-floorplan check-targets
.SECONDEXPANSION:

# LOCK AND DESIGN DESCRIPTION
signoff-design: $(addprefix signoff-design-,$(SIGNOFF_CONFIGS))
signoff-design-%:
	signoff run -j $(SIGNOFF_CORES) signoff/$*.toml --only lock,design --out $(SIGNOFF_OUT)/$*.design

# TESTBENCH ON THE RTL
# Both levels of the 150 MHz grade run side by side, since each spends most of its time in the bench.
FUNCTION_CORES ?= 4

signoff-function:
	$(MAKE) --no-print-directory -j 2 $(addprefix signoff-function-,$(addsuffix $(SIGNOFF_GRADE),$(SIGNOFF_LEVELS)))

signoff-function-%:
	signoff run -j $(FUNCTION_CORES) signoff/$*.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$*.function

# CONSTRAINTS BEFORE ROUTING
# The partition is judged on its placed layout, the top on its synthesized netlist, which CI does not place.
# A placed DEF is only read, never rebuilt from here, so a missing one fails the run.
# Both 150 MHz configurations are judged here.
EARLY_INPUT_dds_channel ?= $(BUILD)/dds_channel/place/dds_channel.def
EARLY_INPUT_dds_top ?= $(BUILD)/dds_top/synth/dds_top.v

signoff-early: $(addprefix signoff-early-,$(SIGNOFF_LEVELS))
signoff-early-dds_channel: | $(EARLY_INPUT_dds_channel)
# The top's configuration names the partition's views at every corner, so they are built first.
signoff-early-dds_top: $(EARLY_INPUT_dds_top) channel-handoff
signoff-early-%:
	signoff run -j $(SIGNOFF_CORES) signoff/$*$(SIGNOFF_GRADE).toml --early $(EARLY_INPUT_$*) --out $(SIGNOFF_OUT)/$*$(SIGNOFF_GRADE).early

# FLOORPLAN AND SCAN TARGETS
PLACED_DEF_dds_channel ?= $(BUILD)/dds_channel/place/dds_channel.def
PLACED_DEF_dds_top ?= $(BUILD)/dds_top/place/dds_top.def
FLOORPLAN_SETTINGS_dds_channel = $(wildcard flow/common/*.tcl flow/channel/*.tcl)
FLOORPLAN_SETTINGS_dds_top = $(wildcard flow/common/*.tcl flow/top/*.tcl)
FLOORPLAN_BLOCK_LEFS_dds_top = $(BUILD)/dds_channel/views/dds_channel.lef

check-floorplan: check-floorplan-dds_channel
check-floorplan-%: | $$(PLACED_DEF_$$*)
	mkdir -p $(CHECK_OUT)
	FLOORPLAN_LEVEL=$* FLOORPLAN_DEF=$(PLACED_DEF_$*) FLOORPLAN_SETTINGS='$(FLOORPLAN_SETTINGS_$*)' \
	FLOORPLAN_BLOCK_LEFS='$(FLOORPLAN_BLOCK_LEFS_$*)' $(FLOORPLAN_CHECK) 2>&1 | tee $(CHECK_OUT)/floorplan_$*.log | grep -v '^\[INFO'; \
	exit $${PIPESTATUS[0]}

# The hand-made bad layout must fail, with every planted fault found.
test-check-floorplan:
	mkdir -p $(CHECK_OUT)
	! FLOORPLAN_LEVEL=dds_channel FLOORPLAN_DEF=tests/cases/floorplan/bad_channel.def \
	  FLOORPLAN_SETTINGS=tests/cases/floorplan/bad_settings.tcl $(FLOORPLAN_CHECK) > $(CHECK_OUT)/floorplan_bad.log 2>&1
	while read -r line; do \
	  grep -qF -- "$$line" $(CHECK_OUT)/floorplan_bad.log || { echo "CHECK FAIL floorplan check missed: $$line"; exit 1; }; \
	done < tests/cases/floorplan/bad_channel.expected
	! FLOORPLAN_LEVEL=dds_channel FLOORPLAN_DEF=tests/cases/utilization/crowded.def \
	  FLOORPLAN_SETTINGS=flow/channel/groute.tcl $(FLOORPLAN_CHECK) > $(CHECK_OUT)/floorplan_crowded.log 2>&1
	grep -qF 'FAIL placed utilization 86.2% is over the planned 62.0%' $(CHECK_OUT)/floorplan_crowded.log \
	  || { echo "CHECK FAIL floorplan check passed rows 86.2% full"; exit 1; }
	@echo "CHECK PASS floorplan check fails the bad layout on every planted fault, and rows 86.2% full"

check-targets: check-floorplan test-check-floorplan

# MUTANTS
# The top's draw covers every module of both levels, since the partition is tested where it stands.
.PHONY: signoff-mutants
HELP_TARGETS += signoff-mutants
signoff-mutants:
	signoff run -j 8 signoff/dds_top$(SIGNOFF_GRADE).toml --only mutants --out $(SIGNOFF_OUT)/dds_top$(SIGNOFF_GRADE).mutants

# WHOLE SIGN-OFF
# Both levels from the checkout to GDS, then one whole sign-off run a configuration, one at a time: the
# 150 MHz grade's partition and top, then the 135 MHz grade's (a top reads its grade's partition run).
# Then the project's own checks and their bad inputs, the gate-level checks, the spare-cell check, the
# equivalence of each routed netlist with its RTL, of the RTL with base layer 3's, with release 2.1's and
# with release 3.0's, of the gated RTL with its ungated source, the proofs of the surviving mutants, the snapshot bench, the partition's power at the
# top against its record, the gate report and the SRAM advance report. RECORD=1 renews
# runs/signoff.csv. The proofs against release 2.1 and release 3.0 are not in CI, because they need the
# release commits in the clone's history.
.PHONY: signoff $(addprefix signoff-whole-,$(SIGNOFF_CONFIGS))
HELP_TARGETS += signoff
SIGNOFF_WHOLE_CORES ?= 12
SIGNOFF_RECORD := $(if $(filter 1,$(RECORD)),--record,)

signoff-whole-dds_channel_150: channel-handoff
signoff-whole-dds_top_150: top-gds signoff-whole-dds_channel_150
signoff-whole-dds_channel: channel-handoff signoff-whole-dds_top_150
signoff-whole-dds_top: top-gds signoff-whole-dds_channel
$(addprefix signoff-whole-,$(SIGNOFF_CONFIGS)): signoff-whole-%:
	signoff run -j $(SIGNOFF_WHOLE_CORES) signoff/$*.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$*.whole

signoff: signoff-whole-dds_top
	bash scripts/run_steps.sh own-checks own-tests gate-checks check-spares test-check-spares \
	  equiv-routed-channel equiv-routed-top test-equiv-routed equiv-base-layer-3 test-equiv-base-layer-3 \
	  equiv-release-2-1 test-equiv-release-2-1 equiv-release-3-0 test-equiv-release-3-0 equiv-gating test-equiv-gating \
	  formal-timeline test-formal-timeline prove-survivors bench-snapshot test-bench-snapshot \
	  check-macro-power test-check-macro-power gate-report \
	  check-floorplan-top-listed test-check-floorplan test-mask-compare sram-advance

.PHONY: check-floorplan-top-listed
check-floorplan-top-listed:
	bash scripts/run_listed.sh check_floorplan_top check-floorplan-dds_top

# COVERAGE
# Part of CI from the RTL freeze on; the top's runs reach every module of both levels.
.PHONY: signoff-coverage
HELP_TARGETS += signoff-coverage
signoff-coverage:
	signoff run -j 8 signoff/dds_top$(SIGNOFF_GRADE).toml --only coverage --out $(SIGNOFF_OUT)/dds_top$(SIGNOFF_GRADE).coverage

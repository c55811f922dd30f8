# RELEASE 1.1 TESTBENCH
# Every bench run of release 1.0 and the runs that release 1.1 adds, on the patched copy in the simulator.
ECO_NEW_RUNS := $(shell cat eco/bench_runs 2>/dev/null)
ECO_BENCH_RUNS := $(BENCH_RUNS) $(ECO_NEW_RUNS)
ECO_BENCH_DIR := $(BUILD)/tb_eco/bench
ECO_BENCH_RTL := $(addprefix $(ECO_SRC)/,$(BENCH_RTL))
ECO_BENCH_SOURCES := $(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))
eco_bench_run = $(call sim_bench,dds_tb,$(BENCH_DEFINES),$(ECO_SRC)/tb,$(BENCH_MODELS) $(1) $(ECO_BENCH_SOURCES),+test=$$run $(BENCH_PERIOD))
HELP_TARGETS += eco-bench test-eco-bench eco-signoff-function eco-signoff-coverage eco-signoff-mutants

.PHONY: eco-bench test-eco-bench eco-signoff-function eco-signoff-coverage eco-signoff-mutants

# The sign-off's run list comes from the same file.
$(ECO_BUILD)/design.json: eco/bench_runs

eco-bench: BENCH_RUNS := $(ECO_BENCH_RUNS)
eco-bench: $(ECO_SRC)/.applied
	@test -n "$(sim_bench)" || { echo "sim_bench is not defined: the tool layer is missing"; exit 1; }
	@$(call bench_runs,$(call eco_bench_run,$(ECO_BENCH_RTL)),$(ECO_BENCH_DIR)/sim)

# RELEASE 1.0 AS THE BAD INPUT
# The new runs on the released RTL, where RING_LOW answers ERROR and ID reads 0x0DD5_0100, must fail there.
ECO_BAD_LINES := 'ID: read 232063232, expected 232063233' \
  'read of 0x18 got ERROR' \
  'level 0: write of RING_LOW got ERROR'

test-eco-bench: $(ECO_SRC)/.applied
	@test -n "$(sim_bench)" || { echo "sim_bench is not defined: the tool layer is missing"; exit 1; }
	@mkdir -p $(ECO_BENCH_DIR)/release_1.0
	@status=0; \
	for run in $(ECO_NEW_RUNS); do \
	  log=$(ECO_BENCH_DIR)/release_1.0/$$run.log; \
	  $(call eco_bench_run,$(BENCH_RTL)) > $$log 2>&1; \
	  grep -q '^BENCH FAIL' $$log || { echo "TEST FAIL $$run ends without BENCH FAIL on release 1.0's RTL"; status=1; continue; }; \
	  for line in $(ECO_BAD_LINES); do \
	    grep -F -m 1 -- "$$line" $$log || { echo "TEST FAIL $$run did not fail with: $$line"; status=1; }; \
	  done; \
	  echo "TEST PASS $$run fails on release 1.0's RTL ($$(grep '^BENCH FAIL' $$log))"; \
	done; \
	exit $$status

# SIGN-OFF OF THE PATCHED COPY
ECO_SIGNOFF_OUT := $(BUILD)/tb_eco
ECO_SIGNOFF_CORES ?= 4

eco-signoff-function: eco-src
	signoff run -j $(ECO_SIGNOFF_CORES) signoff/dds_top_eco.toml --only lock,design,bench --out $(ECO_SIGNOFF_OUT)/function

eco-signoff-coverage: eco-src
	signoff run -j $(ECO_SIGNOFF_CORES) signoff/dds_top_eco.toml --only coverage --out $(ECO_SIGNOFF_OUT)/coverage

eco-signoff-mutants: eco-src
	signoff run -j $(ECO_SIGNOFF_CORES) signoff/dds_top_eco.toml --only mutants --out $(ECO_SIGNOFF_OUT)/mutants

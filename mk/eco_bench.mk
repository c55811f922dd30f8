# RELEASE 2.1 TESTBENCH
# Every bench run of release 2.0 and the runs that release 2.1 adds, on the patched copy, in the simulator
# and in Verilator.
ECO_NEW_RUNS := $(shell cat eco/bench_runs 2>/dev/null)
ECO_BENCH_RUNS := $(BENCH_RUNS) $(ECO_NEW_RUNS)
ECO_BENCH_DIR := $(BUILD)/tb_eco/bench
ECO_BENCH_RTL := $(addprefix $(ECO_SRC)/,$(BENCH_RTL))
ECO_BENCH_SOURCES := $(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))
eco_bench_run = $(call sim_bench,dds_tb,$(BENCH_DEFINES),$(ECO_SRC)/tb,$(BENCH_MODELS) $(1) $(ECO_BENCH_SOURCES),+test=$$run $(BENCH_PERIOD))
HELP_TARGETS += eco-bench eco-bench-verilator test-eco-bench eco-signoff-function eco-signoff-coverage eco-signoff-mutants

.PHONY: eco-bench eco-bench-verilator test-eco-bench eco-signoff-function eco-signoff-coverage eco-signoff-mutants

# The sign-off's run list comes from the same file.
$(ECO_BUILD)/design.json: eco/bench_runs

eco-bench: BENCH_RUNS := $(ECO_BENCH_RUNS)
eco-bench: $(ECO_SRC)/.applied
	@test -n "$(sim_bench)" || { echo "sim_bench is not defined: the tool layer is missing"; exit 1; }
	@$(call bench_runs,$(call eco_bench_run,$(ECO_BENCH_RTL)),$(ECO_BENCH_DIR)/sim)

# The sign-off builds the bench in Verilator, so the patched copy stays buildable there.
$(ECO_BENCH_DIR)/obj/dds_tb: $(ECO_SRC)/.applied
	mkdir -p $(ECO_BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $(addprefix -D,$(BENCH_DEFINES)) --build-jobs $(BENCH_JOBS) -MAKEFLAGS OPT_FAST=$(BENCH_OPT) \
	  --top-module dds_tb -I$(ECO_SRC)/tb -Mdir $(ECO_BENCH_DIR)/obj -o dds_tb \
	  $(BENCH_MODELS) $(ECO_BENCH_RTL) $(ECO_BENCH_SOURCES) > $(ECO_BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(ECO_BENCH_DIR)/build.log; exit 1; }

eco-bench-verilator: BENCH_RUNS := $(ECO_BENCH_RUNS)
eco-bench-verilator: $(ECO_BENCH_DIR)/obj/dds_tb
	@$(call bench_runs,$(ECO_BENCH_DIR)/obj/dds_tb +test=$$run $(BENCH_PERIOD),$(ECO_BENCH_DIR)/verilator)

# RELEASE 2.0 AS THE BAD INPUT
# The patched testbench on release 2.0's RTL, where IRQ_STATUS[5] is the live flag and ID reads 0x0DD5_0200.
# Each new check must fail there, and each line below is the first failure of one check. ahb and ring_low
# carry the changed checks of release 2.0's runs.
ECO_BAD_RUNS := $(ECO_NEW_RUNS) ahb ring_low
ECO_BAD_LINES_ring_low_event := \
  'identity: ID minor revision [7:0] read 0x00, expected 0x01' \
  'event, set as the ring opened and cleared with the ring low: IRQ_STATUS[5] read 1 in cycle 6, expected 0' \
  'event, rise by a RING_LOW write: IRQ_STATUS[5] read 0 in cycle 12, expected 1' \
  'event, write of 0 to bit 5: IRQ_STATUS[5] read 0 in cycle 1, expected 1' \
  'event, rise of one cycle: ahb_irq 0 in cycle 4, expected 1' \
  'event, ahb_irq with IRQ_ENABLE[5] on and off: ahb_irq 0 in cycle 12, expected 1' \
  'event, clear with the flag high, then a later rise: IRQ_STATUS[5] read 1 in cycle 4, expected 0' \
  'event, rise by a pop: IRQ_STATUS[5] read 0 in cycle 5, expected 1' \
  'event, clear with the flag high after a pop: IRQ_STATUS[5] read 1 in cycle 3, expected 0' \
  'event, set and clear on one edge: IRQ_STATUS[5] read 1 in cycle' \
  'event, smp_rst_n alone keeps the bit: IRQ_STATUS[5] read 0 in cycle 1, expected 1' \
  'event, smp_rst_n alone, set as the ring opens: IRQ_STATUS[5] read 0 in cycle' \
  'event, fab_rst_n alone: IRQ_STATUS[5] read 0 in cycle' \
  'event, fab_rst_n alone, read in cycle 1: ID minor revision [7:0] read 0x00, expected 0x01'
ECO_BAD_LINES_ahb := \
  'identity: ID minor revision [7:0] read 0x00, expected 0x01' \
  'IRQ_STATUS ring-low event after a clear with the ring low: read 1, expected 0' \
  'ahb_irq high after the ring-low event was cleared with the ring low'
ECO_BAD_LINES_ring_low := \
  'identity: ID minor revision [7:0] read 0x00, expected 0x01' \
  'level 0: ahb_irq 0 in cycle'

test-eco-bench: $(ECO_SRC)/.applied
	@test -n "$(sim_bench)" || { echo "sim_bench is not defined: the tool layer is missing"; exit 1; }
	@mkdir -p $(ECO_BENCH_DIR)/release_2.0
	@status=0; \
	for run in $(ECO_BAD_RUNS); do \
	  log=$(ECO_BENCH_DIR)/release_2.0/$$run.log; \
	  $(call eco_bench_run,$(BENCH_RTL)) > $$log 2>&1; \
	  grep -q '^BENCH FAIL' $$log || { echo "TEST FAIL $$run ends without BENCH FAIL on release 2.0's RTL"; status=1; continue; }; \
	  case $$run in \
	    ring_low_event) lines=($(ECO_BAD_LINES_ring_low_event));; \
	    ahb) lines=($(ECO_BAD_LINES_ahb));; \
	    ring_low) lines=($(ECO_BAD_LINES_ring_low));; \
	    *) echo "TEST FAIL $$run has no expected lines"; status=1; continue;; \
	  esac; \
	  for line in "$${lines[@]}"; do \
	    grep -F -m 1 -- "$$line" $$log || { echo "TEST FAIL $$run did not fail with: $$line"; status=1; }; \
	  done; \
	  echo "TEST PASS $$run fails on release 2.0's RTL ($$(grep '^BENCH FAIL' $$log))"; \
	done; \
	exit $$status

# FAULTS IN RELEASE 2.1
# Each case in tests/cases/eco_bench is a fault in the patched RTL, applied with no fuzz to its own copy of
# $(ECO_SRC)/rtl. ring_low_event, or the run on the case's "# run:" line, must end in BENCH FAIL there.
# That run must pass on the unchanged copy first, so that no case is credited with a failure of the bench.
ECO_MUTANT_DIR := $(BUILD)/tb_eco/hand_faults
ECO_MUTANT_CASES := $(sort $(basename $(notdir $(wildcard tests/cases/eco_bench/*.patch))))
ECO_MUTANT_TIMEOUT := 120
HELP_TARGETS += test-eco-mutants

.PHONY: test-eco-mutants
test-eco-mutants: $(ECO_SRC)/.applied
	@test -n "$(sim_bench)" || { echo "sim_bench is not defined: the tool layer is missing"; exit 1; }
	@test -n "$(ECO_MUTANT_CASES)" || { echo "TEST FAIL tests/cases/eco_bench holds no case"; exit 1; }
	@status=0; \
	rm -rf $(ECO_MUTANT_DIR)/unchanged; \
	mkdir -p $(ECO_MUTANT_DIR)/unchanged; \
	for name in $(ECO_MUTANT_CASES); do \
	  case_file=tests/cases/eco_bench/$$name.patch; \
	  run=$$(sed -n '/^---/q; s/^# run: *//p' $$case_file); \
	  run=$${run:-ring_low_event}; \
	  control=$(ECO_MUTANT_DIR)/unchanged/$$run.log; \
	  if [ ! -f $$control ]; then \
	    timeout $(ECO_MUTANT_TIMEOUT) $(call eco_bench_run,$(ECO_BENCH_RTL)) > $$control 2>&1 || echo "simulator exit $$?" >> $$control; \
	  fi; \
	  if [ "$$(grep -E '^(BENCH (PASS|FAIL)|simulator exit)' $$control | tail -1)" != "BENCH PASS" ]; then \
	    echo "TEST FAIL $$name: $$run does not pass on the unchanged copy ($$(tail -1 $$control))"; \
	    status=1; \
	    continue; \
	  fi; \
	  \
	  copy=$(ECO_MUTANT_DIR)/$$name; \
	  rm -rf $$copy; \
	  mkdir -p $$copy; \
	  cp -r $(ECO_SRC)/rtl $$copy/; \
	  if ! patch -d $$copy -p1 -F0 --forward --no-backup-if-mismatch --reject-file=- < $$case_file > $$copy/patch.log 2>&1; then \
	    echo "TEST FAIL $$name: $$case_file does not apply to $(ECO_SRC)/rtl ($$(tail -1 $$copy/patch.log))"; \
	    status=1; \
	    continue; \
	  fi; \
	  \
	  log=$$copy/$$run.log; \
	  timeout $(ECO_MUTANT_TIMEOUT) $(call eco_bench_run,$(addprefix $$copy/,$(BENCH_RTL))) > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  first=$$(grep -m 1 '^FAIL' $$log); \
	  if [ $$code -eq 124 ]; then \
	    echo "TEST FAIL $$name: $$run timed out after $(ECO_MUTANT_TIMEOUT) s"; \
	    status=1; \
	  elif [[ $$last == "BENCH FAIL"* && -n $$first ]]; then \
	    echo "TEST PASS $$name fails: $$first"; \
	  else \
	    echo "TEST FAIL $$name: $$run ends with $${last:-no verdict}, exit $$code ($$(tail -1 $$log))"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# SIGN-OFF OF THE PATCHED COPY
# signoff/dds_top_eco.toml reads the copy through $(ECO_BUILD)/design.json.
ECO_SIGNOFF_OUT := $(BUILD)/tb_eco
ECO_SIGNOFF_CORES ?= 4

eco-signoff-function: eco-src
	signoff run -j $(ECO_SIGNOFF_CORES) signoff/dds_top_eco.toml --only lock,design,bench --out $(ECO_SIGNOFF_OUT)/function

eco-signoff-coverage: eco-src
	signoff run -j $(ECO_SIGNOFF_CORES) signoff/dds_top_eco.toml --only coverage --out $(ECO_SIGNOFF_OUT)/coverage

eco-signoff-mutants: eco-src
	signoff run -j $(ECO_SIGNOFF_CORES) signoff/dds_top_eco.toml --only mutants --out $(ECO_SIGNOFF_OUT)/mutants

# PROJECT CHECKS ON THE ROUTED LEVELS
# These read the routed files of each level and never start a layout stage, so a missing file fails the check.
OWN_OUT := $(BUILD)/owncheck
OWN_CPUS ?= 0-2
OWN_THREADS ?= 3
own_pinned = taskset -c $(OWN_CPUS)
HELP_TARGETS += own-checks own-tests own-flat-timing test-own-flat-timing own-skew test-own-skew own-clock-slew test-own-clock-slew

.PHONY: own-checks own-tests own-flat-timing test-own-flat-timing own-skew test-own-skew own-clock-slew test-own-clock-slew

# FLAT TIMING ACROSS THE HIERARCHY
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_TOP_FINAL ?= $(BUILD)/dds_top/final
FLAT_CHANNEL_FINAL ?= $(BUILD)/dds_channel/final

# flat_run MODE,CORNER,SDC,OUT
define flat_run
mkdir -p $(4) && $(own_pinned) env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_REPORT=$(4)/$(1)_$(2).rpt \
  FLAT_THREADS=$(OWN_THREADS) FLAT_TOP_NETLIST=$(FLAT_TOP_FINAL)/dds_top.v FLAT_CHANNEL_NETLIST=$(FLAT_CHANNEL_FINAL)/dds_channel.v \
  FLAT_TOP_SPEF=$(FLAT_TOP_FINAL)/dds_top_$(2).spef FLAT_CHANNEL_SPEF=$(FLAT_CHANNEL_FINAL)/dds_channel_$(2).spef \
  $(call pnr_run,scripts/flat_timing.tcl,$(4)/$(1)_$(2).log); status=$$?; \
  grep -E '^(PASS|FAIL) ' $(4)/$(1)_$(2).log || echo "FAIL flat timing $(1) $(2): the session stopped without a verdict, see $(4)/$(1)_$(2).log"; \
  exit $$status
endef

own-flat-timing:
	@failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  ( $(call flat_run,$${mode},$${corner},constraints/dds_top.$${mode}.sdc,$(OWN_OUT)/flat) ) || failed=1; \
	done; done; \
	exit $$failed

# A copy of the functional constraints with the sample clock at 3 ns must fail setup.
test-own-flat-timing:
	@mkdir -p $(OWN_OUT)/flat_bad
	@sed 's/-name smp_clk -period 7.407/-name smp_clk -period 3.0/' constraints/dds_top.func.sdc > $(OWN_OUT)/flat_bad/dds_top.func.sdc
	@grep -q 'period 3.0' $(OWN_OUT)/flat_bad/dds_top.func.sdc || { echo "TEST FAIL the sample clock period was not patched"; exit 1; }
	@cp constraints/dds_top.common.sdc constraints/dds_top.drivers.sdc $(OWN_OUT)/flat_bad/
	@if ( $(call flat_run,func,slow,$(OWN_OUT)/flat_bad/dds_top.func.sdc,$(OWN_OUT)/flat_bad) ) > $(OWN_OUT)/flat_bad/verdict.txt; then \
	  echo "TEST FAIL flat timing passed the 3 ns sample clock"; exit 1; fi
	@grep -q '^FAIL flat timing func slow: .*smp_clk setup -' $(OWN_OUT)/flat_bad/verdict.txt || { cat $(OWN_OUT)/flat_bad/verdict.txt; echo "TEST FAIL flat timing failed for another reason"; exit 1; }
	@echo "TEST PASS flat timing fails a 3 ns sample clock: $$(cut -c1-160 $(OWN_OUT)/flat_bad/verdict.txt)"

# SAMPLE CLOCK SKEW
# The top's flat skew measure runs afresh on the routed files as they stand, and its report is judged here.
SKEW_LIMIT := 0.7
SKEW_REPORT := $(BUILD)/dds_top/skew/skew.rpt
skew_judge = SKEW_REPORT=$(1) SKEW_CHANNEL_NETLIST=$(FLAT_CHANNEL_FINAL)/dds_channel.v SKEW_LIMIT=$(SKEW_LIMIT) tclsh scripts/check_skew.tcl

own-skew:
	@mkdir -p $(OWN_OUT)/skew
	@$(MAKE) --no-print-directory -W flow/top/skew.tcl -o $(FLAT_TOP_FINAL)/dds_top.def -o $(FLAT_CHANNEL_FINAL)/dds_channel.v \
	  TOP_THREADS=$(OWN_THREADS) TOP_CPUS=$(OWN_CPUS) $(SKEW_REPORT) > $(OWN_OUT)/skew/measure.log 2>&1 \
	  || { tail -n 5 $(OWN_OUT)/skew/measure.log; echo "FAIL sample clock skew: the measure stopped, see $(OWN_OUT)/skew/measure.log"; exit 1; }
	@$(call skew_judge,$(SKEW_REPORT))

# Hand-made reports: one partition clocked 0.5 ns late, and one with a partition missing.
test-own-skew:
	@if $(call skew_judge,tests/cases/skew/over_limit.rpt) > $(OWN_OUT)/skew_over.txt; then echo "TEST FAIL skew passed a late partition"; exit 1; fi
	@grep -q '^FAIL sample clock skew over the limit of 0.7 ns: slow 0.825 ns;' $(OWN_OUT)/skew_over.txt || { cat $(OWN_OUT)/skew_over.txt; echo "TEST FAIL skew failed for another reason"; exit 1; }
	@if $(call skew_judge,tests/cases/skew/partition_unmeasured.rpt) > $(OWN_OUT)/skew_missing.txt; then echo "TEST FAIL skew passed a report without u_chan2"; exit 1; fi
	@grep -q 'has no u_chan2 registers' $(OWN_OUT)/skew_missing.txt || { cat $(OWN_OUT)/skew_missing.txt; echo "TEST FAIL skew failed for another reason"; exit 1; }
	@echo "TEST PASS skew fails a partition 0.5 ns late ($$(cut -d';' -f1 $(OWN_OUT)/skew_over.txt)) and a report without u_chan2"

# CLOCK-PIN SLEW
# The check applies only where a constraint limits slew on clock paths.
SLEW_SDCS ?= $(sort $(wildcard constraints/*.sdc))

own-clock-slew:
	@SLEW_SDCS='$(SLEW_SDCS)' tclsh scripts/check_clock_slew.tcl

test-own-clock-slew:
	@mkdir -p $(OWN_OUT)
	@if SLEW_SDCS=tests/cases/clock_slew/limited.sdc tclsh scripts/check_clock_slew.tcl > $(OWN_OUT)/clock_slew_bad.txt; then \
	  echo "TEST FAIL clock-pin slew passed constraints that limit clock slew"; exit 1; fi
	@grep -q '^FAIL clock-pin slew: the constraints limit clock slew' $(OWN_OUT)/clock_slew_bad.txt || { cat $(OWN_OUT)/clock_slew_bad.txt; exit 1; }
	@echo "TEST PASS clock-pin slew fails constraints with set_max_transition -clock_path and no measure"

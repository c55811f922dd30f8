# POWER BREAKDOWN
# The bench's workload runs once on both levels' netlists with smp_clk at 6.667 ns (150 MHz). Each
# level's power on its own layout, typical parasitics and the dumped activity is then split by class
# of cell, and the block's sum counts the top's own cells and four partitions. A trial at global
# route is read the same way, from the folders that make trial writes:
#   make power-breakdown POWER_NAME=trial POWER_CHANNEL_FINAL=build/trial/dds_channel_estimate/final \
#     POWER_TOP_FINAL=build/trial/dds_top_estimate/final POWER_TOP_LAYOUT=build/trial/dds_top/groute/dds_top.odb \
#     POWER_CHANNEL_VIEW=build/trial/dds_channel_estimate/views/dds_channel_slow.lib
# The trial makes no typical view of the partition, and its slow view only moves the switching of the
# nets that the partitions drive, which it counts at 1.08 V (0.021 mW of the top's 25.67 mW on release 3.0).
-include tools/sim.mk

HELP_TARGETS += power-breakdown test-power-breakdown
POWER_NAME ?= final
POWER_OUT = $(BUILD)/power/$(POWER_NAME)
POWER_CPUS ?= 3-6
POWER_THREADS ?= 2
POWER_PERIOD := 6.667
POWER_SIM_TIMEOUT_S := 600
POWER_MIN_ANNOTATED := 95

# LAYOUTS
# The router reads its own databases, OpenROAD (POWER_ANALYSIS=openroad) the DEF of the same layout.
# They differ on the scan flop's clock pin, whose Liberty entry without a state condition OpenROAD
# adds to the entries with one, while the router takes it for the states that they leave out. On
# release 3.0 that puts OpenROAD 4.4 mW a partition and 8.7 mW at the top above the router, within
# 0.4% of the sign-off's power figure.
POWER_ANALYSIS ?= router
POWER_LAYOUT_KIND := $(if $(filter openroad,$(POWER_ANALYSIS)),def,odb)
POWER_CHANNEL_FINAL ?= $(BUILD)/dds_channel/final
POWER_TOP_FINAL ?= $(BUILD)/dds_top/final
POWER_CHANNEL_LAYOUT ?= $(POWER_CHANNEL_FINAL)/dds_channel.$(POWER_LAYOUT_KIND)
POWER_TOP_LAYOUT ?= $(POWER_TOP_FINAL)/dds_top.$(POWER_LAYOUT_KIND)
POWER_CHANNEL_NETLIST ?= $(POWER_CHANNEL_FINAL)/dds_channel.v
POWER_TOP_NETLIST ?= $(POWER_TOP_FINAL)/dds_top.v
POWER_CHANNEL_SPEF ?= $(POWER_CHANNEL_FINAL)/dds_channel_typ.spef
POWER_TOP_SPEF ?= $(POWER_TOP_FINAL)/dds_top_typ.spef
POWER_CHANNEL_VIEW ?= $(BUILD)/dds_channel/views/dds_channel_typ.lib
POWER_CHANNEL_LEF ?= $(BUILD)/dds_channel/views/dds_channel.lef

# A bench failure that leaves the activity usable (part of its line, e.g. an ID that the netlist's
# release reads differently), and the sign-off's figures to compare with (LABEL:PARTITION_MW:BLOCK_MW).
POWER_ACCEPT ?=
POWER_REFERENCE ?=

POWER_SCOPE_dds_channel := power_workload/tb/dut/u_chan0
POWER_SCOPE_dds_top := power_workload/tb/dut
POWER_SDC_dds_channel := constraints/dds_channel.func_150.sdc
POWER_SDC_dds_top := constraints/dds_top.func_150.sdc
POWER_BLOCK_dds_top = POWER_BLOCK_LIBS='$(POWER_CHANNEL_VIEW)' POWER_BLOCK_LEFS='$(POWER_CHANNEL_LEF)'
power_layout = $(POWER_$(if $(filter dds_top,$(1)),TOP,CHANNEL)_$(2))

.PHONY: power-breakdown test-power-breakdown

# INPUTS
# The layouts are only read here, never rebuilt, so a missing file stops the breakdown.
POWER_INPUTS = $(POWER_CHANNEL_NETLIST) $(POWER_TOP_NETLIST) $(POWER_CHANNEL_LAYOUT) $(POWER_TOP_LAYOUT) \
  $(POWER_CHANNEL_SPEF) $(POWER_TOP_SPEF) $(POWER_CHANNEL_VIEW) $(if $(filter def,$(POWER_LAYOUT_KIND)),$(POWER_CHANNEL_LEF))
power_inputs = for file in $(POWER_INPUTS); do \
  test -f $$file || { echo "FAIL power breakdown: missing input $$file"; exit 1; }; done

# power_time NAME keeps the time since $$start beside the outputs.
power_time = echo "$(1) $$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f') s" > $(POWER_OUT)/time_$(1).txt

# WORKLOAD
# One gate-level run of both netlists, with the kit's cell and SRAM models and the bench's own files.
POWER_SOURCES = -Itb $(CELL_MODELS) $(SRAM_MODELS) $(POWER_CHANNEL_NETLIST) $(POWER_TOP_NETLIST) rtl/dds_pkg.sv \
  model/dds_model_pkg.sv tb/dds_tb.sv scripts/power_breakdown.sv
POWER_PLUSARGS = +test=workload +period_ns=$(POWER_PERIOD) +power_vcd=$(POWER_OUT)/workload.vcd

define power_workload
start=$$(date +%s.%N); \
timeout $(POWER_SIM_TIMEOUT_S) taskset -c $(POWER_CPUS) $(call sim_netlist,power_workload,FUNCTIONAL,$(POWER_SOURCES),$(POWER_PLUSARGS)) \
  > $(POWER_OUT)/workload.log 2>&1 \
  || { code=$$?; tail -n 20 $(POWER_OUT)/workload.log; echo "FAIL power breakdown: the workload run stopped (exit $$code)"; exit 1; }; \
$(call power_time,workload)
endef

# POWER BY INSTANCE
# power_analysis LEVEL writes the level's instance power, cells, pins and activity annotation.
POWER_OPENROAD := openroad -no_init -no_splash -exit
define power_analysis
mkdir -p $(POWER_OUT)/$(1)/data; \
start=$$(date +%s.%N); \
POWER_LEVEL=$(1) POWER_LAYOUT=$(call power_layout,$(1),LAYOUT) POWER_SPEF=$(call power_layout,$(1),SPEF) \
POWER_SDC=$(POWER_SDC_$(1)) POWER_VCD=$(POWER_OUT)/workload.vcd POWER_SCOPE=$(POWER_SCOPE_$(1)) \
POWER_OUT=$(POWER_OUT)/$(1)/data POWER_THREADS=$(POWER_THREADS) $(POWER_BLOCK_$(1)) taskset -c $(POWER_CPUS) \
$(if $(filter openroad,$(POWER_ANALYSIS)),$(POWER_OPENROAD) scripts/power_breakdown.tcl > $(POWER_OUT)/$(1)/power.log 2>&1,\
$(call pnr_run,scripts/power_breakdown.tcl,$(POWER_OUT)/$(1)/power.log)) \
  || { tail -n 20 $(POWER_OUT)/$(1)/power.log; echo "FAIL power breakdown: the power analysis of $(1) stopped"; exit 1; }; \
$(call power_time,$(1)_power)
endef

# CLASSES
# power_classes LEVEL splits the level's power by class of cell.
define power_classes
start=$$(date +%s.%N); \
python3 scripts/power_breakdown.py level --level $(1) --data $(POWER_OUT)/$(1)/data --workload $(POWER_OUT)/workload.log \
  $(if $(POWER_ACCEPT),--accept-failure '$(POWER_ACCEPT)') --min-annotated $(POWER_MIN_ANNOTATED) --out $(POWER_OUT)/$(1) \
  > $(POWER_OUT)/$(1)/classes.log 2>&1 || { cat $(POWER_OUT)/$(1)/classes.log; exit 1; }; \
$(call power_time,$(1)_classes)
endef

# BREAKDOWN
# The two levels' analyses read the same dump side by side.
power-breakdown:
	@$(power_inputs)
	@test -n "$(sim_netlist)" || { echo "FAIL power breakdown: sim_netlist is not defined, the tool layer is missing"; exit 1; }
	@rm -rf $(POWER_OUT) && mkdir -p $(POWER_OUT)
	@$(power_workload)
	@( $(call power_analysis,dds_channel) ) & channel=$$!; \
	( $(call power_analysis,dds_top) ) & top=$$!; \
	status=0; wait $$channel || status=1; wait $$top || status=1; exit $$status
	@$(call power_classes,dds_channel)
	@$(call power_classes,dds_top)
	@python3 scripts/power_breakdown.py summary --name "$(POWER_NAME), $(POWER_ANALYSIS)" \
	  --partition $(POWER_OUT)/dds_channel --top $(POWER_OUT)/dds_top --copies 4 \
	  $(if $(POWER_REFERENCE),--reference '$(POWER_REFERENCE)') --out $(POWER_OUT)/summary.txt > /dev/null
	@cat $(POWER_OUT)/dds_channel/report.txt $(POWER_OUT)/dds_top/report.txt $(POWER_OUT)/summary.txt
	@echo "step times"; cat $(POWER_OUT)/time_*.txt | sed 's/^/  /'

# BAD INPUTS
# A small level in tests/cases/power/good must pass with the classes of good.expected. Each patch
# there spoils one of its inputs, and the breakdown must then fail with the patch's "# expect:" line.
# A bench failure that the patch plants must pass once it is accepted, and a summary must fail on a
# level report that was cut short.
POWER_TEST_DIR = $(BUILD)/power/test
POWER_CASES := $(sort $(basename $(notdir $(wildcard tests/cases/power/*.patch))))
power_case = python3 scripts/power_breakdown.py level --level mini --data $(1) --workload $(1)/workload.log --out $(2)

test-power-breakdown:
	@test -n "$(POWER_CASES)" || { echo "TEST FAIL tests/cases/power holds no bad case"; exit 1; }
	@rm -rf $(POWER_TEST_DIR) && mkdir -p $(POWER_TEST_DIR)
	@$(call power_case,tests/cases/power/good,$(POWER_TEST_DIR)/good) > $(POWER_TEST_DIR)/good.log 2>&1 \
	  || { tail -n 3 $(POWER_TEST_DIR)/good.log; echo "TEST FAIL the good case does not pass"; exit 1; }
	@tail -n +2 $(POWER_TEST_DIR)/good/instances.tsv | cut -f 1,3,4 | diff tests/cases/power/good.expected - \
	  || { echo "TEST FAIL the good case's classes differ from good.expected"; exit 1; }
	@echo "TEST PASS the good case passes with the expected classes"
	@status=0; \
	for name in $(POWER_CASES); do \
	  copy=$(POWER_TEST_DIR)/$$name; \
	  cp -r tests/cases/power/good $$copy; \
	  patch -d $$copy -p1 -F0 --no-backup-if-mismatch --reject-file=- < tests/cases/power/$$name.patch > /dev/null \
	    || { echo "TEST FAIL tests/cases/power/$$name.patch does not apply"; status=1; continue; }; \
	  expect=$$(sed -n '/^---/q; s/^# expect: *//p' tests/cases/power/$$name.patch); \
	  if $(call power_case,$$copy,$$copy/out) > $$copy.log 2>&1; then \
	    echo "TEST FAIL the breakdown passes the bad case $$name"; status=1; \
	  elif ! grep -qF -- "$$expect" $$copy.log; then \
	    echo "TEST FAIL $$name failed otherwise: $$(tail -n 1 $$copy.log)"; status=1; \
	  else \
	    echo "TEST PASS the breakdown fails on $$name: $$(tail -n 1 $$copy.log)"; \
	  fi; \
	done; \
	$(call power_case,$(POWER_TEST_DIR)/workload_failed,$(POWER_TEST_DIR)/accepted) \
	  --accept-failure 'channel 0: sample of cycle 40' > $(POWER_TEST_DIR)/accepted.log 2>&1 \
	  && echo "TEST PASS the planted bench failure passes once accepted" \
	  || { echo "TEST FAIL the accepted bench failure still fails: $$(tail -n 1 $(POWER_TEST_DIR)/accepted.log)"; status=1; }; \
	mkdir -p $(POWER_TEST_DIR)/cut; \
	head -n 6 $(POWER_TEST_DIR)/good/breakdown.tsv > $(POWER_TEST_DIR)/cut/breakdown.tsv; \
	if python3 scripts/power_breakdown.py summary --name cut --partition $(POWER_TEST_DIR)/good --top $(POWER_TEST_DIR)/cut \
	  --out $(POWER_TEST_DIR)/cut/summary.txt > $(POWER_TEST_DIR)/cut.log 2>&1; then \
	  echo "TEST FAIL the summary passes a level report cut short"; status=1; \
	elif grep -qF 'has no row for logic' $(POWER_TEST_DIR)/cut.log; then \
	  echo "TEST PASS the summary fails on a level report cut short: $$(tail -n 1 $(POWER_TEST_DIR)/cut.log)"; \
	else \
	  echo "TEST FAIL the summary failed otherwise: $$(tail -n 1 $(POWER_TEST_DIR)/cut.log)"; status=1; \
	fi; \
	exit $$status

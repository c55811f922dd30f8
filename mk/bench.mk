# TESTBENCH
# Every run of the self-checking top-level bench, in Verilator and in the simulator.
BENCH_RUNS := workload spacing envelope restart fab_reset smp_reset reset_mix ahb restart_flight env_stage reset_cross
BENCH_DIR := $(BUILD)/bench
BENCH_JOBS ?= 3
BENCH_OPT ?= -O0
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_RTL := rtl/dds_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/channel/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))
BENCH_SOURCES := model/dds_model_pkg.sv tb/dds_tb.sv
BENCH_INCLUDES := tb/dds_tb_tests.svh tb/dds_tb_probes.svh
# Assertions on internal nets join the project's own runs only, since sign-off and
# gate-level runs see the design's ports alone
BENCH_DEFINES := FUNCTIONAL BENCH_PROBES
BENCH_PERIOD := +period_ns=7.407
HELP_TARGETS += bench bench-build bench-sim

.PHONY: bench bench-build bench-sim

bench-build: $(BENCH_DIR)/obj/dds_tb

$(BENCH_DIR)/obj/dds_tb: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_INCLUDES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $(addprefix -D,$(BENCH_DEFINES)) --build-jobs $(BENCH_JOBS) -MAKEFLAGS OPT_FAST=$(BENCH_OPT) \
	  --top-module dds_tb -Itb -Mdir $(BENCH_DIR)/obj -o dds_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# Each run must end in BENCH PASS; the figures go to the run's log.
bench: $(BENCH_DIR)/obj/dds_tb
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/dds_tb +test=$$run $(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -E 'BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1); \
	  printf '%-15s %6.2f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$${last:-no verdict}"; \
	  grep -q '^BENCH PASS' <<< "$$last" || status=1; \
	  grep '^FIGURE' $(BENCH_DIR)/$$run.log || true; \
	done; \
	exit $$status

# The same runs in the project's simulator, whose command stands in the tool layer
-include tools/sim.mk

bench-sim:
	@test -n "$(sim_bench)" || { echo "sim_bench is not defined: the tool layer is missing"; exit 1; }
	mkdir -p $(BENCH_DIR)/sim
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  $(call sim_bench,dds_tb,$(BENCH_DEFINES),tb,$(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES),+test=$$run $(BENCH_PERIOD)) \
	    > $(BENCH_DIR)/sim/$$run.log 2>&1; \
	  last=$$(grep -E 'BENCH (PASS|FAIL)' $(BENCH_DIR)/sim/$$run.log | tail -1); \
	  printf '%-15s %s\n' $$run "$${last:-no verdict}"; \
	  grep -q '^BENCH PASS' <<< "$$last" || status=1; \
	done; \
	exit $$status

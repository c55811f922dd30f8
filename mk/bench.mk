# TESTBENCH
# Every run of the self-checking top-level bench, in the simulator and in Verilator. The sign-off
# takes at most twelve runs, so design.json gives some runs behind another in one simulation: ring_low and
# ring_low_event behind ahb, each reset case of one domain behind the run of its kind, and lead_dispatch
# behind lead_spacing.
BENCH_RUNS := workload spacing envelope restart fab_reset smp_reset reset_mix ahb restart_flight env_stage reset_cross lead_spacing ring_low ring_low_event \
  sample_reset_counts fabric_reset_mirrors lead_reset ring_reopen table_reset lead_dispatch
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
# Each run is made with smp_clk at 7.407 ns (135 MHz) and at 6.667 ns (150 MHz), against the 10 ns
# fab_clk, so that the crossings are seen at both ratios. The failing copies run at both too.
BENCH_PERIODS := 7.407 6.667
HELP_TARGETS += bench bench-verilator bench-build

.PHONY: bench bench-verilator bench-build

# RUNS AND VERDICTS
# bench_runs COMMAND,LOGS runs COMMAND for each period in BENCH_PERIODS and each name in BENCH_RUNS,
# with $$period and $$run set, BENCH_JOBS at a time, each log in LOGS/PERIOD. A run passes only when its
# last verdict is BENCH PASS and its command exits 0, so a run that stops without a verdict fails. The
# verdicts, with the figures under each run, are printed in order once every run has ended.
define bench_runs
rm -rf $(addprefix $(2)/,$(BENCH_PERIODS)); \
mkdir -p $(addprefix $(2)/,$(BENCH_PERIODS)); \
for period in $(BENCH_PERIODS); do for run in $(BENCH_RUNS); do echo $$period $$run; done; done \
  | xargs -P $(BENCH_JOBS) -n 2 bash -c 'period=$$0; run=$$1; log=$(2)/$$period/$$run.log; \
      start=$$(date +%s.%N); \
      $(1) > $$log 2>&1; \
      echo $$? > $$log.exit; \
      echo "$$(date +%s.%N) - $$start" | bc > $$log.time'; \
status=0; \
for period in $(BENCH_PERIODS); do \
  for run in $(BENCH_RUNS); do \
    log=$(2)/$$period/$$run.log; \
    code=$$(cat $$log.exit 2>/dev/null || echo none); \
    last=$$(grep -E 'BENCH (PASS|FAIL)' $$log | tail -1); \
    printf '%-6s %-15s %6.2f s  %s\n' $$period $$run $$(cat $$log.time 2>/dev/null || echo 0) "$${last:-no verdict}$$( [ "$$code" = 0 ] || echo ", exit $$code")"; \
    grep -q '^BENCH PASS' <<< "$$last" && [ "$$code" = 0 ] || status=1; \
    grep '^FIGURE' $$log || true; \
  done; \
done; \
exit $$status
endef

# SIMULATOR
# Each run compiles anew, which costs well under a second, so a shared build would save little.
-include tools/sim.mk
bench_sim_run = $(call sim_bench,dds_tb,$(BENCH_DEFINES),tb,$(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES),+test=$$run +period_ns=$$period)

bench:
	@test -n "$(sim_bench)" || { echo "sim_bench is not defined: the tool layer is missing"; exit 1; }
	@$(call bench_runs,$(bench_sim_run),$(BENCH_DIR)/sim)

# VERILATOR
# The sign-off runs the bench in Verilator, so the same runs stay buildable there.
bench-build: $(BENCH_DIR)/obj/dds_tb

$(BENCH_DIR)/obj/dds_tb: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_INCLUDES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $(addprefix -D,$(BENCH_DEFINES)) --build-jobs $(BENCH_JOBS) -MAKEFLAGS OPT_FAST=$(BENCH_OPT) \
	  --top-module dds_tb -Itb -Mdir $(BENCH_DIR)/obj -o dds_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench-verilator: $(BENCH_DIR)/obj/dds_tb
	@$(call bench_runs,$(BENCH_DIR)/obj/dds_tb +test=$$run +period_ns=$$period,$(BENCH_DIR)/verilator)

# RUNS OF THE FAILING CASES
# bench_jobs reads one run a line, "PERIOD ROOT RUN LOG [PLUSARGS]", and runs them in the simulator,
# BENCH_JOBS at a time, on the copy of rtl/ under ROOT. Each exit code goes beside its log (LOG.exit),
# and a run stopped after BENCH_CASE_TIMEOUT seconds gets 124.
BENCH_CASE_TIMEOUT := 120

define bench_jobs
xargs -P $(BENCH_JOBS) -L 1 bash -c 'period=$$0; root=$$1; run=$$2; log=$$3; shift 3; \
  mkdir -p $$(dirname $$log); \
  timeout $(BENCH_CASE_TIMEOUT) $(call sim_bench,dds_tb,$(BENCH_DEFINES),tb,$(BENCH_MODELS) $(addprefix $$root/,$(BENCH_RTL)) $(BENCH_SOURCES),+test=$$run "$$@" +period_ns=$$period) \
    > $$log 2>&1; \
  echo $$? > $$log.exit'
endef

# bench_failed LOG,RUN,CASE,LINES,ABSENT passes when RUN ended in BENCH FAIL with every line of LINES and
# none of ABSENT among its failures, so that it failed on the changed logic alone, at the period in $$period.
define bench_failed
code=$$(cat $(1).exit 2>/dev/null || echo none); \
[ "$$code" != 124 ] || { echo "TEST FAIL $(2) on $(3) at $$period ns timed out after $(BENCH_CASE_TIMEOUT) s"; exit 1; }; \
grep -q '^BENCH FAIL' $(1) 2>/dev/null || { echo "TEST FAIL $(2) ends without BENCH FAIL on $(3) at $$period ns (exit $$code)"; exit 1; }; \
for line in $(4); do \
  grep -F -m 1 -- "$$line" $(1) || { echo "TEST FAIL $(2) did not fail on $(3) at $$period ns with: $$line"; exit 1; }; \
done; \
for line in $(5); do \
  ! grep '^FAIL' $(1) | grep -F -m 1 -- "$$line" || { echo "TEST FAIL $(2) on $(3) at $$period ns also failed with: $$line"; exit 1; }; \
done; \
echo "TEST PASS $(2) fails on $(3) at $$period ns ($$(grep '^BENCH FAIL' $(1)))"
endef

# The bench's own bad case: a copy that counts a table write on a moving envelope as one clock
# puts the start commit behind nine writes eight clocks too close, and lead_spacing must fail there.
BENCH_SPACING_DIR := $(BENCH_DIR)/spacing_write
BENCH_BAD_LINES := 'short LEAD, starting commit behind 9 table writes, envelope moving, at the spacing: LATE0 late at the head' \
  'channel 0: sample of cycle'
HELP_TARGETS += test-bench-spacing

.PHONY: test-bench-spacing
test-bench-spacing:
	@test -n "$(sim_bench)" || { echo "sim_bench is not defined: the tool layer is missing"; exit 1; }
	@rm -rf $(BENCH_SPACING_DIR)
	@for period in $(BENCH_PERIODS); do \
	  echo $$period . lead_spacing $(BENCH_SPACING_DIR)/$$period/lead_spacing.log +spacing_write=1; \
	done | $(bench_jobs)
	@for period in $(BENCH_PERIODS); do \
	  $(call bench_failed,$(BENCH_SPACING_DIR)/$$period/lead_spacing.log,lead_spacing,a table write counted as one clock,$(BENCH_BAD_LINES),); \
	done

# FAILING COPIES OF THE RTL
# bench_copy CASE copies rtl/ to $(BENCH_DIR)/CASE and applies tests/cases/bench/CASE.patch there with no
# fuzz. A patch that no longer applies stops the test.
define bench_copy
rm -rf $(BENCH_DIR)/$(1) && mkdir -p $(BENCH_DIR)/$(1) && cp -r rtl $(BENCH_DIR)/$(1)/ && \
{ patch -d $(BENCH_DIR)/$(1) -p1 -F0 --no-backup-if-mismatch --reject-file=- < tests/cases/bench/$(1).patch > /dev/null \
  || { echo "TEST FAIL tests/cases/bench/$(1).patch does not apply to rtl/"; exit 1; }; }
endef

# bench_case_jobs CASE,RUNS lists the runs of CASE at every period for bench_jobs.
bench_case_jobs = for period in $(BENCH_PERIODS); do for run in $(2); do \
  echo $$period $(BENCH_DIR)/$(1) $$run $(BENCH_DIR)/$(1)/$$period/$$run.log; done; done

# bench_case_failed CASE,RUN,LINES,ABSENT holds RUN on CASE to bench_failed at every period.
define bench_case_failed
for period in $(BENCH_PERIODS); do \
  $(call bench_failed,$(BENCH_DIR)/$(1)/$$period/$(2).log,$(2),$(1),$(3),$(4)); \
done
endef

# Ring low compared with a fixed 64, as in release 1.0, while RING_LOW still reads and writes. The flag then
# never rises at level 0, so the event and ahb_irq miss the rises that the bench sees in the threshold.
RING_LOW_BAD_LINES := 'level 0: ring low 1 in cycle 7, expected 0 (level 0, threshold 0, open 1)' \
  'threshold 0, pushes: ahb_irq 0 in cycle 11, expected 1'
RING_LOW_GOOD_LINES := 'RING_LOW read' 'of RING_LOW got ERROR' 'ID[31:8]' 'ID minor revision'

# Minor revision 0x01, as a metal revision would set it, with ID[31:8] unchanged.
ID_BAD_LINES := 'identity: ID minor revision [7:0] read 0x01, expected 0x00' \
  'read right behind a write of 0xffffffff to ID: ID minor revision [7:0] read 0x01, expected 0x00'
ID_GOOD_LINES := 'ID[31:8]'
# Minor revision 0xFE, so that each of bits 7 to 1 is seen to reach ID, bit 0 being shown above.
ID_UPPER_BAD_LINES := 'identity: ID minor revision [7:0] read 0xfe, expected 0x00'
# ID[31:8] of release 2.0 with the revision bits at 0x00, so that the fixed field is seen alone.
ID_MAJOR_BAD_LINES := 'identity: ID[31:8] read 0x0dd502, expected 0x0dd504' \
  'read right behind a write of 0xffffffff to ID: ID[31:8] read 0x0dd502, expected 0x0dd504'
ID_MAJOR_GOOD_LINES := 'ID minor revision'
HELP_TARGETS += test-bench-ring-low test-bench-id

.PHONY: test-bench-ring-low test-bench-id
test-bench-ring-low:
	@test -n "$(sim_bench)" || { echo "sim_bench is not defined: the tool layer is missing"; exit 1; }
	@$(call bench_copy,ring_low_fixed_64)
	@$(call bench_case_jobs,ring_low_fixed_64,ring_low) | $(bench_jobs)
	@$(call bench_case_failed,ring_low_fixed_64,ring_low,$(RING_LOW_BAD_LINES),$(RING_LOW_GOOD_LINES))

test-bench-id:
	@test -n "$(sim_bench)" || { echo "sim_bench is not defined: the tool layer is missing"; exit 1; }
	@$(call bench_copy,minor_revision_01) && $(call bench_copy,minor_revision_fe) && $(call bench_copy,id_major_02)
	@{ $(call bench_case_jobs,minor_revision_01,ahb); \
	  $(call bench_case_jobs,minor_revision_fe,ahb); \
	  $(call bench_case_jobs,id_major_02,ahb); } | $(bench_jobs)
	@$(call bench_case_failed,minor_revision_01,ahb,$(ID_BAD_LINES),$(ID_GOOD_LINES))
	@$(call bench_case_failed,minor_revision_fe,ahb,$(ID_UPPER_BAD_LINES),$(ID_GOOD_LINES))
	@$(call bench_case_failed,id_major_02,ahb,$(ID_MAJOR_BAD_LINES),$(ID_MAJOR_GOOD_LINES))

# RELEASE 2.0'S SLAVE AS THE BAD INPUT
# tests/cases/bench/release_2_0_slave.patch turns the slave back into release 2.0's, where IRQ_STATUS[5] and
# the interrupt read the live flag and ID reads 0x0DD5_0200 (diff -u of rtl/top/ahb_slave.sv against the file
# at the commit titled "Release 2.1", whose rtl/ is release 2.0's). Each check of the ring-low event must fail there:
# every line below is the first failure of one check, and ahb and ring_low carry the checks that the event
# changed in those runs.
EVENT_BAD_LINES_ring_low_event := \
  'identity: ID[31:8] read 0x0dd502, expected 0x0dd504' \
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
  'event, fab_rst_n alone, read in cycle 1: ID[31:8] read 0x0dd502, expected 0x0dd504'
EVENT_BAD_LINES_ahb := \
  'identity: ID[31:8] read 0x0dd502, expected 0x0dd504' \
  'IRQ_STATUS ring-low event after a clear with the ring low: read 1, expected 0' \
  'ahb_irq high after the ring-low event was cleared with the ring low'
EVENT_BAD_LINES_ring_low := \
  'identity: ID[31:8] read 0x0dd502, expected 0x0dd504' \
  'level 0: ahb_irq 0 in cycle 8, expected 1' \
  'level 0: IRQ_STATUS[5] read 0 in cycle 8, expected 1'
EVENT_GOOD_LINES := 'ID minor revision' 'RING_LOW read' 'of RING_LOW got ERROR'
HELP_TARGETS += test-bench-event

.PHONY: test-bench-event
test-bench-event:
	@test -n "$(sim_bench)" || { echo "sim_bench is not defined: the tool layer is missing"; exit 1; }
	@$(call bench_copy,release_2_0_slave)
	@$(call bench_case_jobs,release_2_0_slave,ring_low_event ahb ring_low) | $(bench_jobs)
	@$(call bench_case_failed,release_2_0_slave,ring_low_event,$(EVENT_BAD_LINES_ring_low_event),$(EVENT_GOOD_LINES))
	@$(call bench_case_failed,release_2_0_slave,ahb,$(EVENT_BAD_LINES_ahb),$(EVENT_GOOD_LINES))
	@$(call bench_case_failed,release_2_0_slave,ring_low,$(EVENT_BAD_LINES_ring_low),$(EVENT_GOOD_LINES))

# FAULTS IN THE RING-LOW EVENT
# Each case in tests/cases/event_faults is a fault of the event or of ID in the slave, applied with no fuzz to
# its own copy of rtl/. ring_low_event, or the run on the case's "# run:" line, must end in BENCH FAIL there at
# every period. That run must pass on the unchanged RTL at the same period, so that no case is credited with a
# failure of the bench.
EVENT_FAULT_DIR := $(BENCH_DIR)/event_faults
EVENT_FAULT_SOURCE := tests/cases/event_faults
EVENT_FAULT_CASES := $(sort $(basename $(notdir $(wildcard $(EVENT_FAULT_SOURCE)/*.patch))))
HELP_TARGETS += test-event-faults

.PHONY: test-event-faults
test-event-faults:
	@test -n "$(sim_bench)" || { echo "sim_bench is not defined: the tool layer is missing"; exit 1; }
	@test -n "$(EVENT_FAULT_CASES)" || { echo "TEST FAIL $(EVENT_FAULT_SOURCE) holds no case"; exit 1; }
	@status=0; \
	rm -rf $(EVENT_FAULT_DIR); \
	mkdir -p $(EVENT_FAULT_DIR); \
	\
	for name in $(EVENT_FAULT_CASES); do \
	  case_file=$(EVENT_FAULT_SOURCE)/$$name.patch; \
	  copy=$(EVENT_FAULT_DIR)/$$name; \
	  mkdir -p $$copy; \
	  cp -r rtl $$copy/; \
	  run=$$(sed -n '/^---/q; s/^# run: *//p' $$case_file); \
	  echo $${run:-ring_low_event} > $$copy/run; \
	  patch -d $$copy -p1 -F0 --forward --no-backup-if-mismatch --reject-file=- < $$case_file > $$copy/patch.log 2>&1 \
	    || touch $$copy/not_applied; \
	done; \
	\
	{ for run in $$(sort -u $(addsuffix /run,$(addprefix $(EVENT_FAULT_DIR)/,$(EVENT_FAULT_CASES)))); do \
	    for period in $(BENCH_PERIODS); do \
	      echo $$period . $$run $(EVENT_FAULT_DIR)/unchanged/$$period/$$run.log; \
	    done; \
	  done; \
	  for name in $(EVENT_FAULT_CASES); do \
	    copy=$(EVENT_FAULT_DIR)/$$name; \
	    [ -e $$copy/not_applied ] && continue; \
	    for period in $(BENCH_PERIODS); do \
	      echo $$period $$copy $$(cat $$copy/run) $$copy/$$period/$$(cat $$copy/run).log; \
	    done; \
	  done; } | $(bench_jobs); \
	\
	for name in $(EVENT_FAULT_CASES); do \
	  copy=$(EVENT_FAULT_DIR)/$$name; \
	  run=$$(cat $$copy/run); \
	  if [ -e $$copy/not_applied ]; then \
	    echo "TEST FAIL $$name: $(EVENT_FAULT_SOURCE)/$$name.patch does not apply to rtl/ ($$(tail -1 $$copy/patch.log))"; \
	    status=1; \
	    continue; \
	  fi; \
	  for period in $(BENCH_PERIODS); do \
	    control=$(EVENT_FAULT_DIR)/unchanged/$$period/$$run.log; \
	    if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$control 2>/dev/null | tail -1)" != "BENCH PASS" ] || [ "$$(cat $$control.exit 2>/dev/null)" != 0 ]; then \
	      echo "TEST FAIL $$name: $$run does not pass on the unchanged RTL at $$period ns ($$(tail -1 $$control))"; \
	      status=1; \
	      continue; \
	    fi; \
	    log=$$copy/$$period/$$run.log; \
	    code=$$(cat $$log.exit 2>/dev/null || echo none); \
	    last=$$(grep -E '^BENCH (PASS|FAIL)' $$log 2>/dev/null | tail -1); \
	    first=$$(grep -m 1 '^FAIL' $$log 2>/dev/null); \
	    if [ "$$code" = 124 ]; then \
	      echo "TEST FAIL $$name: $$run timed out at $$period ns after $(BENCH_CASE_TIMEOUT) s"; \
	      status=1; \
	    elif [[ $$last == "BENCH FAIL"* && -n $$first ]]; then \
	      echo "TEST PASS $$name fails at $$period ns: $$first"; \
	    else \
	      echo "TEST FAIL $$name: $$run ends at $$period ns with $${last:-no verdict}, exit $$code ($$(tail -1 $$log))"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

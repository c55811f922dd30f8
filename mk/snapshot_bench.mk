# SNAPSHOT HANDSHAKE BENCH
# The snapshot handshake alone, behind a model of the top's resets and open flags, with random figures
# on the sample side, judged at every fabric edge. It stands outside the sign-off's bench and covers the
# top's mutants in the gated snapshot that the top's bench cannot reach.
SNAPSHOT_DIR ?= $(BUILD)/snapshot
SNAPSHOT_SOURCE := tests/cases/snapshot
SNAPSHOT_CASES := $(sort $(basename $(notdir $(wildcard $(SNAPSHOT_SOURCE)/*.patch))))
SNAPSHOT_RTL := rtl/lib/clock_gate.sv rtl/lib/sync_2ff.sv rtl/top/snapshot_handshake.sv
SNAPSHOT_MODELS := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
HELP_TARGETS += bench-snapshot test-bench-snapshot

.PHONY: bench-snapshot test-bench-snapshot

# snapshot_run ROOT,LOG runs the bench on the RTL under ROOT at the period in $$period.
snapshot_run = $(call sim_bench,snapshot_tb,FUNCTIONAL,,$(SNAPSHOT_MODELS) $(addprefix $(1)/,$(SNAPSHOT_RTL)) $(SNAPSHOT_SOURCE)/snapshot_tb.sv,+period_ns=$$period) > $(2) 2>&1

# The verdict is the bench's last line, since the simulator exits 0 on BENCH FAIL.
bench-snapshot:
	@test -n "$(sim_bench)" || { echo "sim_bench is not defined: the tool layer is missing"; exit 1; }
	@mkdir -p $(SNAPSHOT_DIR)/rtl
	@status=0; \
	for period in $(BENCH_PERIODS); do \
	  log=$(SNAPSHOT_DIR)/rtl/$$period.log; \
	  $(call snapshot_run,.,$$log); code=$$?; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "$$period snapshot $${last:-no verdict}$$( [ $$code = 0 ] || echo ", exit $$code") ($$(grep -m 1 '^snapshots' $$log))"; \
	  [ "$$last" = "BENCH PASS" ] && [ $$code = 0 ] || status=1; \
	done; \
	exit $$status

# Each case is a patch applied with no fuzz to its own copy of rtl/. The bench must end in BENCH FAIL
# at every period with the line on the case's "# fails:" header among its failures.
test-bench-snapshot: bench-snapshot
	@test -n "$(SNAPSHOT_CASES)" || { echo "TEST FAIL $(SNAPSHOT_SOURCE) holds no case"; exit 1; }
	@status=0; \
	for name in $(SNAPSHOT_CASES); do \
	  case_file=$(SNAPSHOT_SOURCE)/$$name.patch; \
	  copy=$(SNAPSHOT_DIR)/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/; \
	  patch -d $$copy -p1 -F0 --forward --no-backup-if-mismatch --reject-file=- < $$case_file > $$copy/patch.log 2>&1 \
	    || { echo "TEST FAIL $$name: $$case_file does not apply to rtl/ ($$(tail -1 $$copy/patch.log))"; status=1; continue; }; \
	  expected=$$(sed -n '/^---/q; s/^# fails: *//p' $$case_file); \
	  [ -n "$$expected" ] || { echo "TEST FAIL $$name: $$case_file has no fails line"; status=1; continue; }; \
	  for period in $(BENCH_PERIODS); do \
	    log=$$copy/$$period.log; \
	    $(call snapshot_run,$$copy,$$log); \
	    first=$$(grep '^FAIL' $$log | grep -F -m 1 -- "$$expected"); \
	    if grep -q '^BENCH FAIL' $$log && [ -n "$$first" ]; then \
	      echo "TEST PASS $$name fails at $$period ns: $$first"; \
	    else \
	      echo "TEST FAIL $$name at $$period ns ends with $$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1), without: $$expected"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

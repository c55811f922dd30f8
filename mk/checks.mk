# GATE-LEVEL CHECKS
# Scan shift through every chain, and known control outputs after reset, on each level's
# routed netlist. The netlists are only read here, never rebuilt, so a missing one fails the
# check. CHECK_STAGE=place runs the same checks on the placed netlists.
-include tools/sim.mk

CHECK_STAGE ?= final
GATE_DIR := $(BUILD)/checks/gate
GATE_LEVELS := dds_channel dds_top
GATE_MODELS = $(CELL_MODELS) $(SRAM_MODELS)
GATE_CHANNEL = $(BUILD)/dds_channel/$(CHECK_STAGE)/dds_channel.v
GATE_NETLIST_dds_channel = $(GATE_CHANNEL)
GATE_NETLIST_dds_top = $(BUILD)/dds_top/$(CHECK_STAGE)/dds_top.v
GATE_BLOCK_dds_top = $(GATE_CHANNEL)
GATE_CHAINS_dds_channel := 2
GATE_CHAINS_dds_top := 12
GATE_DEFINES_dds_top := TOP_LEVEL
GATE_TIMEOUT_S := 900
HELP_TARGETS += scan-shift xcheck scan-shift-bad xcheck-bad gate-checks

.PHONY: gate-checks scan-shift xcheck scan-shift-bad xcheck-bad \
  $(addprefix scan-shift-,$(GATE_LEVELS)) $(addprefix xcheck-,$(GATE_LEVELS))

gate-checks: scan-shift xcheck scan-shift-bad xcheck-bad

# CHECK COMMANDS
# scan_shift_check LEVEL,NETLIST,BLOCK,OUT
# The chain lengths come from the netlist, and the testbench then expects every bit after exactly that many edges.
# GATE_LOCATE_<level> names flops whose chain and place the report gives.
define scan_shift_check
mkdir -p $(4) && \
python3 scripts/scan_chains.py --netlist $(2) --top $(1) --chains $(GATE_CHAINS_$(1)) \
  $(if $(3),--block $(3):dds_channel:2) --models $(GATE_MODELS) $(addprefix --locate ,$(GATE_LOCATE_$(1))) \
  --plusargs $(4)/lengths.args --report $(4)/chains.rpt > $(4)/chains.log 2>&1 && \
timeout $(GATE_TIMEOUT_S) $(call sim_netlist,scan_shift_tb,FUNCTIONAL $(GATE_DEFINES_$(1)),$(GATE_MODELS) $(3) $(2) tests/gate/scan_shift_tb.sv,$$(cat $(4)/lengths.args)) \
  > $(4)/scan_shift.log 2>&1 && \
grep -q '^SCAN PASS' $(4)/scan_shift.log
endef

# xcheck_run LEVEL,NETLIST,BLOCK,OUT
define xcheck_run
mkdir -p $(4) && \
timeout $(GATE_TIMEOUT_S) $(call sim_netlist,xcheck_tb,FUNCTIONAL $(GATE_DEFINES_$(1)),$(GATE_MODELS) $(3) $(2) tests/gate/xcheck_tb.sv) \
  > $(4)/xcheck.log 2>&1 && \
grep -q '^XCHECK PASS' $(4)/xcheck.log
endef

# netlist_missing NETLIST...
netlist_missing = (for file in $(1); do test -f $$file || { echo "missing netlist $$file"; exit 1; }; done)

# SCAN SHIFT
scan-shift: $(addprefix scan-shift-,$(GATE_LEVELS))

$(addprefix scan-shift-,$(GATE_LEVELS)): scan-shift-%:
	@$(call netlist_missing,$(GATE_NETLIST_$*) $(GATE_BLOCK_$*)) || { echo "CHECK FAIL scan shift $*: cannot run"; exit 1; }
	@out=$(GATE_DIR)/$(CHECK_STAGE)/scan_$*; \
	if $(call scan_shift_check,$*,$(GATE_NETLIST_$*),$(GATE_BLOCK_$*),$$out); then \
	  grep -E '^dds_top|^dds_channel' $$out/chains.rpt; \
	  grep -E '^SCAN' $$out/scan_shift.log; \
	  echo "CHECK PASS scan shift $* ($(CHECK_STAGE) netlist)"; \
	else \
	  tail -n 30 $$out/chains.log $$out/scan_shift.log 2>/dev/null; \
	  echo "CHECK FAIL scan shift $* ($(CHECK_STAGE) netlist), logs in $$out"; \
	  exit 1; \
	fi

# RESET X CHECK
xcheck: $(addprefix xcheck-,$(GATE_LEVELS))

$(addprefix xcheck-,$(GATE_LEVELS)): xcheck-%:
	@$(call netlist_missing,$(GATE_NETLIST_$*) $(GATE_BLOCK_$*)) || { echo "CHECK FAIL xcheck $*: cannot run"; exit 1; }
	@out=$(GATE_DIR)/$(CHECK_STAGE)/xcheck_$*; \
	if $(call xcheck_run,$*,$(GATE_NETLIST_$*),$(GATE_BLOCK_$*),$$out); then \
	  grep -E ' = |^XCHECK' $$out/xcheck.log; \
	  echo "CHECK PASS xcheck $* ($(CHECK_STAGE) netlist)"; \
	else \
	  tail -n 30 $$out/xcheck.log 2>/dev/null; \
	  echo "CHECK FAIL xcheck $* ($(CHECK_STAGE) netlist), log in $$out"; \
	  exit 1; \
	fi

# BAD CASES
# Each case plants one fault in a copy of a routed netlist. These targets pass only when the
# check fails on every case, and its log holds each line of the case's .expected file. The
# fault file names the level first, and the copy stands in for that level's netlist.
SCAN_BAD_CASES := $(basename $(notdir $(wildcard tests/cases/scan/*.fault)))
XCHECK_BAD_CASES := $(basename $(notdir $(wildcard tests/cases/xcheck/*.fault)))
case_level = $(firstword $(file <$(1)))

# bad_netlist LEVEL,FAULT,OUT
define bad_netlist
rm -rf $(3) && mkdir -p $(3) && \
python3 scripts/netlist_fault.py --netlist $(GATE_NETLIST_$(1)) --fault $(2) --chains $(GATE_CHAINS_$(1)) \
  $(if $(GATE_BLOCK_$(1)),--block $(GATE_BLOCK_$(1)):dds_channel:2) --models $(GATE_MODELS) \
  --output $(3)/$(1).v > $(3)/fault.log 2>&1 \
  || { cat $(3)/fault.log; echo "CHECK FAIL cannot plant the fault of $(2)"; exit 1; }; \
cat $(3)/fault.log
endef

# expect_lines EXPECTED,LOGS
define expect_lines
while read -r line; do \
  cat $(2) 2>/dev/null | grep -qF -- "$$line" || { echo "CHECK FAIL the bad case did not fail with: $$line"; exit 1; }; \
done < $(1)
endef

scan-shift-bad: $(addprefix scan-shift-bad-,$(SCAN_BAD_CASES))
	@echo "CHECK PASS scan shift fails every bad case ($(words $(SCAN_BAD_CASES)))"

scan-shift-bad-%: bad_level = $(call case_level,tests/cases/scan/$*.fault)
scan-shift-bad-%: bad_out = $(GATE_DIR)/bad/scan_$*
scan-shift-bad-%:
	@$(call netlist_missing,$(GATE_NETLIST_$(bad_level)) $(GATE_BLOCK_$(bad_level))) || { echo "CHECK FAIL scan shift bad case $*: cannot run"; exit 1; }
	@$(call bad_netlist,$(bad_level),tests/cases/scan/$*.fault,$(bad_out))
	@if $(call scan_shift_check,$(bad_level),$(bad_out)/$(bad_level).v,$(GATE_BLOCK_$(bad_level)),$(bad_out)); then \
	  echo "CHECK FAIL scan shift passes the bad case $*"; exit 1; \
	fi
	@grep -hE 'FAILS|SCAN|ends at|loops|passes through|two drivers' \
	  $(bad_out)/chains.log $(bad_out)/scan_shift.log 2>/dev/null || true
	@$(call expect_lines,tests/cases/scan/$*.expected,$(bad_out)/chains.log $(bad_out)/scan_shift.log)
	@echo "scan shift fails the bad case $* as expected"

xcheck-bad: $(addprefix xcheck-bad-,$(XCHECK_BAD_CASES))
	@echo "CHECK PASS xcheck fails every bad case ($(words $(XCHECK_BAD_CASES)))"

xcheck-bad-%: bad_level = $(call case_level,tests/cases/xcheck/$*.fault)
xcheck-bad-%: bad_out = $(GATE_DIR)/bad/xcheck_$*
xcheck-bad-%:
	@$(call netlist_missing,$(GATE_NETLIST_$(bad_level)) $(GATE_BLOCK_$(bad_level))) || { echo "CHECK FAIL xcheck bad case $*: cannot run"; exit 1; }
	@$(call bad_netlist,$(bad_level),tests/cases/xcheck/$*.fault,$(bad_out))
	@if $(call xcheck_run,$(bad_level),$(bad_out)/$(bad_level).v,$(GATE_BLOCK_$(bad_level)),$(bad_out)); then \
	  echo "CHECK FAIL xcheck passes the bad case $*"; exit 1; \
	fi
	@grep -hE ' is [xz]|XCHECK' $(bad_out)/xcheck.log | head -n 4
	@$(call expect_lines,tests/cases/xcheck/$*.expected,$(bad_out)/xcheck.log)
	@echo "xcheck fails the bad case $* as expected"

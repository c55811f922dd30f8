# RELEASE 2.1: SIGN-OFF AND THE PROJECT'S CHECKS ON THE METAL CHANGE
# Release 2.1's routed top is judged like release 2.0's. The partition, its views and the floorplan are
# release 2.0's, so the partition's own checks and the starting utilization are not run again.
ECO_BUILD ?= $(BUILD)/eco
ECO_FINAL ?= $(ECO_BUILD)/final
ECO_CHECKS_OUT ?= $(BUILD)/eco_checks
ECO_OWN := $(ECO_CHECKS_OUT)/owncheck
HELP_TARGETS += signoff-whole-dds_top_eco eco-signoff-design eco-own-checks eco-own-tests eco-gate-checks

.PHONY: signoff-whole-dds_top_eco eco-signoff-design eco-own-checks eco-own-tests eco-gate-checks \
  eco-flat-timing eco-skew eco-compliance eco-tm2 eco-current-density eco-clock-slew eco-chain-lengths \
  test-eco-flat-timing test-eco-skew test-eco-compliance test-eco-tm2 test-eco-current-density test-eco-clock-slew \
  test-eco-chain-lengths

# LOCK AND DESIGN DESCRIPTION OF THE PATCHED COPY
eco-signoff-design: eco-src
	signoff run -j $(SIGNOFF_CORES) signoff/dds_top_eco.toml --only lock,design --out $(SIGNOFF_OUT)/dds_top_eco.design

# WHOLE SIGN-OFF
# The change starts from release 2.0's routed top, which is built and signed off first. The configuration
# reads the patched copy, its synthesized netlist and the changed layout with its GDS.
signoff-whole-dds_top_eco: signoff-whole-dds_top eco-src eco-synth eco-gds
	signoff run -j $(SIGNOFF_WHOLE_CORES) signoff/dds_top_eco.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/dds_top_eco.whole

# FLAT TIMING
eco-flat-timing:
	@$(MAKE) --no-print-directory OWN_OUT=$(ECO_OWN) FLAT_TOP_FINAL=$(ECO_FINAL) own-flat-timing

test-eco-flat-timing:
	@$(MAKE) --no-print-directory OWN_OUT=$(ECO_OWN) FLAT_TOP_FINAL=$(ECO_FINAL) test-own-flat-timing

# SAMPLE CLOCK SKEW
# The measure reads FLOW_BUILD/final and writes FLOW_BUILD/skew, so the checks' folder links to the final one.
eco-skew:
	@mkdir -p $(ECO_OWN)/skew
	@ln -sfn $(abspath $(ECO_FINAL)) $(ECO_OWN)/final
	@$(own_pinned) env FLOW_TOP=$(TOP) FLOW_BUILD=$(ECO_OWN) FLOW_SDC=$(TOP_SDC) FLOW_THREADS=$(OWN_THREADS) \
	  CHANNEL_NETLIST_FINAL=$(CHANNEL_FINAL)/dds_channel.v CHANNEL_SPEF_PREFIX=$(CHANNEL_FINAL)/dds_channel \
	  $(call pnr_run,flow/top/skew.tcl,$(ECO_OWN)/skew/skew.log) \
	  || { tail -n 5 $(ECO_OWN)/skew/skew.log; echo "FAIL sample clock skew: the measure stopped, see $(ECO_OWN)/skew/skew.log"; exit 1; }
	@$(call skew_judge,$(ECO_OWN)/skew/skew.rpt)

# Release 2.1's own report without the third partition's lines.
test-eco-skew:
	@test -f $(ECO_OWN)/skew/skew.rpt || { echo "TEST FAIL $(ECO_OWN)/skew/skew.rpt is missing: run make eco-skew first"; exit 1; }
	@mkdir -p $(ECO_OWN)/skew_bad
	@grep -v ' u_chan2 ' $(ECO_OWN)/skew/skew.rpt > $(ECO_OWN)/skew_bad/skew.rpt
	@if $(call skew_judge,$(ECO_OWN)/skew_bad/skew.rpt) > $(ECO_OWN)/skew_bad/verdict.txt; then \
	  echo "TEST FAIL skew passed release 2.1's report without u_chan2"; exit 1; fi
	@grep -q '^FAIL sample clock skew: .* has no u_chan2 registers' $(ECO_OWN)/skew_bad/verdict.txt \
	  || { cat $(ECO_OWN)/skew_bad/verdict.txt; echo "TEST FAIL skew failed for another reason"; exit 1; }
	@echo "TEST PASS skew fails release 2.1's report without u_chan2: $$(cat $(ECO_OWN)/skew_bad/verdict.txt)"

# COMPLIANCE
# The partition's Metal5 shapes are listed afresh from its routed database, then placed in each copy.
ECO_PARTITION_METAL5 := $(ECO_OWN)/compliance/dds_channel.metal5

eco-compliance:
	@mkdir -p $(ECO_OWN)/compliance
	@( $(call compliance_run,dds_channel,$(COMPLIANCE_DB_dds_channel),$(BUILD)/dds_channel/rules,$(COMPLIANCE_CLOCKS_dds_channel),$(ECO_OWN)/compliance/dds_channel.rpt,$(ECO_OWN)/compliance/dds_channel.log,COMPLIANCE_METAL5_OUT=$(ECO_PARTITION_METAL5)) )
	@( $(call compliance_run,dds_top,$(ECO_FINAL)/dds_top.odb,$(BUILD)/dds_top/rules,$(COMPLIANCE_CLOCKS_dds_top),$(ECO_OWN)/compliance/dds_top.rpt,$(ECO_OWN)/compliance/dds_top.log,COMPLIANCE_PARTITION_METAL5=$(ECO_PARTITION_METAL5) $(COMPLIANCE_TOP_EXTRA)) )

# The partition's shapes moved up by one Metal5 track in release 2.1's top.
test-eco-compliance:
	@test -f $(ECO_PARTITION_METAL5) || { echo "TEST FAIL $(ECO_PARTITION_METAL5) is missing: run make eco-compliance first"; exit 1; }
	@mkdir -p $(ECO_OWN)/compliance_bad
	@awk 'NR == 1 { print; next } { $$2 += 420; $$4 += 420; print }' $(ECO_PARTITION_METAL5) > $(ECO_OWN)/compliance_bad/shifted.metal5
	@if ( $(call compliance_run,dds_top,$(ECO_FINAL)/dds_top.odb,$(BUILD)/dds_top/rules,$(COMPLIANCE_CLOCKS_dds_top),$(ECO_OWN)/compliance_bad/shifted_top.rpt,$(ECO_OWN)/compliance_bad/shifted_top.log,COMPLIANCE_PARTITION_METAL5=$(ECO_OWN)/compliance_bad/shifted.metal5 $(COMPLIANCE_TOP_EXTRA)) ) \
	  > $(ECO_OWN)/compliance_bad/verdict.txt; then echo "TEST FAIL compliance passed partitions moved onto the reserved tracks"; exit 1; fi
	@grep -q '^FAIL compliance dds_top: .*Metal5 shapes on or beside reserved tracks' $(ECO_OWN)/compliance_bad/verdict.txt \
	  || { cat $(ECO_OWN)/compliance_bad/verdict.txt; echo "TEST FAIL compliance failed the moved partitions for another reason"; exit 1; }
	@echo "TEST PASS compliance fails release 2.1's top with its partitions one track up: $$(cut -c1-160 $(ECO_OWN)/compliance_bad/verdict.txt)"

# TOPMETAL2 SPACING
ECO_GDS_FILE ?= $(ECO_FINAL)/dds_top.gds

eco-tm2:
	@mkdir -p $(ECO_OWN)/tm2
	@$(call tm2_run,$(ECO_GDS_FILE),dds_top,$(ECO_OWN)/tm2/dds_top.rpt,$(TM2_EXPECT_dds_top))

# A copy of release 2.1's GDS with a 6 um strap 2 um from a grid line.
test-eco-tm2:
	@mkdir -p $(ECO_OWN)/tm2_bad
	@$(own_pinned) $(PYTHON_EXE) tests/cases/tm2/planted_strap.py $(ECO_FINAL)/dds_top.gds dds_top $(ECO_OWN)/tm2_bad/dds_top.gds
	@if $(MAKE) --no-print-directory ECO_GDS_FILE=$(ECO_OWN)/tm2_bad/dds_top.gds ECO_OWN=$(ECO_OWN)/tm2_bad eco-tm2 > $(ECO_OWN)/tm2_bad/verdict.txt 2>&1; then \
	  echo "TEST FAIL TopMetal2 spacing passed the planted strap"; exit 1; fi
	@grep -q '^FAIL TopMetal2 spacing dds_top: 1 places closer than 5.0 um over more than 50.0 um, closest 2.000 um' $(ECO_OWN)/tm2_bad/verdict.txt \
	  || { cat $(ECO_OWN)/tm2_bad/verdict.txt; echo "TEST FAIL TopMetal2 spacing did not find exactly the planted strap"; exit 1; }
	@echo "TEST PASS TopMetal2 spacing fails release 2.1's GDS with a planted strap: $$(grep "^FAIL" $(ECO_OWN)/tm2_bad/verdict.txt | cut -c1-160)"

# CURRENT DENSITY
# Judged on release 2.1's whole sign-off run, so it fails until that run has been made.
ECO_EM_RUN ?= $(SIGNOFF_OUT)/dds_top_eco.whole

eco-current-density:
	@mkdir -p $(ECO_OWN)/em
	@$(call em_run,dds_top,$(ECO_EM_RUN),$(ECO_OWN)/em/dds_top.rpt,$(ECO_OWN)/em/dds_top.log,$(EM_BLOCK_LEFS_dds_top))

# The copy takes release 2.0's top run, whose grid release 2.1 keeps, since the test must not wait for
# release 2.1's run. One Metal1 and one Via4 segment of VDD carry 1 mA.
ECO_EM_BAD := $(ECO_OWN)/em_bad/run
test-eco-current-density:
	@rm -rf $(ECO_EM_BAD) && mkdir -p $(ECO_EM_BAD)/ir $(ECO_EM_BAD)/layout
	@test -f $(EM_RUN_dds_top)/ir/VDD.current.csv || { echo "TEST FAIL $(EM_RUN_dds_top) has no drop analysis"; exit 1; }
	@ln -s $(abspath $(EM_RUN_dds_top))/layout/final.def $(ECO_EM_BAD)/layout/final.def
	@cp $(EM_RUN_dds_top)/ir/VSS.current.csv $(ECO_EM_BAD)/ir/
	@awk -F, -v OFS=, '$$1 == "Metal1" && $$4 == "Metal1" && !metal { $$7 = "1.0e-03"; metal = 1 } \
	  $$1 == "Metal4" && $$4 == "Metal5" && !via { $$7 = "-1.0e-03"; via = 1 } { print }' \
	  $(EM_RUN_dds_top)/ir/VDD.current.csv > $(ECO_EM_BAD)/ir/VDD.current.csv
	@if $(MAKE) --no-print-directory ECO_EM_RUN=$(ECO_EM_BAD) ECO_OWN=$(ECO_OWN)/em_bad eco-current-density > $(ECO_OWN)/em_bad/verdict.txt 2>&1; then \
	  echo "TEST FAIL current density passed 1 mA in a Metal1 rail and a Via4 cut"; exit 1; fi
	@grep -q '^FAIL current density dds_top: VDD Metal1 1 segments over, .*; VDD Via4 1 segments over' $(ECO_OWN)/em_bad/verdict.txt \
	  || { cat $(ECO_OWN)/em_bad/verdict.txt; echo "TEST FAIL current density did not find exactly the two raised segments"; exit 1; }
	@echo "TEST PASS current density fails the two raised segments: $$(grep "^FAIL" $(ECO_OWN)/em_bad/verdict.txt | cut -c1-200)"

# CLOCK-PIN SLEW
# Release 2.1 reads the top's constraints.
ECO_SLEW_SDCS ?= $(TOP_SDC_FILES)

eco-clock-slew:
	@$(MAKE) --no-print-directory SLEW_SDCS='$(ECO_SLEW_SDCS)' own-clock-slew

test-eco-clock-slew:
	@mkdir -p $(ECO_OWN)
	@if $(MAKE) --no-print-directory ECO_SLEW_SDCS=tests/cases/clock_slew/limited.sdc eco-clock-slew > $(ECO_OWN)/clock_slew_bad.txt 2>&1; then \
	  echo "TEST FAIL clock-pin slew passed constraints that limit clock slew"; exit 1; fi
	@grep -q '^FAIL clock-pin slew: the constraints limit clock slew' $(ECO_OWN)/clock_slew_bad.txt || { cat $(ECO_OWN)/clock_slew_bad.txt; exit 1; }
	@echo "TEST PASS clock-pin slew fails constraints with set_max_transition -clock_path and no measure"

# ALL OWN CHECKS
# Each check reports on its own and the first failure does not hide the rest. A key in signoff/pending
# (the target's name with underscores) marks a known miss, as for release 2.0's checks.
ECO_CHECKS := eco-flat-timing eco-skew eco-compliance eco-tm2 eco-current-density eco-clock-slew
ECO_TESTS := $(addprefix test-,$(ECO_CHECKS))

eco-own-checks:
	@failed=0; \
	for check in $(ECO_CHECKS); do \
	  key=$$(echo $$check | tr - _); \
	  row=$$(grep -E "^$$key[[:space:]]" $(PENDING) 2>/dev/null | head -n 1); \
	  if $(MAKE) --no-print-directory $$check; then \
	    if [ -n "$$row" ]; then echo "CHECK FAIL $$key passes while signoff/pending lists it: remove the row"; failed=1; \
	    else echo "CHECK PASS $$key"; fi; \
	  elif [ -n "$$row" ]; then echo "OPEN $$row"; \
	  else echo "CHECK FAIL $$key"; failed=1; fi; \
	done; \
	exit $$failed

# The skew and compliance tests change what eco-skew and eco-compliance write, so those run first.
eco-own-tests: eco-skew eco-compliance
	@failed=0; \
	for test in $(ECO_TESTS); do $(MAKE) --no-print-directory $$test || failed=1; done; \
	exit $$failed

# GATE-LEVEL CHECKS
# Scan shift through every chain and known control outputs after reset, on release 2.1's routed netlist,
# with the top's planted faults and those of tests/cases/eco_scan. The chain report places the spare flop
# that the change uses, since its Q now drives logic as well as the next flop.
ECO_GATE := $(ECO_CHECKS_OUT)/gate
ECO_SPARE_FLOP := spare_c011_flop
ECO_GATE_SETTINGS = GATE_NETLIST_dds_top=$(ECO_FINAL)/dds_top.v GATE_DIR=$(ECO_GATE) CHECK_STAGE=final \
  GATE_LOCATE_dds_top=$(ECO_SPARE_FLOP)
eco_top_cases = $(foreach case,$(basename $(notdir $(wildcard tests/cases/$(1)/*.fault))),\
  $(if $(filter dds_top,$(call case_level,tests/cases/$(1)/$(case).fault)),$(case)))
ECO_SCAN_CASES = $(call eco_top_cases,scan)
ECO_XCHECK_CASES = $(call eco_top_cases,xcheck)
ECO_OWN_SCAN_CASES = $(basename $(notdir $(wildcard tests/cases/eco_scan/*.fault)))

eco-gate-checks:
	@$(MAKE) --no-print-directory $(ECO_GATE_SETTINGS) scan-shift-dds_top xcheck-dds_top eco-chain-lengths \
	  $(addprefix scan-shift-bad-,$(ECO_SCAN_CASES)) $(addprefix eco-scan-bad-,$(ECO_OWN_SCAN_CASES)) \
	  $(addprefix xcheck-bad-,$(ECO_XCHECK_CASES)) test-eco-chain-lengths
	@echo "CHECK PASS gate-level checks of release 2.1 and their $(words $(ECO_SCAN_CASES) $(ECO_OWN_SCAN_CASES) $(ECO_XCHECK_CASES)) bad cases"

eco-scan-bad-%: bad_out = $(ECO_GATE)/bad/eco_scan_$*
eco-scan-bad-%:
	@$(call netlist_missing,$(GATE_NETLIST_dds_top) $(GATE_BLOCK_dds_top)) || { echo "CHECK FAIL scan shift bad case $*: cannot run"; exit 1; }
	@$(call bad_netlist,dds_top,tests/cases/eco_scan/$*.fault,$(bad_out))
	@if $(call scan_shift_check,dds_top,$(bad_out)/dds_top.v,$(GATE_BLOCK_dds_top),$(bad_out)); then \
	  echo "CHECK FAIL scan shift passes the bad case $*"; exit 1; \
	fi
	@grep -hE 'FAILS|SCAN|ends at' $(bad_out)/chains.log $(bad_out)/scan_shift.log 2>/dev/null || true
	@$(call expect_lines,tests/cases/eco_scan/$*.expected,$(bad_out)/fault.log $(bad_out)/chains.log $(bad_out)/scan_shift.log)
	@echo "scan shift fails the bad case $* as expected"

# CHAIN LENGTHS
# The spare flop was stitched in release 2.0, so every chain keeps release 2.0's length. Both routed
# netlists are traced afresh.
ECO_CHAIN_REFERENCE ?= $(BUILD)/dds_top/final/dds_top.v

# chain_lengths NETLIST,OUT
define chain_lengths
mkdir -p $(2) && python3 scripts/scan_chains.py --netlist $(1) --top dds_top --chains $(GATE_CHAINS_dds_top) \
  --block $(GATE_CHANNEL):dds_channel:2 --models $(GATE_MODELS) --plusargs $(2)/lengths.args \
  --report $(2)/chains.rpt > $(2)/chains.log 2>&1 || { tail -n 3 $(2)/chains.log; echo "CHECK FAIL scan chain lengths: $(1) was not traced"; exit 1; }
endef

# compare_lengths REFERENCE,CHANGED
define compare_lengths
if diff $(1) $(2) > $(dir $(1))lengths.diff; then \
  echo "CHECK PASS scan chain lengths of release 2.1 equal release 2.0's: $$(sed 's/^+length//' $(2) | tr '\n' ' ')"; \
else \
  echo "CHECK FAIL scan chain lengths of release 2.1 differ from release 2.0's:"; sed -n 's/^[<>]/ &/p' $(dir $(1))lengths.diff; exit 1; \
fi
endef

eco-chain-lengths:
	@$(call chain_lengths,$(ECO_CHAIN_REFERENCE),$(ECO_GATE)/lengths/release_2.0)
	@$(call chain_lengths,$(ECO_FINAL)/dds_top.v,$(ECO_GATE)/lengths/release_2.1)
	@$(call compare_lengths,$(ECO_GATE)/lengths/release_2.0/lengths.args,$(ECO_GATE)/lengths/release_2.1/lengths.args)

# Release 2.0's lengths with chain 11 one flop shorter.
test-eco-chain-lengths:
	@test -f $(ECO_GATE)/lengths/release_2.0/lengths.args || { echo "TEST FAIL run make eco-chain-lengths first"; exit 1; }
	@mkdir -p $(ECO_GATE)/lengths_bad
	@awk -F= '$$1 == "+length11" { $$0 = $$1 "=" $$2 - 1 } { print }' $(ECO_GATE)/lengths/release_2.0/lengths.args > $(ECO_GATE)/lengths_bad/reference.args
	@if ( $(call compare_lengths,$(ECO_GATE)/lengths_bad/reference.args,$(ECO_GATE)/lengths/release_2.1/lengths.args) ) > $(ECO_GATE)/lengths_bad/verdict.txt; then \
	  echo "TEST FAIL scan chain lengths passed a chain one flop shorter in release 2.0"; exit 1; fi
	@grep -q '^ > +length11=' $(ECO_GATE)/lengths_bad/verdict.txt || { cat $(ECO_GATE)/lengths_bad/verdict.txt; echo "TEST FAIL scan chain lengths failed for another reason"; exit 1; }
	@echo "TEST PASS scan chain lengths fail a reference with chain 11 one flop shorter: $$(tr '\n' ' ' < $(ECO_GATE)/lengths_bad/verdict.txt)"

# PROJECT CHECKS ON THE ROUTED LEVELS
# These read the routed files of each level and never start a layout stage, so a missing file fails the check.
OWN_OUT := $(BUILD)/owncheck
OWN_CPUS ?= 0-2
OWN_THREADS ?= 3
own_pinned = taskset -c $(OWN_CPUS)
PYTHON_EXE ?= python3
HELP_TARGETS += own-checks own-tests own-flat-timing test-own-flat-timing own-skew test-own-skew own-clock-slew test-own-clock-slew own-compliance test-own-compliance own-tm2 test-own-tm2 own-current-density test-own-current-density own-utilization test-own-utilization own-flow-abstract test-own-flow-abstract

.PHONY: own-checks own-tests own-flat-timing test-own-flat-timing own-skew test-own-skew own-clock-slew test-own-clock-slew own-compliance test-own-compliance own-tm2 test-own-tm2 own-current-density test-own-current-density own-utilization test-own-utilization own-flow-abstract test-own-flow-abstract

# FLAT TIMING ACROSS THE HIERARCHY
# Each mode is timed with both grades' constraints, since the period and the crossing bounds follow the grade.
FLAT_MODES := func shift func_150 shift_150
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

# A copy of the 150 MHz functional constraints with the sample clock at 3 ns must fail setup.
test-own-flat-timing:
	@mkdir -p $(OWN_OUT)/flat_bad
	@sed 's/^set smp_period 6.667$$/set smp_period 3.0/' constraints/dds_top.func_150.sdc > $(OWN_OUT)/flat_bad/dds_top.func_150.sdc
	@grep -q '^set smp_period 3.0$$' $(OWN_OUT)/flat_bad/dds_top.func_150.sdc || { echo "TEST FAIL the sample clock period was not patched"; exit 1; }
	@cp constraints/dds_top.func_mode.sdc constraints/dds_top.common.sdc constraints/dds_top.drivers.sdc $(OWN_OUT)/flat_bad/
	@if ( $(call flat_run,func_150,slow,$(OWN_OUT)/flat_bad/dds_top.func_150.sdc,$(OWN_OUT)/flat_bad) ) > $(OWN_OUT)/flat_bad/verdict.txt; then \
	  echo "TEST FAIL flat timing passed the 3 ns sample clock"; exit 1; fi
	@grep -q '^FAIL flat timing func_150 slow: .*smp_clk setup -' $(OWN_OUT)/flat_bad/verdict.txt || { cat $(OWN_OUT)/flat_bad/verdict.txt; echo "TEST FAIL flat timing failed for another reason"; exit 1; }
	@echo "TEST PASS flat timing fails a 3 ns sample clock: $$(cut -c1-160 $(OWN_OUT)/flat_bad/verdict.txt)"

# SAMPLE CLOCK SKEW
# The top's flat skew measure runs afresh on the routed files of both levels' final folders as they
# stand, once with each grade's constraints, and each report is judged here.
SKEW_LIMIT := 0.7
SKEW_GRADES := 150 135
skew_judge = SKEW_REPORT=$(1) SKEW_CHANNEL_NETLIST=$(if $(2),$(2),$(BUILD)/dds_channel/final/dds_channel.v) SKEW_LIMIT=$(SKEW_LIMIT) tclsh scripts/check_skew.tcl

own-skew:
	@mkdir -p $(OWN_OUT)/skew
	@failed=0; \
	for grade in $(SKEW_GRADES); do \
	  report=$(BUILD)/dds_top/skew/$$grade/skew.rpt; \
	  $(MAKE) --no-print-directory -W flow/top/skew.tcl -o $(BUILD)/dds_top/final/dds_top.def -o $(BUILD)/dds_channel/final/dds_channel.v \
	    TOP_THREADS=$(OWN_THREADS) TOP_CPUS=$(OWN_CPUS) $$report > $(OWN_OUT)/skew/measure_$$grade.log 2>&1 \
	    || { tail -n 5 $(OWN_OUT)/skew/measure_$$grade.log; echo "FAIL sample clock skew $$grade MHz: the measure stopped, see $(OWN_OUT)/skew/measure_$$grade.log"; failed=1; continue; }; \
	  echo "$$grade MHz grade:"; \
	  $(call skew_judge,$$report) || failed=1; \
	done; \
	exit $$failed

# Hand-made reports: one partition clocked 0.5 ns late, and one with a partition missing. They count
# 2124 registers a partition, so they are judged against a stand-in netlist of as many flops, made here.
SKEW_TEST_NETLIST := $(OWN_OUT)/skew_case/channel_2124_flops.v

test-own-skew:
	@mkdir -p $(dir $(SKEW_TEST_NETLIST))
	@for index in $$(seq 1 2124); do echo "  sg13g2_sdfrbpq_1 flop_$$index ();"; done > $(SKEW_TEST_NETLIST)
	@if $(call skew_judge,tests/cases/skew/over_limit.rpt,$(SKEW_TEST_NETLIST)) > $(OWN_OUT)/skew_over.txt; then echo "TEST FAIL skew passed a late partition"; exit 1; fi
	@grep -q '^FAIL sample clock skew over the limit of 0.7 ns: slow 0.825 ns;' $(OWN_OUT)/skew_over.txt || { cat $(OWN_OUT)/skew_over.txt; echo "TEST FAIL skew failed for another reason"; exit 1; }
	@if $(call skew_judge,tests/cases/skew/partition_unmeasured.rpt,$(SKEW_TEST_NETLIST)) > $(OWN_OUT)/skew_missing.txt; then echo "TEST FAIL skew passed a report without u_chan2"; exit 1; fi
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

# COMPLIANCE WITH THE RULES OF THE MASK SET
# The partition runs first and lists its Metal5 shapes, which the top then places in each copy.
COMPLIANCE_DB_dds_channel ?= $(BUILD)/dds_channel/final/dds_channel.odb
COMPLIANCE_DB_dds_top ?= $(BUILD)/dds_top/final/dds_top.odb
COMPLIANCE_CLOCKS_dds_channel := smp_clk
COMPLIANCE_CLOCKS_dds_top := smp_clk fab_clk
PARTITION_METAL5 := $(OWN_OUT)/compliance/dds_channel.metal5
# The partition's timing view tells its clock pin, whose net is a trunk at the top.
COMPLIANCE_TOP_EXTRA = COMPLIANCE_BLOCK_LIBS=$(CHANNEL_LIB_SLOW)

# compliance_run LEVEL,LAYOUT,RULES,CLOCKS,REPORT,LOG,EXTRA
define compliance_run
$(own_pinned) env COMPLIANCE_LEVEL=$(1) COMPLIANCE_LAYOUT=$(2) COMPLIANCE_RULES=$(3) COMPLIANCE_CLOCKS='$(4)' \
  COMPLIANCE_REPORT=$(5) COMPLIANCE_BLOCK_LEFS= $(7) $(call pnr_run,scripts/compliance.tcl,$(6)); status=$$?; \
  grep -E '^(PASS|FAIL) ' $(6) || echo "FAIL compliance $(1): the session stopped without a verdict, see $(6)"; \
  exit $$status
endef

own-compliance:
	@mkdir -p $(OWN_OUT)/compliance
	@failed=0; \
	( $(call compliance_run,dds_channel,$(COMPLIANCE_DB_dds_channel),$(BUILD)/dds_channel/rules,$(COMPLIANCE_CLOCKS_dds_channel),$(BUILD)/dds_channel/compliance.rpt,$(OWN_OUT)/compliance/dds_channel.log,COMPLIANCE_METAL5_OUT=$(PARTITION_METAL5)) ) || failed=1; \
	( $(call compliance_run,dds_top,$(COMPLIANCE_DB_dds_top),$(BUILD)/dds_top/rules,$(COMPLIANCE_CLOCKS_dds_top),$(BUILD)/dds_top/compliance.rpt,$(OWN_OUT)/compliance/dds_top.log,COMPLIANCE_PARTITION_METAL5=$(PARTITION_METAL5) $(COMPLIANCE_TOP_EXTRA)) ) || failed=1; \
	exit $$failed

# The hand-made layout holds one fault of each kind beside shapes that must pass. A second one
# clocks a hardened block and an SRAM through Metal3: only the block's net is a trunk. Then the
# partition's shapes, moved up by one Metal5 track, must fail at the top.
COMPLIANCE_BAD := $(OWN_OUT)/compliance_bad
COMPLIANCE_CASE_BLOCK := COMPLIANCE_BLOCK_LEFS=tests/cases/compliance/partition_block.lef COMPLIANCE_BLOCK_LIBS=tests/cases/compliance/partition_block.lib
test-own-compliance:
	@mkdir -p $(COMPLIANCE_BAD)/rules
	@RULES_OUT=$(COMPLIANCE_BAD)/rules/rules.tcl $(own_pinned) $(call pnr_run,flow/rules/write_rules.tcl,$(COMPLIANCE_BAD)/rules/rules.log)
	@if ( $(call compliance_run,bad_layout,tests/cases/compliance/bad_layout.def,$(COMPLIANCE_BAD)/rules,clk,$(COMPLIANCE_BAD)/bad_layout.rpt,$(COMPLIANCE_BAD)/bad_layout.log,) ) > $(COMPLIANCE_BAD)/verdict.txt; then \
	  echo "TEST FAIL compliance passed the hand-made layout"; exit 1; fi
	@grep -q '^FAIL compliance bad_layout: 1 trunk segments below Metal4; 1 padded cells without a free site; 2 Metal5 shapes on or beside reserved tracks' $(COMPLIANCE_BAD)/verdict.txt \
	  || { cat $(COMPLIANCE_BAD)/verdict.txt; echo "TEST FAIL compliance did not find exactly the planted faults"; exit 1; }
	@if ( $(call compliance_run,partition_clock,tests/cases/compliance/partition_clock.def,$(COMPLIANCE_BAD)/rules,clk,$(COMPLIANCE_BAD)/partition_clock.rpt,$(COMPLIANCE_BAD)/partition_clock.log,$(COMPLIANCE_CASE_BLOCK)) ) > $(COMPLIANCE_BAD)/partition_clock.txt; then \
	  echo "TEST FAIL compliance passed a block clock net on Metal3"; exit 1; fi
	@grep -q '^FAIL compliance partition_clock: 1 trunk segments below Metal4 (2 trunks' $(COMPLIANCE_BAD)/partition_clock.txt \
	  && grep -q '^  block_clk Metal3 ' $(COMPLIANCE_BAD)/partition_clock.rpt && grep -q '^trunk nets 2, leaf nets 1$$' $(COMPLIANCE_BAD)/partition_clock.rpt \
	  || { cat $(COMPLIANCE_BAD)/partition_clock.txt; echo "TEST FAIL compliance did not find exactly the block clock net, with the SRAM's net a leaf"; exit 1; }
	@test -f $(PARTITION_METAL5) || { echo "TEST FAIL $(PARTITION_METAL5) is missing: run make own-compliance first"; exit 1; }
	@awk 'NR == 1 { print; next } { $$2 += 420; $$4 += 420; print }' $(PARTITION_METAL5) > $(COMPLIANCE_BAD)/shifted.metal5
	@if ( $(call compliance_run,dds_top,$(COMPLIANCE_DB_dds_top),$(BUILD)/dds_top/rules,$(COMPLIANCE_CLOCKS_dds_top),$(COMPLIANCE_BAD)/shifted_top.rpt,$(COMPLIANCE_BAD)/shifted_top.log,COMPLIANCE_PARTITION_METAL5=$(COMPLIANCE_BAD)/shifted.metal5 $(COMPLIANCE_TOP_EXTRA)) ) > $(COMPLIANCE_BAD)/shifted.txt; then \
	  echo "TEST FAIL compliance passed partitions moved onto the reserved tracks"; exit 1; fi
	@grep -q 'Metal5 shapes on or beside reserved tracks' $(COMPLIANCE_BAD)/shifted.txt || { cat $(COMPLIANCE_BAD)/shifted.txt; echo "TEST FAIL compliance failed the moved partitions for another reason"; exit 1; }
	@echo "TEST PASS compliance finds the three planted faults, the block clock net on Metal3 beside an SRAM leaf, and $$(grep -o '[0-9]* Metal5 shapes on or beside' $(COMPLIANCE_BAD)/shifted.txt) reserved tracks once the partitions move by one track"

# TOPMETAL2 SPACING (TM2.bR)
# The top's grid must have TopMetal2 straps, so an empty layer there means the layer was not read.
TM2_GDS_dds_channel ?= $(BUILD)/dds_channel/final/dds_channel.gds
TM2_GDS_dds_top ?= $(BUILD)/dds_top/final/dds_top.gds
TM2_EXPECT_dds_channel := 0
TM2_EXPECT_dds_top := 1
tm2_run = $(own_pinned) env TM2_GDS=$(1) TM2_TOP=$(2) TM2_REPORT=$(3) TM2_EXPECT_SHAPES=$(4) $(PYTHON_EXE) scripts/check_tm2_spacing.py

own-tm2:
	@mkdir -p $(OWN_OUT)/tm2
	@failed=0; \
	for level in dds_channel dds_top; do \
	  case $$level in dds_channel) gds=$(TM2_GDS_dds_channel) expect=$(TM2_EXPECT_dds_channel);; \
	    *) gds=$(TM2_GDS_dds_top) expect=$(TM2_EXPECT_dds_top);; esac; \
	  $(call tm2_run,$$gds,$$level,$(OWN_OUT)/tm2/$$level.rpt,$$expect) || failed=1; \
	done; \
	exit $$failed

# A generated layout with one strap too close to a line, beside five near misses that keep the rule.
test-own-tm2:
	@mkdir -p $(OWN_OUT)/tm2_bad
	@$(PYTHON_EXE) tests/cases/tm2/bad_tm2.py $(OWN_OUT)/tm2_bad/bad_tm2.gds
	@if $(call tm2_run,$(OWN_OUT)/tm2_bad/bad_tm2.gds,bad_tm2,$(OWN_OUT)/tm2_bad/bad_tm2.rpt,1) > $(OWN_OUT)/tm2_bad/verdict.txt; then \
	  echo "TEST FAIL TopMetal2 spacing passed a 10 um strap 2 um from a line"; exit 1; fi
	@grep -q '^FAIL TopMetal2 spacing bad_tm2: 1 places closer than 5.0 um over more than 50.0 um, closest 2.000 um at (10.00, 0.00)' $(OWN_OUT)/tm2_bad/verdict.txt \
	  || { cat $(OWN_OUT)/tm2_bad/verdict.txt; echo "TEST FAIL TopMetal2 spacing did not find exactly the planted fault"; exit 1; }
	@echo "TEST PASS TopMetal2 spacing finds the strap 2 um from a line and none of the five near misses"

# CURRENT DENSITY
# Each level is judged on the drop analysis of a whole or power,ir sign-off run, named by its output folder.
# The run's layout is read from its DEF, since the router cannot open the database that the sign-off writes.
EM_RUN_dds_channel ?= $(BUILD)/signoff/dds_channel_150.whole
EM_RUN_dds_top ?= $(BUILD)/signoff/dds_top_150.whole
EM_BLOCK_LEFS_dds_top = $(CHANNEL_LEF)
EM_NETS := VDD VSS
em_run = $(own_pinned) env EM_LEVEL=$(1) EM_RUN=$(2) EM_REPORT=$(3) EM_NETS='$(EM_NETS)' EM_BLOCK_LEFS='$(5)' \
  $(call pnr_run,scripts/check_current_density.tcl,$(4)); status=$$?; \
  grep -E '^(PASS|FAIL) ' $(4) || echo "FAIL current density $(1): the session stopped without a verdict, see $(4)"; exit $$status

own-current-density:
	@mkdir -p $(OWN_OUT)/em
	@failed=0; \
	( $(call em_run,dds_channel,$(EM_RUN_dds_channel),$(OWN_OUT)/em/dds_channel.rpt,$(OWN_OUT)/em/dds_channel.log,) ) || failed=1; \
	( $(call em_run,dds_top,$(EM_RUN_dds_top),$(OWN_OUT)/em/dds_top.rpt,$(OWN_OUT)/em/dds_top.log,$(EM_BLOCK_LEFS_dds_top)) ) || failed=1; \
	exit $$failed

# A copy of the partition's run with 1 mA in one Metal1 segment and in one Via4 segment of VDD.
EM_BAD := $(OWN_OUT)/em_bad/run
test-own-current-density:
	@rm -rf $(EM_BAD) && mkdir -p $(EM_BAD)/ir $(EM_BAD)/layout
	@test -f $(EM_RUN_dds_channel)/ir/VDD.current.csv || { echo "TEST FAIL $(EM_RUN_dds_channel) has no drop analysis"; exit 1; }
	@ln -s $(abspath $(EM_RUN_dds_channel))/layout/final.def $(EM_BAD)/layout/final.def
	@cp $(EM_RUN_dds_channel)/ir/VSS.current.csv $(EM_BAD)/ir/
	@awk -F, -v OFS=, '$$1 == "Metal1" && $$4 == "Metal1" && !metal { $$7 = "1.0e-03"; metal = 1 } \
	  $$1 == "Metal4" && $$4 == "Metal5" && !via { $$7 = "-1.0e-03"; via = 1 } { print }' \
	  $(EM_RUN_dds_channel)/ir/VDD.current.csv > $(EM_BAD)/ir/VDD.current.csv
	@if ( $(call em_run,bad_run,$(EM_BAD),$(OWN_OUT)/em_bad/bad.rpt,$(OWN_OUT)/em_bad/bad.log,) ) > $(OWN_OUT)/em_bad/verdict.txt; then \
	  echo "TEST FAIL current density passed 1 mA in a Metal1 rail and a Via4 cut"; exit 1; fi
	@grep -q '^FAIL current density bad_run: VDD Metal1 1 segments over, .*; VDD Via4 1 segments over, worst 2.50 times' $(OWN_OUT)/em_bad/verdict.txt \
	  || { cat $(OWN_OUT)/em_bad/verdict.txt; echo "TEST FAIL current density did not find exactly the two raised segments"; exit 1; }
	@echo "TEST PASS current density fails the two raised segments: $$(cut -c1-200 $(OWN_OUT)/em_bad/verdict.txt)"

# STARTING UTILIZATION
# The floorplan check judges the placed layout. This judges the start: the scan-replaced netlist in
# its floorplan, before placement adds padding, repair buffers or fill, with the same 4-point band.
UTIL_PLANNED_dds_channel := 52.0
UTIL_PLANNED_dds_top := 54.0
UTIL_TOLERANCE := 4.0
util_run = $(own_pinned) env UTIL_LEVEL=$(1) UTIL_LAYOUT=$(2) UTIL_PLANNED=$(3) UTIL_TOLERANCE=$(UTIL_TOLERANCE) \
  $(call pnr_run,scripts/start_utilization.tcl,$(4)); status=$$?; \
  grep -E '^(PASS|FAIL) ' $(4) || echo "FAIL starting utilization $(1): the session stopped without a verdict, see $(4)"; exit $$status

own-utilization:
	@mkdir -p $(OWN_OUT)/utilization
	@failed=0; \
	for level in dds_channel dds_top; do \
	  case $$level in dds_channel) planned=$(UTIL_PLANNED_dds_channel);; *) planned=$(UTIL_PLANNED_dds_top);; esac; \
	  ( $(call util_run,$$level,$(BUILD)/$$level/scan/$$level.odb,$$planned,$(OWN_OUT)/utilization/$$level.log) ) || failed=1; \
	done; \
	exit $$failed

# Two rows with 86.2% of their area in cells.
test-own-utilization:
	@mkdir -p $(OWN_OUT)/utilization_bad
	@if ( $(call util_run,crowded,tests/cases/utilization/crowded.def,$(UTIL_PLANNED_dds_channel),$(OWN_OUT)/utilization_bad/crowded.log) ) > $(OWN_OUT)/utilization_bad/verdict.txt; then \
	  echo "TEST FAIL starting utilization passed rows 86.2% full"; exit 1; fi
	@grep -q '^FAIL starting utilization crowded: 86.2% ' $(OWN_OUT)/utilization_bad/verdict.txt || { cat $(OWN_OUT)/utilization_bad/verdict.txt; echo "TEST FAIL starting utilization failed for another reason"; exit 1; }
	@echo "TEST PASS starting utilization fails rows 86.2% full against the planned 52%"

# FLOW ABSTRACT
# The partition's abstract that the top's flow reads takes the hand-off abstract's check, and no
# meeting with a reserved track is let through.
FLOW_ABSTRACT ?= $(BUILD)/dds_channel/views/dds_channel.lef
FLOW_ABSTRACT_RULES ?= $(BUILD)/dds_channel/rules/rules.tcl

own-flow-abstract:
	@mkdir -p $(OWN_OUT)/abstract
	@test -f $(FLOW_ABSTRACT) || { echo "FAIL abstract dds_channel: $(FLOW_ABSTRACT) is missing"; exit 1; }
	@$(call abstract_check,dds_channel,$(FLOW_ABSTRACT),$(FLOW_ABSTRACT_RULES),$(OWN_OUT)/abstract/dds_channel_flow.rpt)

# A copy with every Metal5 strip 0.03 um nearer its tracks, as release 1.0's flow abstract kept them,
# must fail on both tracks beside every strip.
test-own-flow-abstract:
	@mkdir -p $(OWN_OUT)/abstract_bad
	@python3 tests/cases/handoff/strips_closer.py $(FLOW_ABSTRACT) $(OWN_OUT)/abstract_bad/dds_channel.lef 0.03
	@if $(call abstract_check,dds_channel,$(OWN_OUT)/abstract_bad/dds_channel.lef,$(FLOW_ABSTRACT_RULES),$(OWN_OUT)/abstract_bad/dds_channel.rpt) \
	  > $(OWN_OUT)/abstract_bad/verdict.txt; then echo "TEST FAIL the abstract check passed strips 0.03 um nearer the reserved tracks"; exit 1; fi
	@tracks=$$(sed -n 's/.*(\([0-9]*\) reserved tracks with .*/\1/p' $(OWN_OUT)/abstract_bad/verdict.txt); \
	grep -q "^FAIL abstract dds_channel: $$(( 2 * tracks - 2 )) Metal5 shapes on or beside reserved tracks ($$tracks reserved tracks" $(OWN_OUT)/abstract_bad/verdict.txt \
	  || { cat $(OWN_OUT)/abstract_bad/verdict.txt; echo "TEST FAIL the abstract check did not fail every strip on both its tracks"; exit 1; }
	@echo "TEST PASS the abstract check fails strips 0.03 um nearer the reserved tracks: $$(sed 's/ (.*//' $(OWN_OUT)/abstract_bad/verdict.txt)"

# ALL CHECKS AND THEIR BAD INPUTS
# A check that fails while its key (the target's name with underscores) stands in signoff/pending
# is reported as open. One that passes while listed fails, so that its row is removed.
OWN_CHECKS := own-flat-timing own-skew own-utilization own-compliance own-tm2 own-current-density own-clock-slew own-flow-abstract
OWN_TESTS := $(addprefix test-,$(OWN_CHECKS))
PENDING := signoff/pending

own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  key=$$(echo $$check | tr - _); \
	  row=$$(grep -E "^$$key[[:space:]]" $(PENDING) 2>/dev/null | head -n 1); \
	  if $(MAKE) --no-print-directory $$check; then \
	    if [ -n "$$row" ]; then echo "CHECK FAIL $$key passes while signoff/pending lists it: remove the row"; failed=1; \
	    else echo "CHECK PASS $$key"; fi; \
	  elif [ -n "$$row" ]; then echo "OPEN $$row"; \
	  else echo "CHECK FAIL $$key"; failed=1; fi; \
	done; \
	exit $$failed

# The compliance test moves the partition's shapes that own-compliance lists, so that runs first.
own-tests: own-compliance
	@failed=0; \
	for test in $(OWN_TESTS); do $(MAKE) --no-print-directory $$test || failed=1; done; \
	exit $$failed

# SRAM CLOCK ADVANCE
# A report for the run records: the advance of each SRAM clock pin before the registers that take its
# read data, or that launch into a port that only writes, midway at both corners, on the final layouts.
.PHONY: sram-advance
HELP_TARGETS += sram-advance
ADVANCE_OUT := $(OWN_OUT)/sram_advance
advance_run = $(own_pinned) env FLOW_TOP=$(1) FLOW_SDC=constraints/$(1).func_150.sdc FLOW_THREADS=$(OWN_THREADS) \
  ADVANCE_DB=$(BUILD)/$(1)/final/$(1).odb ADVANCE_SPEF_PREFIX=$(BUILD)/$(1)/final/$(1) ADVANCE_REPORT=$(ADVANCE_OUT)/$(1).rpt $(2) \
  $(call pnr_run,scripts/sram_advance.tcl,$(ADVANCE_OUT)/$(1).log) || { tail -n 5 $(ADVANCE_OUT)/$(1).log; exit 1; }

sram-advance:
	@mkdir -p $(ADVANCE_OUT)
	@$(call advance_run,dds_channel,)
	@$(call advance_run,dds_top,FLOW_BLOCK_LIBS_SLOW='$(CHANNEL_LIB_SLOW)' FLOW_BLOCK_LIBS_FAST='$(CHANNEL_LIB_FAST)')
	@cat $(ADVANCE_OUT)/dds_channel.rpt $(ADVANCE_OUT)/dds_top.rpt

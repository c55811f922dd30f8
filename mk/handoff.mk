# HAND-OFF VIEWS
# One folder a level, made from its routed database and the files the flow writes beside it.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LEVELS := dds_channel dds_top
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift func_150 shift_150
# The timing views are written with the constraints that the layout was built with.
HANDOFF_VIEW_SDC := func_150
HANDOFF_SDC_SETS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
handoff_libs = $(if $(filter slow,$(1)),$(LIBS_SLOW),$(if $(filter fast,$(1)),$(LIBS_FAST),$(LIBS_TYP)))
HANDOFF_CPUS ?= 6-8
HANDOFF_THREADS ?= 3
handoff_pinned = taskset -c $(HANDOFF_CPUS)
HELP_TARGETS += handoff handoff-check-abstract handoff-check-sdc handoff-readback test-handoff

# Spare-list settings and further views of a level, which a metal change's hand-off gives.
HANDOFF_SPARES_SETTINGS_dds_top ?=
HANDOFF_EXTRA_VIEWS_dds_top ?=

# The layout run that made each routed database, as runs/runs.rst names it.
HANDOFF_RUN_dds_channel ?= unnamed
HANDOFF_RUN_dds_top ?= unnamed

.PHONY: handoff handoff-check-abstract handoff-check-sdc handoff-readback test-handoff test-handoff-check-abstract test-handoff-check-sdc test-handoff-manifest test-handoff-readback

# Each level's routed files come from its build folder, unless a release names another.
HANDOFF_SOURCE_dds_channel ?= $(BUILD)/dds_channel
HANDOFF_SOURCE_dds_top ?= $(BUILD)/dds_top
handoff_dir = $(HANDOFF)/$(1)
handoff_final = $(HANDOFF_SOURCE_$(1))/final
handoff_db = $(call handoff_final,$(1))/$(1).odb

# LEVEL SETTINGS
# The top is read with the partition's abstract as the flow built and sign-off read it, and timed
# with the partition's hand-off views, which are written afresh at every corner.
HANDOFF_SUPPLY_dds_channel := TopMetal1
HANDOFF_SUPPLY_dds_top := TopMetal2
HANDOFF_BLOCK_LEFS_dds_channel :=
HANDOFF_CHANNEL_VIEWS := $(BUILD)/dds_channel/views
HANDOFF_BLOCK_LEFS_dds_top := $(HANDOFF_CHANNEL_VIEWS)/dds_channel.lef
HANDOFF_CHANNEL ?= $(HANDOFF)/dds_channel
handoff_block_lib = $(if $(filter dds_top,$(1)),$(HANDOFF_CHANNEL)/dds_channel_$(2).lib)
HANDOFF_CHAINS_dds_channel := 2
HANDOFF_CHAINS_dds_top := 12
HANDOFF_SCAN_BLOCK_dds_top = --block $(HANDOFF_CHANNEL)/dds_channel.v:dds_channel:2
HANDOFF_RC_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
# Parasitics come from OpenROAD's extractor, which sign-off runs, so the hand-off SPEF is the one it times.
HANDOFF_EXTRACT := openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# Planned pin edges and layers, first match first.
HANDOFF_PINS_dds_channel := '*:S:Metal2/Metal4'
HANDOFF_PINS_dds_top := 'smp_clk:S:Metal4' 'fab_clk:N:Metal4' 'ahb_*:N:Metal2/Metal4' 'fab_rst_n:N:Metal2/Metal4' \
  'ebus_in_*:W:Metal3' 'ebus_out_*:E:Metal3' '*:S:Metal2/Metal4'
HANDOFF_CLOSED := Metal1 Metal2 Metal3 Metal4 Metal5

# handoff_env LEVEL
handoff_env = HANDOFF_TOP=$(1) HANDOFF_DB=$(call handoff_db,$(1)) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_BLOCK_LEFS="$(HANDOFF_BLOCK_LEFS_$(1))"

# VIEWS OF A LEVEL
define handoff_level
$(call handoff_dir,$(1))/$(1).gds: $(call handoff_final,$(1))/$(1).gds
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(call handoff_dir,$(1))/$(1).lef: $(call handoff_db,$(1)) $(BUILD)/$(1)/rules/rules.tcl flow/handoff/abstract.tcl flow/common/reserved_strips.tcl $(HANDOFF_BLOCK_LEFS_$(1))
	mkdir -p $$(dir $$@) $(HANDOFF_WORK)/$(1)
	$(handoff_pinned) env $(call handoff_env,$(1)) HANDOFF_OUT=$$@ HANDOFF_RULES=$(BUILD)/$(1)/rules/rules.tcl \
	  HANDOFF_SUPPLY_LAYER=$(HANDOFF_SUPPLY_$(1)) $(call pnr_run,flow/handoff/abstract.tcl,$(HANDOFF_WORK)/$(1)/abstract.log) \
	  || { tail -n 20 $(HANDOFF_WORK)/$(1)/abstract.log; rm -f $$@; exit 1; }

$(call handoff_dir,$(1))/abstract_check.rpt: $(call handoff_dir,$(1))/$(1).lef $(BUILD)/$(1)/rules/rules.tcl scripts/check_abstract.py
	$$(call abstract_check,$(1),$$<,$(BUILD)/$(1)/rules/rules.tcl,$$@.new) && mv $$@.new $$@

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,$(1))/$(1)_$(corner).spef) &: $(call handoff_final,$(1))/$(1).def flow/handoff/spef.tcl $(HANDOFF_BLOCK_LEFS_$(1))
	mkdir -p $(call handoff_dir,$(1)) $(HANDOFF_WORK)/$(1)
	$(handoff_pinned) env $(call handoff_env,$(1)) HANDOFF_DEF=$$< HANDOFF_OUT=$(call handoff_dir,$(1)) HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) \
	  $(HANDOFF_EXTRACT) flow/handoff/spef.tcl > $(HANDOFF_WORK)/$(1)/spef.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(1)/spef.log; exit 1; }

$(call handoff_dir,$(1))/$(1)_%.lib: $(call handoff_db,$(1)) $(call handoff_dir,$(1))/$(1)_%.spef flow/handoff/liberty.tcl \
  $(wildcard constraints/$(1).*.sdc) $(call handoff_block_lib,$(1),%)
	$(handoff_pinned) env $(call handoff_env,$(1)) HANDOFF_CORNER=$$* HANDOFF_OUT=$$@ HANDOFF_SDC=constraints/$(1).$(HANDOFF_VIEW_SDC).sdc \
	  HANDOFF_SPEF=$(call handoff_dir,$(1))/$(1)_$$*.spef HANDOFF_BLOCK_LIBS='$(call handoff_block_lib,$(1),$$*)' \
	  $(call pnr_run,flow/handoff/liberty.tcl,$(HANDOFF_WORK)/$(1)/liberty_$$*.log) \
	  || { tail -n 20 $(HANDOFF_WORK)/$(1)/liberty_$$*.log; rm -f $$@; exit 1; }

$(call handoff_dir,$(1))/$(1).v $(call handoff_dir,$(1))/$(1)_power.v &: $(call handoff_db,$(1)) flow/handoff/netlist.tcl
	mkdir -p $(call handoff_dir,$(1)) $(HANDOFF_WORK)/$(1)
	$(handoff_pinned) env $(call handoff_env,$(1)) HANDOFF_OUT=$(call handoff_dir,$(1)) \
	  $(call pnr_run,flow/handoff/netlist.tcl,$(HANDOFF_WORK)/$(1)/netlist.log) || { tail -n 20 $(HANDOFF_WORK)/$(1)/netlist.log; exit 1; }

# One copy of each mode's constraints a corner, named MODE_CORNER, where MODE carries the grade.
$(call handoff_dir,$(1))/$(1).%.sdc: $(call handoff_db,$(1)) $(wildcard constraints/$(1).*.sdc) flow/handoff/sdc.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,$(1))/$(1)_$(corner).spef $(call handoff_block_lib,$(1),$(corner)))
	$(handoff_pinned) env $(call handoff_env,$(1)) HANDOFF_OUT=$$@ \
	  HANDOFF_SDC=constraints/$(1).$$(patsubst %_$$(lastword $$(subst _, ,$$*)),%,$$*).sdc \
	  HANDOFF_LIBS='$$(call handoff_libs,$$(lastword $$(subst _, ,$$*)))' \
	  HANDOFF_SPEF=$(call handoff_dir,$(1))/$(1)_$$(lastword $$(subst _, ,$$*)).spef \
	  HANDOFF_BLOCK_LIBS='$$(call handoff_block_lib,$(1),$$(lastword $$(subst _, ,$$*)))' \
	  $(call pnr_run,flow/handoff/sdc.tcl,$(HANDOFF_WORK)/$(1)/sdc_$$*.log) \
	  || { tail -n 20 $(HANDOFF_WORK)/$(1)/sdc_$$*.log; rm -f $$@; exit 1; }

# The written constraints are read in a fresh session that cannot see the sign-off install, which
# a mount namespace of its own hides behind an empty folder.
$(HANDOFF_WORK)/$(1)/sdc_read_%.log: $(call handoff_dir,$(1))/$(1).%.sdc $(call handoff_dir,$(1))/$(1).v flow/handoff/sdc_read.tcl \
  $(call handoff_block_lib,$(1),slow)
	unshare --mount --propagation private sh -c 'mount -t tmpfs none $(SIGNOFF_SDC_DIR) && exec $(handoff_pinned) env $(call handoff_env,$(1)) \
	  HANDOFF_SDC=$$< HANDOFF_NETLIST=$(call handoff_dir,$(1))/$(1).v HANDOFF_BLOCK_LIBS="$(call handoff_block_lib,$(1),slow)" \
	  $(call pnr_run,flow/handoff/sdc_read.tcl,$$@.new)' || { tail -n 20 $$@.new; exit 1; }
	@if grep -E '^\[(WARNING|ERROR) STA' $$@.new; then echo "FAIL hand-off $(1): $$< reads with the warnings above"; exit 1; fi
	@grep '^READ ' $$@.new && mv $$@.new $$@

$(call handoff_dir,$(1))/rules.tcl: $(BUILD)/$(1)/rules/rules.tcl
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(call handoff_dir,$(1))/rules.masters: $(BUILD)/$(1)/rules/rules.tcl
	mkdir -p $$(dir $$@)
	cp $(BUILD)/$(1)/rules/rules.masters $$@

# Spare cells, and at the top the revision bits, for planning a metal change from the views.
$(call handoff_dir,$(1))/spares.rpt $(if $(filter dds_top,$(1)),$(call handoff_dir,$(1))/revision_bits.rpt) &: $(call handoff_db,$(1)) scripts/spare_list.tcl
	@$$(call spare_lists,$(1),$(call handoff_db,$(1)),$(HANDOFF_WORK)/$(1)/lists,$(HANDOFF_SPARES_SETTINGS_$(1)))
	mkdir -p $(call handoff_dir,$(1))
	cp $(HANDOFF_WORK)/$(1)/lists/spares.rpt $(if $(filter dds_top,$(1)),$(HANDOFF_WORK)/$(1)/lists/revision_bits.rpt) $(call handoff_dir,$(1))/

$(call handoff_dir,$(1))/scan_chains.rpt: $(call handoff_dir,$(1))/$(1).v $(if $(filter dds_top,$(1)),$(HANDOFF_CHANNEL)/dds_channel.v) \
  scripts/scan_list.py scripts/scan_chains.py
	python3 scripts/scan_list.py --netlist $$< --top $(1) --chains $(HANDOFF_CHAINS_$(1)) $(HANDOFF_SCAN_BLOCK_$(1)) \
	  --models $(CELL_MODELS) $(SRAM_MODELS) --output $$@.new && mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# COMPLIANCE
# The partition's report lists its Metal5 shapes, which the top's report places in each copy.
HANDOFF_METAL5 ?= $(HANDOFF_WORK)/dds_channel/dds_channel.metal5

# handoff_compliance LEVEL,CLOCKS,EXTRA
# The report is named in full, since the partition's rule also makes its Metal5 list.
define handoff_compliance
$(handoff_pinned) env COMPLIANCE_LEVEL=$(1) COMPLIANCE_LAYOUT=$(call handoff_db,$(1)) COMPLIANCE_RULES=$(BUILD)/$(1)/rules \
  COMPLIANCE_CLOCKS='$(2)' COMPLIANCE_REPORT=$(HANDOFF)/$(1)/compliance.rpt.new COMPLIANCE_BLOCK_LEFS= $(3) \
  $(call pnr_run,scripts/compliance.tcl,$(HANDOFF_WORK)/$(1)/compliance.log); status=$$?; \
  grep -E '^(PASS|FAIL) ' $(HANDOFF_WORK)/$(1)/compliance.log || echo "FAIL compliance $(1): the session stopped without a verdict"; \
  test $$status -eq 0 && mv $(HANDOFF)/$(1)/compliance.rpt.new $(HANDOFF)/$(1)/compliance.rpt
endef

$(HANDOFF)/dds_channel/compliance.rpt $(HANDOFF_METAL5) &: $(call handoff_db,dds_channel) $(BUILD)/dds_channel/rules/rules.tcl scripts/compliance.tcl
	mkdir -p $(HANDOFF)/dds_channel $(HANDOFF_WORK)/dds_channel
	@$(call handoff_compliance,dds_channel,$(COMPLIANCE_CLOCKS_dds_channel),COMPLIANCE_METAL5_OUT=$(HANDOFF_METAL5))

$(HANDOFF)/dds_top/compliance.rpt: $(call handoff_db,dds_top) $(BUILD)/dds_top/rules/rules.tcl scripts/compliance.tcl $(HANDOFF_METAL5) $(HANDOFF_CHANNEL_VIEWS)/dds_channel_slow.lib
	mkdir -p $(HANDOFF)/dds_top $(HANDOFF_WORK)/dds_top
	@$(call handoff_compliance,dds_top,$(COMPLIANCE_CLOCKS_dds_top),COMPLIANCE_PARTITION_METAL5=$(HANDOFF_METAL5) COMPLIANCE_BLOCK_LIBS=$(HANDOFF_CHANNEL_VIEWS)/dds_channel_slow.lib)

# ABSTRACT CHECK
# A chip wire of the minimum width on every reserved Metal5 track over the outline must meet no
# obstruction or pin, the rest of Metal1 to Metal5 must be closed, and every signal pin must sit
# on its planned edge and layer.
# abstract_check LEVEL,LEF,RULES,REPORT
abstract_check = python3 scripts/check_abstract.py --lef $(2) --tech-lef $(TECH_LEF) --rules $(3) --closed '$(HANDOFF_CLOSED)' --supply-layer $(HANDOFF_SUPPLY_$(1)) --pins $(HANDOFF_PINS_$(1)) --report $(4)

handoff-check-abstract: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_dir,$(level))/abstract_check.rpt)
	@grep -h '^PASS' $^

# The top's abstract with Metal5 closed whole, as the flow's first abstract had it, must fail on
# every reserved track.
test-handoff-check-abstract: $(HANDOFF)/dds_top/dds_top.lef
	@mkdir -p $(HANDOFF_WORK)/abstract_bad
	@awk '/^  OBS/ { obs = 1 } obs && /LAYER Metal5/ { print; print "     RECT  0 0 2100 1980.72 ;"; skip = 1; next } \
	  skip && /LAYER/ { skip = 0 } skip && /RECT/ { next } { print }' $< > $(HANDOFF_WORK)/abstract_bad/metal5_whole.lef
	@if $(call abstract_check,dds_top,$(HANDOFF_WORK)/abstract_bad/metal5_whole.lef,$(BUILD)/dds_top/rules/rules.tcl,$(HANDOFF_WORK)/abstract_bad/metal5_whole.rpt) \
	  > $(HANDOFF_WORK)/abstract_bad/verdict.txt; then echo "TEST FAIL the abstract check passed Metal5 closed whole"; exit 1; fi
	@grep -q '^FAIL abstract dds_top: 1180 Metal5 shapes on or beside reserved tracks (1180 reserved tracks with 1180 meetings' $(HANDOFF_WORK)/abstract_bad/verdict.txt \
	  || { cat $(HANDOFF_WORK)/abstract_bad/verdict.txt; echo "TEST FAIL the abstract check failed Metal5 closed whole for another reason"; exit 1; }
	@echo "TEST PASS the abstract check fails the top with Metal5 closed whole: $$(cat $(HANDOFF_WORK)/abstract_bad/verdict.txt)"

# CONSTRAINTS CHECK
handoff-check-sdc: $(foreach level,$(HANDOFF_LEVELS),$(foreach set,$(HANDOFF_SDC_SETS),$(HANDOFF_WORK)/$(level)/sdc_read_$(set).log))
	@for log in $^; do grep -H '^READ ' $$log; done

# The project's own constraints source the sign-off's helper, so in the same fresh session they
# must fail where the written copy reads.
test-handoff-check-sdc: $(HANDOFF)/dds_channel/dds_channel.v
	@mkdir -p $(HANDOFF_WORK)/sdc_bad
	@if unshare --mount --propagation private sh -c 'mount -t tmpfs none $(SIGNOFF_SDC_DIR) && exec $(handoff_pinned) env $(call handoff_env,dds_channel) \
	  HANDOFF_SDC=constraints/dds_channel.func.sdc HANDOFF_NETLIST=$(HANDOFF)/dds_channel/dds_channel.v HANDOFF_BLOCK_LIBS= \
	  $(call pnr_run,flow/handoff/sdc_read.tcl,$(HANDOFF_WORK)/sdc_bad/sdc_read.log)'; then \
	  echo "TEST FAIL the project's constraints read without the sign-off's helper"; exit 1; fi
	@grep -q 'sdc.tcl' $(HANDOFF_WORK)/sdc_bad/sdc_read.log || { tail -n 5 $(HANDOFF_WORK)/sdc_bad/sdc_read.log; echo "TEST FAIL the constraints failed for another reason"; exit 1; }
	@echo "TEST PASS the project's constraints fail in the fresh session: $$(grep -m1 'sdc.tcl' $(HANDOFF_WORK)/sdc_bad/sdc_read.log)"

# MANIFEST
# Each view with the script or file that made it. A missing or empty view fails the folder.
handoff_views = $(1).gds=$(call handoff_final,$(1))/$(1).gds \
  $(1).lef=flow/handoff/abstract.tcl abstract_check.rpt=scripts/check_abstract.py \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib=flow/handoff/liberty.tcl $(1)_$(corner).spef=flow/handoff/spef.tcl) \
  $(1).v=flow/handoff/netlist.tcl $(1)_power.v=flow/handoff/netlist.tcl \
  $(foreach set,$(HANDOFF_SDC_SETS),$(1).$(set).sdc=flow/handoff/sdc.tcl) \
  rules.tcl=$(BUILD)/$(1)/rules/rules.tcl rules.masters=$(BUILD)/$(1)/rules/rules.masters \
  compliance.rpt=scripts/compliance.tcl scan_chains.rpt=scripts/scan_list.py spares.rpt=scripts/spare_list.tcl \
  $(if $(filter dds_top,$(1)),revision_bits.rpt=scripts/spare_list.tcl) $(HANDOFF_EXTRA_VIEWS_$(1))
handoff_files = $(addprefix $(call handoff_dir,$(1))/,$(foreach view,$(call handoff_views,$(1)),$(firstword $(subst =, ,$(view)))))

define handoff_manifest
$(call handoff_dir,$(1))/MANIFEST: $(call handoff_files,$(1)) $(foreach set,$(HANDOFF_SDC_SETS),$(HANDOFF_WORK)/$(1)/sdc_read_$(set).log) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --level $(1) --folder $(call handoff_dir,$(1)) --database $(call handoff_db,$(1)) \
	  --run $(HANDOFF_RUN_$(1)) --view $(call handoff_views,$(1)) --output $$@.new && mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_manifest,$(level))))

# The abstracts are then compared with release 1.0's.
handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_dir,$(level))/MANIFEST)
	@for level in $(HANDOFF_LEVELS); do echo "$(HANDOFF)/$$level:"; tail -n +7 $(HANDOFF)/$$level/MANIFEST | cut -f1,2 | column -t | sed 's/^/  /'; done
	@$(MAKE) --no-print-directory compare-abstracts

# A folder with one view empty and the others missing must fail.
test-handoff-manifest:
	@rm -rf $(HANDOFF_WORK)/manifest_bad && mkdir -p $(HANDOFF_WORK)/manifest_bad
	@touch $(HANDOFF_WORK)/manifest_bad/dds_top.lef
	@if python3 scripts/handoff_manifest.py --level dds_top --folder $(HANDOFF_WORK)/manifest_bad --database $(call handoff_db,dds_top) \
	  --run test --view $(call handoff_views,dds_top) --output $(HANDOFF_WORK)/manifest_bad/MANIFEST > $(HANDOFF_WORK)/manifest_bad/verdict.txt; then \
	  echo "TEST FAIL the manifest passed a folder with an empty abstract"; exit 1; fi
	@grep -q '^FAIL hand-off dds_top: dds_top.gds is missing; dds_top.lef is empty;' $(HANDOFF_WORK)/manifest_bad/verdict.txt \
	  || { cat $(HANDOFF_WORK)/manifest_bad/verdict.txt; echo "TEST FAIL the manifest failed for another reason"; exit 1; }
	@echo "TEST PASS the manifest fails a folder with the abstract empty and $$(grep -o 'is missing' $(HANDOFF_WORK)/manifest_bad/verdict.txt | wc -l) views missing"

test-handoff: test-handoff-check-abstract test-handoff-check-sdc test-handoff-manifest test-handoff-readback \
  test-lef-compare test-lib-compare test-compare-abstracts

# PIN TABLE
# The integration notes list the top's pins by edge, from its routed DEF.
.PHONY: handoff-pin-table
HELP_TARGETS += handoff-pin-table
handoff-pin-table: $(BUILD)/dds_top/final/dds_top.def scripts/pin_table.py
	python3 scripts/pin_table.py --def $< --output doc/integration_pins.inc

# READ-BACK
# A chip that only instantiates the top reads its abstract and its slow and fast views, takes the
# port budgets of the top's constraints, and is compared port by port with the routed top's own
# timing at the same corner. Each grade is read back with its own constraints in a folder of its own.
HANDOFF_READBACK := $(HANDOFF_WORK)/readback
HANDOFF_READBACK_CORNERS := slow fast
HANDOFF_GRADES := 150 135
HANDOFF_GRADE_MODE_150 := func_150
HANDOFF_GRADE_MODE_135 := func
HANDOFF_GRADE_CLOCK_150 := HANDOFF_SMP_PERIOD=6.667 HANDOFF_SMP_UNCERTAINTY=0.200 HANDOFF_SCAN_BUDGET=1.667
HANDOFF_GRADE_CLOCK_135 := HANDOFF_SMP_PERIOD=7.407 HANDOFF_SMP_UNCERTAINTY=0.222 HANDOFF_SCAN_BUDGET=1.852

# handoff_readback GRADE,CORNER
define handoff_readback
$(HANDOFF_READBACK)/$(1)/own_$(2).ports: $(call handoff_db,dds_top) $(HANDOFF)/dds_top/dds_top_$(2).spef $(HANDOFF_CHANNEL)/dds_channel_$(2).lib flow/handoff/ports.tcl $(wildcard constraints/dds_top.*.sdc)
	mkdir -p $$(dir $$@)
	$(handoff_pinned) env $(call handoff_env,dds_top) HANDOFF_CORNER=$(2) HANDOFF_OUT=$$@ HANDOFF_SDC=constraints/dds_top.$(HANDOFF_GRADE_MODE_$(1)).sdc \
	  HANDOFF_SPEF=$(HANDOFF)/dds_top/dds_top_$(2).spef HANDOFF_BLOCK_LIBS=$(HANDOFF_CHANNEL)/dds_channel_$(2).lib \
	  $(call pnr_run,flow/handoff/ports.tcl,$(HANDOFF_READBACK)/$(1)/own_$(2).log) || { tail -n 20 $(HANDOFF_READBACK)/$(1)/own_$(2).log; rm -f $$@; exit 1; }

$(HANDOFF_READBACK)/$(1)/chip_$(2).ports: $(HANDOFF)/dds_top/dds_top.lef $(HANDOFF)/dds_top/dds_top_$(2).lib $(HANDOFF_READBACK)/$(1)/own_$(2).ports \
  flow/handoff/readback.tcl tests/cases/handoff/chip.v
	$(handoff_pinned) env HANDOFF_CORNER=$(2) HANDOFF_OUT=$$@ HANDOFF_LEF=$(HANDOFF)/dds_top/dds_top.lef HANDOFF_LIB=$(HANDOFF)/dds_top/dds_top_$(2).lib \
	  HANDOFF_ARRIVALS=$(HANDOFF_READBACK)/$(1)/own_$(2).ports HANDOFF_WRAPPER=tests/cases/handoff/chip.v $(HANDOFF_GRADE_CLOCK_$(1)) \
	  $(call pnr_run,flow/handoff/readback.tcl,$(HANDOFF_READBACK)/$(1)/chip_$(2).log) || { tail -n 20 $(HANDOFF_READBACK)/$(1)/chip_$(2).log; rm -f $$@; exit 1; }

# The routed top is timed once more with the corner's written-back constraints in place of the project's.
$(HANDOFF_READBACK)/$(1)/sdc_$(2).ports: $(call handoff_db,dds_top) $(HANDOFF)/dds_top/dds_top.$(HANDOFF_GRADE_MODE_$(1))_$(2).sdc $(HANDOFF)/dds_top/dds_top_$(2).spef \
  $(HANDOFF_CHANNEL)/dds_channel_$(2).lib flow/handoff/ports.tcl
	mkdir -p $$(dir $$@)
	$(handoff_pinned) env $(call handoff_env,dds_top) HANDOFF_CORNER=$(2) HANDOFF_OUT=$$@ HANDOFF_SDC=$(HANDOFF)/dds_top/dds_top.$(HANDOFF_GRADE_MODE_$(1))_$(2).sdc \
	  HANDOFF_SPEF=$(HANDOFF)/dds_top/dds_top_$(2).spef HANDOFF_BLOCK_LIBS=$(HANDOFF_CHANNEL)/dds_channel_$(2).lib \
	  $(call pnr_run,flow/handoff/ports.tcl,$(HANDOFF_READBACK)/$(1)/sdc_$(2).log) || { tail -n 20 $(HANDOFF_READBACK)/$(1)/sdc_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_READBACK_CORNERS),$(eval $(call handoff_readback,$(grade),$(corner)))))

handoff-readback: $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_READBACK_CORNERS),$(foreach kind,own chip sdc,$(HANDOFF_READBACK)/$(grade)/$(kind)_$(corner).ports))) scripts/readback_compare.py
	@for grade in $(HANDOFF_GRADES); do \
	  echo "$$grade MHz grade:"; \
	  python3 scripts/readback_compare.py --folder $(HANDOFF_READBACK)/$$grade --report $(HANDOFF_READBACK)/$$grade/comparison.rpt \
	    --excused 'smp_rst_n=its bound ignores clock latency inside the block, which the view folds into the arc' \
	    'fab_rst_n=its worst path is the 10 ns bound into the sample domain, which ignores clock latency inside the block, and the view folds that latency into the arc' || exit 1; \
	  python3 scripts/readback_compare.py --folder $(HANDOFF_READBACK)/$$grade --report $(HANDOFF_READBACK)/$$grade/constraints.rpt \
	    --views sdc --what "the written-back constraints" --both-ways --tolerance 0.02 || exit 1; \
	done

# The 150 MHz read-back of a view that makes one AHB input 0.2 ns better than the block must fail.
test-handoff-readback: handoff-readback
	@rm -rf $(HANDOFF_WORK)/readback_bad && mkdir -p $(HANDOFF_WORK)/readback_bad
	@cp $(HANDOFF_READBACK)/150/*.ports $(HANDOFF_WORK)/readback_bad/
	@awk '$$1 == "port" && $$2 == "ahb_hsel" { $$4 += 0.2 } { print }' $(HANDOFF_READBACK)/150/chip_slow.ports > $(HANDOFF_WORK)/readback_bad/chip_slow.ports
	@if python3 scripts/readback_compare.py --folder $(HANDOFF_WORK)/readback_bad --report $(HANDOFF_WORK)/readback_bad/comparison.rpt \
	  --excused 'smp_rst_n=as above' 'fab_rst_n=as above' > /dev/null; then echo "TEST FAIL the read-back passed an AHB input 0.2 ns better in the views"; exit 1; fi
	@grep -qE '^FAIL read-back: AHB-Lite inputs setup reads \+0\.[0-9]+ ns off through its views at ahb_hsel$$' $(HANDOFF_WORK)/readback_bad/comparison.rpt \
	  || { tail -n 1 $(HANDOFF_WORK)/readback_bad/comparison.rpt; echo "TEST FAIL the read-back failed for another reason"; exit 1; }
	@echo "TEST PASS the read-back fails a view 0.2 ns better at ahb_hsel: $$(tail -n 1 $(HANDOFF_WORK)/readback_bad/comparison.rpt)"

# VIEW COMPARISON
# One level's views in two hand-off folders: the abstracts pin by pin and layer by layer, and the
# timing views arc by arc at each corner, with moved arcs listed largest first.
VIEWS_LEVEL ?= dds_top
VIEWS_OLD ?= $(HANDOFF)/$(VIEWS_LEVEL)
VIEWS_NEW ?=
VIEWS_OUT ?= $(BUILD)/views_comparison/$(VIEWS_LEVEL)
HELP_TARGETS += compare-views test-lef-compare test-lib-compare

.PHONY: compare-views test-lef-compare test-lib-compare
compare-views: scripts/lef_compare.py scripts/lib_compare.py
	@test -n "$(VIEWS_NEW)" || { echo "FAIL view comparison: give the other hand-off folder as VIEWS_NEW"; exit 1; }
	mkdir -p $(VIEWS_OUT)
	python3 scripts/lef_compare.py --old $(VIEWS_OLD)/$(VIEWS_LEVEL).lef --new $(VIEWS_NEW)/$(VIEWS_LEVEL).lef \
	  --report $(VIEWS_OUT)/lef_comparison.rpt
	for corner in $(HANDOFF_CORNERS); do \
	  python3 scripts/lib_compare.py --old $(VIEWS_OLD)/$(VIEWS_LEVEL)_$$corner.lib --new $(VIEWS_NEW)/$(VIEWS_LEVEL)_$$corner.lib \
	    --report $(VIEWS_OUT)/lib_comparison_$$corner.rpt || exit 1; \
	done

# A copy of the slow view with one pin renamed must fail.
test-lib-compare: $(HANDOFF)/dds_top/dds_top_slow.lib
	@mkdir -p $(HANDOFF_WORK)/lib_bad
	@sed 's/pin("ahb_hsel")/pin("ahb_hsel_renamed")/' $< > $(HANDOFF_WORK)/lib_bad/dds_top_slow.lib
	@if python3 scripts/lib_compare.py --old $< --new $(HANDOFF_WORK)/lib_bad/dds_top_slow.lib --report $(HANDOFF_WORK)/lib_bad/comparison.rpt \
	  > $(HANDOFF_WORK)/lib_bad/verdict.txt; then echo "TEST FAIL the view comparison passed a renamed pin"; exit 1; fi
	@grep -q '^FAIL view comparison: 2 pins or arcs differ in kind' $(HANDOFF_WORK)/lib_bad/verdict.txt \
	  || { cat $(HANDOFF_WORK)/lib_bad/verdict.txt; echo "TEST FAIL the view comparison failed for another reason"; exit 1; }
	@echo "TEST PASS the view comparison fails a renamed pin: $$(cat $(HANDOFF_WORK)/lib_bad/verdict.txt)"

# A copy of the abstract with one pin moved by a track and one obstruction grown must fail.
test-lef-compare: $(HANDOFF)/dds_top/dds_top.lef
	@mkdir -p $(HANDOFF_WORK)/lef_bad
	@python3 tests/cases/handoff/lef_fault.py $< $(HANDOFF_WORK)/lef_bad/dds_top.lef
	@if python3 scripts/lef_compare.py --old $< --new $(HANDOFF_WORK)/lef_bad/dds_top.lef --report $(HANDOFF_WORK)/lef_bad/comparison.rpt \
	  > $(HANDOFF_WORK)/lef_bad/verdict.txt; then echo "TEST FAIL the abstract comparison passed a moved pin and a grown obstruction"; exit 1; fi
	@grep -q '^FAIL abstract comparison: 1 pins differ, 1 obstruction layers differ' $(HANDOFF_WORK)/lef_bad/verdict.txt \
	  || { cat $(HANDOFF_WORK)/lef_bad/verdict.txt; echo "TEST FAIL the abstract comparison failed for another reason"; exit 1; }
	@echo "TEST PASS the abstract comparison fails a moved pin and a grown obstruction: $$(cat $(HANDOFF_WORK)/lef_bad/verdict.txt)"

# RELEASE 1.0 ABSTRACTS
# Outline, pins and obstructions of both levels stay release 1.0's, so that a chip can take a later
# release without moving anything. Each abstract is reduced to a list of items and compared with
# release 1.0's committed list, and an item that differs fails unless the exceptions give it with its
# reason. Antenna figures follow the routing inside and are listed as information only. The
# abstracts are only read here: a missing one fails rather than starting the hand-off.
ABSTRACT_LISTS := doc/abstracts
ABSTRACT_RELEASE := 1.0
ABSTRACT_EXCEPTIONS := $(ABSTRACT_LISTS)/exceptions.txt
ABSTRACT_OUT ?= $(HANDOFF_WORK)/abstracts
HELP_TARGETS += compare-abstracts test-compare-abstracts abstract-lists

.PHONY: compare-abstracts test-compare-abstracts abstract-lists
compare-abstracts: scripts/abstract_pins.py $(ABSTRACT_EXCEPTIONS)
	@mkdir -p $(ABSTRACT_OUT)
	@failed=0; \
	for level in $(HANDOFF_LEVELS); do \
	  if [ ! -f $(HANDOFF)/$$level/$$level.lef ]; then echo "FAIL abstract comparison $$level: $(HANDOFF)/$$level/$$level.lef is missing"; failed=1; continue; fi; \
	  python3 scripts/abstract_pins.py compare --lef $(HANDOFF)/$$level/$$level.lef --level $$level \
	    --list $(ABSTRACT_LISTS)/$${level}_$(ABSTRACT_RELEASE).pins --exceptions $(ABSTRACT_EXCEPTIONS) \
	    --report $(ABSTRACT_OUT)/$$level.rpt || failed=1; \
	done; \
	exit $$failed

# The committed lists are written from a release's hand-off once, with the release, commit and runs
# that made it given as ABSTRACT_SOURCE.
abstract-lists: scripts/abstract_pins.py
	@test -n "$(ABSTRACT_SOURCE)" || { echo "FAIL abstract lists: name the release, commit and runs of $(HANDOFF) as ABSTRACT_SOURCE"; exit 1; }
	for level in $(HANDOFF_LEVELS); do \
	  python3 scripts/abstract_pins.py list --lef $(HANDOFF)/$$level/$$level.lef --source '$(ABSTRACT_SOURCE)' \
	    --output $(ABSTRACT_LISTS)/$${level}_$(ABSTRACT_RELEASE).pins || exit 1; \
	done

# Against a list of the top's own abstract, a copy with one pin moved by a track and one obstruction
# grown must fail on both. With both in a case's exceptions beside one that matches nothing, only that
# one must fail. A copy with one antenna figure changed must pass and list it.
ABSTRACT_BAD := $(ABSTRACT_OUT)/bad
abstract_bad_compare = python3 scripts/abstract_pins.py compare --lef $(ABSTRACT_BAD)/$(1).lef --level dds_top --list $(ABSTRACT_BAD)/base.pins \
  --exceptions $(2) --report $(ABSTRACT_BAD)/$(1).rpt > $(ABSTRACT_BAD)/$(1).txt

test-compare-abstracts: scripts/abstract_pins.py
	@rm -rf $(ABSTRACT_BAD) && mkdir -p $(ABSTRACT_BAD)
	@test -f $(HANDOFF)/dds_top/dds_top.lef || { echo "TEST FAIL $(HANDOFF)/dds_top/dds_top.lef is missing"; exit 1; }
	@python3 scripts/abstract_pins.py list --lef $(HANDOFF)/dds_top/dds_top.lef --source test --output $(ABSTRACT_BAD)/base.pins > /dev/null
	@python3 tests/cases/handoff/lef_fault.py $(HANDOFF)/dds_top/dds_top.lef $(ABSTRACT_BAD)/moved.lef
	@if $(call abstract_bad_compare,moved,$(ABSTRACT_EXCEPTIONS)); then echo "TEST FAIL the abstract comparison passed a moved pin and a grown obstruction"; exit 1; fi
	@grep -q '^FAIL abstract comparison dds_top: 2 differences not excused (obs Metal5, pin ahb_hsel); 0 differences excused' $(ABSTRACT_BAD)/moved.txt \
	  || { cat $(ABSTRACT_BAD)/moved.txt; echo "TEST FAIL the abstract comparison failed for another reason"; exit 1; }
	@cp $(ABSTRACT_BAD)/moved.lef $(ABSTRACT_BAD)/excused.lef
	@if $(call abstract_bad_compare,excused,tests/cases/handoff/abstract_exceptions.txt); then echo "TEST FAIL the abstract comparison passed an exception that matches nothing"; exit 1; fi
	@grep -q '^FAIL abstract comparison dds_top: 1 exceptions match nothing; 2 differences excused' $(ABSTRACT_BAD)/excused.txt \
	  || { cat $(ABSTRACT_BAD)/excused.txt; echo "TEST FAIL the abstract comparison did not excuse the two listed differences alone"; exit 1; }
	@awk '!done && /ANTENNAGATEAREA/ { $$2 = $$2 * 2; done = 1 } { print }' $(HANDOFF)/dds_top/dds_top.lef > $(ABSTRACT_BAD)/antenna.lef
	@$(call abstract_bad_compare,antenna,$(ABSTRACT_EXCEPTIONS)) || { cat $(ABSTRACT_BAD)/antenna.txt; echo "TEST FAIL the abstract comparison failed on an antenna figure"; exit 1; }
	@grep -q 'antenna data differs on 1 pins$$' $(ABSTRACT_BAD)/antenna.txt || { cat $(ABSTRACT_BAD)/antenna.txt; echo "TEST FAIL the abstract comparison did not list the antenna figure"; exit 1; }
	@echo "TEST PASS the abstract comparison fails a moved pin and a grown obstruction, excuses them only as listed, and lists a changed antenna figure: $$(cat $(ABSTRACT_BAD)/moved.txt)"

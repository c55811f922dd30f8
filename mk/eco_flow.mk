# RELEASE 2.1: METAL-ONLY CHANGE OF THE ROUTED TOP
# Release 2.0's routed top takes eco/metal.txt by a script. Its database is only read, so that make top-gds
# still rebuilds release 2.0 as it was. The top's own settings are read after this file, so prerequisites
# that name them wait for the second expansion.
.SECONDEXPANSION:
ECO_BUILD ?= $(BUILD)/eco
ECO_SRC ?= $(ECO_BUILD)/src
ECO_TOP := dds_top
ECO_RELEASE := $(BUILD)/$(ECO_TOP)
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_START := $(ECO_RELEASE)/final/$(ECO_TOP).odb
ECO_START_DEF := $(ECO_RELEASE)/final/$(ECO_TOP).def
ECO_METAL := eco/metal.txt
eco_db = $(ECO_BUILD)/$(1)/$(ECO_TOP).odb
HELP_TARGETS += eco-synth eco-patch-check eco-edit eco-route eco-final eco-gds eco-wires

# SYNTHESIS
# The patched sources through the same script, constraints and partition view as the top. The layout does
# not read this netlist; the equivalence checks compare the patched layout with it.
$(ECO_BUILD)/synth/$(ECO_TOP).v: $(ECO_SRC)/.applied $$(TOP_SDC_FILES) $(SYNTH_SCRIPT) $$(CHANNEL_LIB_SLOW)
	rm -rf $(ECO_BUILD)/synth
	mkdir -p $(ECO_BUILD)/synth
	$(top_pinned) $(call synth_run,$(TOP),$(ECO_TOP_RTL),$(TOP_SDC),$(ECO_BUILD)/synth,$(TOP_THREADS),dds_channel,$(CHANNEL_LIB_SLOW),)

.PHONY: eco-synth eco-patch-check
eco-synth: $(ECO_BUILD)/synth/$(ECO_TOP).v
eco-patch-check:
	python3 scripts/eco_metal.py check $(ECO_METAL)

# LAYOUT STAGES
# edit moves the patch's pins on release 2.0's database. The departing loads are then cut off their nets below
# Metal5, the router adds wire to the patch's nets in a copy in which every other wire is fixed, and that wire
# is taken into the edited design. load makes the database that the top's final stage reads.
ECO_ENV = FLOW_TOP=$(TOP) FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(TOP_SDC) FLOW_THREADS=$(TOP_THREADS) \
  FLOW_BLOCK_LEFS='$(CHANNEL_LEF)' FLOW_BLOCK_LIBS_SLOW='$(CHANNEL_LIB_SLOW)' FLOW_BLOCK_LIBS_FAST='$(CHANNEL_LIB_FAST)' \
  ECO_START=$(ECO_START) ECO_PATCH=$(ECO_METAL) ECO_SCRATCH=$(ECO_BUILD)/route/scratch.def \
  ECO_PATCHED=$(ECO_BUILD)/route/patched.def ECO_KEEP=$(ECO_BUILD)/edit/keep.txt

$(ECO_BUILD)/edit/$(ECO_TOP).def: $(ECO_START) $(ECO_METAL) flow/eco/metal_edit.tcl scripts/eco_metal.py
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	python3 scripts/eco_metal.py check $(ECO_METAL) > $(dir $@)patch_check.log || (cat $(dir $@)patch_check.log; exit 1)
	$(top_pinned) $(ECO_ENV) $(call pnr_run,flow/eco/metal_edit.tcl,$(dir $@)edit.log) || (tail -n 30 $(dir $@)edit.log; exit 1)
	python3 scripts/eco_metal.py cut $(ECO_METAL) $@ $(dir $@)cut.def $(CELL_LEF) > $(dir $@)cut.log || (tail -n 5 $(dir $@)cut.log; exit 1)

$(ECO_BUILD)/route/patched.def: $(ECO_BUILD)/edit/$(ECO_TOP).def flow/eco/metal_route.tcl $$(CHANNEL_LEF)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	python3 scripts/eco_metal.py hold $(ECO_METAL) $(ECO_BUILD)/edit/cut.def $(dir $@)scratch.def > $(dir $@)hold.log
	$(top_pinned) $(ECO_ENV) $(call pnr_run,flow/eco/metal_route.tcl,$(dir $@)route.log) || (tail -n 30 $(dir $@)route.log; exit 1)
	python3 scripts/eco_metal.py markers $(ECO_METAL) $(dir $@)route_drc.rpt
	python3 scripts/eco_metal.py splice $(ECO_METAL) $(ECO_BUILD)/edit/cut.def $(dir $@)$(ECO_TOP).def $@ > $(dir $@)splice.log \
	  || (tail -n 5 $(dir $@)splice.log; exit 1)

$(call eco_db,eco): $(ECO_BUILD)/route/patched.def flow/eco/metal_load.tcl
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	$(top_pinned) $(ECO_ENV) $(call pnr_run,flow/eco/metal_load.tcl,$(dir $@)load.log) || (tail -n 30 $(dir $@)load.log; exit 1)

$(call eco_db,final): $(call eco_db,eco) flow/top/final.tcl flow/common/extract.tcl flow/common/clock_report.tcl
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	$(top_pinned) $(ECO_ENV) $(call pnr_run,flow/top/final.tcl,$(dir $@)final.log) || (tail -n 30 $(dir $@)final.log; exit 1)
	python3 scripts/eco_metal.py markers $(ECO_METAL) $(dir $@)route_drc.rpt

$(ECO_BUILD)/final/$(ECO_TOP).def: $(call eco_db,final)

.PHONY: eco-edit eco-route eco-final
eco-edit: $(ECO_BUILD)/edit/$(ECO_TOP).def
eco-route: $(ECO_BUILD)/route/patched.def
eco-final: $(call eco_db,final)

# WIRE COMPARISON
# Only the patch's nets may differ from release 2.0, each losing wire only where a load leaves and below Metal5,
# and gaining wire only on Metal1 to Metal4.
.PHONY: eco-wires
eco-wires: $(ECO_BUILD)/final/$(ECO_TOP).def
	mkdir -p $(ECO_BUILD)/wires
	python3 scripts/eco_metal.py compare $(ECO_METAL) $(ECO_START_DEF) $< $(ECO_BUILD)/wires/wires.rpt

# GDS
# The same stream rule as release 2.0, on the patched DEF.
ECO_GDS := $(ECO_BUILD)/final/$(ECO_TOP).gds
.PHONY: eco-gds
eco-gds: $(ECO_GDS)
$(ECO_GDS): $(ECO_BUILD)/final/$(ECO_TOP).def $$(CHANNEL_FINAL)/dds_channel.gds $$(CHANNEL_LEF) flow/common/stream.py
	$(top_pinned) klayout -zz -r flow/common/stream.py -rd def_file=$< -rd gds_out=$@ -rd top=$(TOP) -rd map_file=$(LAYER_MAP) \
	  -rd lefs='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(abspath $(CHANNEL_LEF))' \
	  -rd gds_files='$(CELL_GDS) $(SRAM_GDS) $(abspath $(CHANNEL_FINAL)/dds_channel.gds)' \
	  > $(ECO_BUILD)/final/stream.log 2>&1 || (tail -n 20 $(ECO_BUILD)/final/stream.log; rm -f $@; exit 1)

# NEW PATHS
.PHONY: eco-paths
HELP_TARGETS += eco-paths
eco-paths: $(ECO_BUILD)/paths/paths.rpt
$(ECO_BUILD)/paths/paths.rpt: $(call eco_db,final) flow/eco/paths.tcl $(ECO_METAL)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	$(top_pinned) $(ECO_ENV) $(call pnr_run,flow/eco/paths.tcl,$(dir $@)paths.log) || (tail -n 30 $(dir $@)paths.log; exit 1)
	cat $@

# WIRE CHECKS ON BAD INPUTS
# Copies of release 2.1's DEF with wire on a net outside the patch, Metal5 gained and lost, and a cell moved must
# fail the comparison, and a routed copy whose router took a wire of another net must fail the splice.
ECO_WIRE_CASES := unlisted_net:'changed but is not in the patch' metal5_gained:'outside Metal1 to Metal4' \
  metal5_lost:'at or above Metal5' cell_moved:'COMPONENTS differs'
HELP_TARGETS += test-eco-wires
.PHONY: test-eco-wires
test-eco-wires: $(ECO_BUILD)/final/$(ECO_TOP).def $(ECO_BUILD)/route/patched.def
	@rm -rf $(ECO_BUILD)/wires_bad && mkdir -p $(ECO_BUILD)/wires_bad
	@python3 tests/cases/eco/wire_faults.py $< $(ECO_BUILD)/route/$(ECO_TOP).def $(ECO_BUILD)/wires_bad
	@status=0; \
	for entry in $(ECO_WIRE_CASES); do \
	  name=$${entry%%:*}; expected=$${entry#*:}; \
	  if python3 scripts/eco_metal.py compare $(ECO_METAL) $(ECO_START_DEF) $(ECO_BUILD)/wires_bad/$$name.def \
	    $(ECO_BUILD)/wires_bad/$$name.rpt > $(ECO_BUILD)/wires_bad/$$name.log; then \
	    echo "TEST FAIL wire comparison passed case $$name"; status=1; \
	  elif grep -q -- "$$expected" $(ECO_BUILD)/wires_bad/$$name.log; then \
	    echo "TEST PASS wire comparison fails case $$name: $$(grep -m1 '^FAIL ' $(ECO_BUILD)/wires_bad/$$name.log)"; \
	  else echo "TEST FAIL wire comparison failed case $$name for another reason"; status=1; fi; \
	done; \
	if python3 scripts/eco_metal.py splice $(ECO_METAL) $(ECO_BUILD)/edit/cut.def $(ECO_BUILD)/wires_bad/router_took.def \
	  $(ECO_BUILD)/wires_bad/spliced.def > $(ECO_BUILD)/wires_bad/splice.log; then \
	  echo "TEST FAIL splice passed a route that took another net's wire"; status=1; \
	elif grep -q 'the router took 1 wires of _00002_' $(ECO_BUILD)/wires_bad/splice.log; then \
	  echo "TEST PASS splice fails a route that took another net's wire: $$(tail -n 1 $(ECO_BUILD)/wires_bad/splice.log)"; \
	else echo "TEST FAIL splice failed for another reason"; status=1; fi; \
	exit $$status

# PICTURES
# The routed top as release 2.0's picture draws it, and a window over the change with the shapes that it added
# in red and took away in blue.
ECO_CHANGE_WINDOW ?= 870 985 1035 1055
HELP_TARGETS += eco-pictures
.PHONY: eco-pictures
eco-pictures: $(ECO_BUILD)/routed.png $(ECO_BUILD)/change.png
$(ECO_BUILD)/routed.png: $(ECO_BUILD)/final/$(ECO_TOP).def flow/top/picture.tcl
	$(top_pinned) PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_LEFS='$(PLATFORM_TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CHANNEL_LEF)' \
	  $(VIEWER) flow/top/picture.tcl > $(ECO_BUILD)/final/picture.log 2>&1
$(ECO_BUILD)/change.png: $(ECO_GDS) $$(TOP_GDS) scripts/metal_change_picture.py
	$(PYTHON_EXE) scripts/metal_change_picture.py --old $(TOP_GDS) --new $(ECO_GDS) --top $(ECO_TOP) \
	  --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --window $(ECO_CHANGE_WINDOW) --scale 6 --output $@

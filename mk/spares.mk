# SPARE CELLS AND REVISION BITS
# The check and the lists read each level's routed database and never start a layout stage, so a
# missing database fails them.
SPARES_OUT ?= $(BUILD)
SPARES_CPUS ?= 0-2
SPARES_DB_dds_channel ?= $(BUILD)/dds_channel/final/dds_channel.odb
SPARES_DB_dds_top ?= $(BUILD)/dds_top/final/dds_top.odb
SPARES_CLOCKS_dds_channel := smp_clk
SPARES_CLOCKS_dds_top := smp_clk fab_clk
SPARES_REVISION_BITS_dds_channel := 0
SPARES_REVISION_BITS_dds_top := 8
SPARES_REVISION_VALUE_dds_channel := 0x00
SPARES_REVISION_VALUE_dds_top ?= 0x00
SPARES_REACH ?= 140
SPARES_AREA_MIN ?= 1.0
SPARES_AREA_MAX ?= 2.0
spares_dir = $(SPARES_OUT)/$(1)/spares_check
HELP_TARGETS += check-spares check-spares-channel check-spares-top test-check-spares spare-lists-channel spare-lists-top

.PHONY: check-spares check-spares-channel check-spares-top test-check-spares test-check-spares-channel \
  test-check-spares-top test-check-spares-metal spare-lists-channel spare-lists-top

# spares_check LEVEL,LAYOUT,FOLDER,EXTRA
# EXTRA is a list of variable settings, which come last and so override the ones before. The
# used list is empty unless EXTRA names one, so that none comes in from the caller's shell.
define spares_check
mkdir -p $(3) && taskset -c $(SPARES_CPUS) env SPARES_LEVEL=$(1) SPARES_LAYOUT=$(2) SPARES_REPORT=$(3)/check_spares.rpt \
  SPARES_REACH=$(SPARES_REACH) SPARES_AREA_MIN=$(SPARES_AREA_MIN) SPARES_AREA_MAX=$(SPARES_AREA_MAX) \
  SPARES_CLOCKS='$(SPARES_CLOCKS_$(1))' SPARES_REVISION_BITS=$(SPARES_REVISION_BITS_$(1)) \
  SPARES_REVISION_VALUE=$(SPARES_REVISION_VALUE_$(1)) SPARES_USED= $(4) \
  $(call pnr_run,scripts/check_spares.tcl,$(3)/check_spares.log); status=$$?; \
  grep -E '^(clusters|spare_area_pct|worst_distance_um|tie_loads_max|revision_pairs|revision_value|used_list|used|remaining|clusters_complete|reach|reach_cluster|FAIL|CHECK) ' $(3)/check_spares.log \
  || echo "CHECK FAIL spares $(1): the session stopped without a verdict, see $(3)/check_spares.log"; \
  test $$status -eq 0 && grep -q '^CHECK PASS' $(3)/check_spares.log
endef

check-spares-channel:
	@$(call spares_check,dds_channel,$(SPARES_DB_dds_channel),$(call spares_dir,dds_channel),)

check-spares-top:
	@$(call spares_check,dds_top,$(SPARES_DB_dds_top),$(call spares_dir,dds_top),)

check-spares:
	@failed=0; \
	$(MAKE) --no-print-directory check-spares-channel || failed=1; \
	$(MAKE) --no-print-directory check-spares-top || failed=1; \
	exit $$failed

# HAND-OFF LISTS
# spare_lists LEVEL,LAYOUT,FOLDER,EXTRA
define spare_lists
mkdir -p $(3) && taskset -c $(SPARES_CPUS) env SPARES_LEVEL=$(1) SPARES_LAYOUT=$(2) SPARES_LIST_DIR=$(3) \
  SPARES_REVISION_BITS=$(SPARES_REVISION_BITS_$(1)) SPARES_REVISION_VALUE=$(SPARES_REVISION_VALUE_$(1)) SPARES_USED= $(4) \
  $(call pnr_run,scripts/spare_list.tcl,$(3)/spare_list.log); status=$$?; \
  grep -E '^LIST ' $(3)/spare_list.log || echo "LIST FAIL spares $(1): the session stopped without a list, see $(3)/spare_list.log"; \
  exit $$status
endef

spare-lists-channel:
	@$(call spare_lists,dds_channel,$(SPARES_DB_dds_channel),$(call spares_dir,dds_channel))

spare-lists-top:
	@$(call spare_lists,dds_top,$(SPARES_DB_dds_top),$(call spares_dir,dds_top))

# BAD DATABASES
# Each case is a small edit that plants one fault in a copy of a level's routed database. The
# check must pass the copy as read and fail every edited one with each line of the case's
# .expected file. Cases under common/ run at both levels, those under dds_top/ at the top only.
# Cases under metal/ run at the top on a copy that change.tcl has given the connections of the
# patch list metal/change.txt, checked with that list and minor revision 0x01 as a metal revision
# would be, together with all the others. There a case may have a .settings file of variable
# settings that override these, with or without an edit.
SPARES_TEST_OUT ?= $(BUILD)/spares_test
SPARES_CASES := tests/cases/spares
SPARES_METAL_SETTINGS := SPARES_USED=$(SPARES_CASES)/metal/change.txt SPARES_REVISION_VALUE=0x01

# spares_base LEVEL
# The level's database as read becomes the cases' good copy.
define spares_base
out=$(SPARES_TEST_OUT)/$(1); \
test -f $(SPARES_DB_$(1)) || { echo "TEST FAIL spares $(1): $(SPARES_DB_$(1)) is missing"; exit 1; }; \
rm -rf $$out && mkdir -p $$out && cp $(SPARES_DB_$(1)) $$out/good.odb; \
if ( $(call spares_check,$(1),$$out/absent.odb,$$out/absent,) ) > $$out/absent.txt || ! grep -q 'absent.odb is missing' $$out/absent.txt; then \
  cat $$out/absent.txt; echo "TEST FAIL spares $(1): the check does not fail a missing database"; exit 1; fi; \
if ( $(call spares_check,$(1),$$out/good.odb,$$out/unparsed,SPARES_REACH=140um) ) > $$out/unparsed.txt || ! grep -q "SPARES_REACH '140um' is not a number" $$out/unparsed.txt; then \
  cat $$out/unparsed.txt; echo "TEST FAIL spares $(1): the check does not fail a bound that is not a number"; exit 1; fi; \
echo "spares $(1): a missing database and a bound that is not a number fail"
endef

# spares_metal_base
# The head's routed top with the test patch list's connections becomes the metal cases' good copy.
define spares_metal_base
out=$(SPARES_TEST_OUT)/metal; \
test -f $(SPARES_DB_dds_top) || { echo "TEST FAIL spares metal: $(SPARES_DB_dds_top) is missing"; exit 1; }; \
rm -rf $$out && mkdir -p $$out; \
if ! taskset -c $(SPARES_CPUS) env SPARES_GOOD=$(SPARES_DB_dds_top) SPARES_EDIT=$(SPARES_CASES)/metal/change.tcl SPARES_BAD=$$out/good.odb \
  $(call pnr_run,$(SPARES_CASES)/plant.tcl,$$out/good.plant.log); then \
  tail -n 5 $$out/good.plant.log; echo "TEST FAIL spares metal: the test patch list did not apply"; exit 1; fi
endef

# spares_cases LEVEL,GROUP,SETTINGS,EXPECTED_FILES
define spares_cases
out=$(SPARES_TEST_OUT)/$(2); \
settings="$(3)"; \
if ! ( $(call spares_check,$(1),$$out/good.odb,$$out/good,$$settings) ) > $$out/good.txt; then \
  cat $$out/good.txt; echo "TEST FAIL spares $(2): the check fails the good copy"; exit 1; fi; \
failed=0; \
for expected in $(4); do \
  case=$$(basename $$expected .expected); stem=$${expected%.expected}; layout=$$out/good.odb; settings="$(3)"; \
  if [ -f $$stem.settings ]; then settings="$$settings $$(cat $$stem.settings)"; fi; \
  if [ -f $$stem.tcl ]; then \
    layout=$$out/$$case.odb; \
    if ! taskset -c $(SPARES_CPUS) env SPARES_GOOD=$$out/good.odb SPARES_EDIT=$$stem.tcl SPARES_BAD=$$layout \
      $(call pnr_run,$(SPARES_CASES)/plant.tcl,$$out/$$case.plant.log); then \
      tail -n 5 $$out/$$case.plant.log; echo "TEST FAIL spares $(2) $$case: the edit did not apply"; failed=1; continue; fi; \
  elif [ ! -f $$stem.settings ]; then \
    echo "TEST FAIL spares $(2) $$case: the case has neither an edit nor settings"; failed=1; continue; fi; \
  if ( $(call spares_check,$(1),$$layout,$$out/$$case,$$settings) ) > $$out/$$case.txt; then \
    echo "TEST FAIL spares $(2) $$case: the check passes the case"; failed=1; continue; fi; \
  missed=0; \
  while read -r line; do \
    grep -qF -- "$$line" $$out/$$case.txt || { echo "TEST FAIL spares $(2) $$case: no line with '$$line'"; missed=1; }; \
  done < $$expected; \
  if [ $$missed -eq 0 ]; then echo "spares $(2) $$case: $$(grep -m 1 -F -f $$expected $$out/$$case.txt | cut -c1-200)"; \
  else cat $$out/$$case.txt; failed=1; fi; \
done; \
test $$failed -eq 0 && echo "TEST PASS spares $(2): the good copy passes, and each of $(words $(4)) cases fails as expected"
endef

SPARES_COMMON_CASES = $(sort $(wildcard $(SPARES_CASES)/common/*.expected))
SPARES_TOP_CASES = $(SPARES_COMMON_CASES) $(sort $(wildcard $(SPARES_CASES)/dds_top/*.expected))

test-check-spares-channel:
	@$(call spares_base,dds_channel) && $(call spares_cases,dds_channel,dds_channel,,$(SPARES_COMMON_CASES))

test-check-spares-top:
	@$(call spares_base,dds_top) && $(call spares_cases,dds_top,dds_top,,$(SPARES_TOP_CASES))

test-check-spares-metal:
	@$(call spares_metal_base) && \
	$(call spares_cases,dds_top,metal,$(SPARES_METAL_SETTINGS),$(SPARES_TOP_CASES) $(sort $(wildcard $(SPARES_CASES)/metal/*.expected)))

test-check-spares:
	@failed=0; \
	$(MAKE) --no-print-directory test-check-spares-channel || failed=1; \
	$(MAKE) --no-print-directory test-check-spares-top || failed=1; \
	$(MAKE) --no-print-directory test-check-spares-metal || failed=1; \
	exit $$failed

# PICTURES
# Each level's routed layout with its clusters in red, the outline of each cluster's reach, and
# the revision pairs in cyan.
HELP_TARGETS += spare-pictures
.PHONY: spare-pictures
spare-pictures: $(BUILD)/dds_channel/spares.png $(BUILD)/dds_top/spares.png
$(BUILD)/dds_channel/spares.png: $(BUILD)/dds_channel/final/dds_channel.def scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py --def $< --lef $(CELL_LEF) $(SRAM_LEFS) --reach $(SPARES_REACH) --output $@ --scale 1.0
$(BUILD)/dds_top/spares.png: $(BUILD)/dds_top/final/dds_top.def scripts/spare_picture.py $(CHANNEL_LEF)
	$(PYTHON_EXE) scripts/spare_picture.py --def $< --lef $(CELL_LEF) $(SRAM_LEFS) $(CHANNEL_LEF) --reach $(SPARES_REACH) --output $@ --scale 0.5

# SPARE CELLS AND REVISION BITS
# The check reads each level's routed database and never starts a layout stage, so a
# missing database fails it.
SPARES_OUT ?= $(BUILD)
SPARES_CPUS ?= 0-2
SPARES_DB_dds_channel ?= $(BUILD)/dds_channel/final/dds_channel.odb
SPARES_DB_dds_top ?= $(BUILD)/dds_top/final/dds_top.odb
SPARES_CLOCKS_dds_channel := smp_clk
SPARES_CLOCKS_dds_top := smp_clk fab_clk
SPARES_REVISION_BITS_dds_channel := 0
SPARES_REVISION_BITS_dds_top := 8
SPARES_REACH ?= 140
SPARES_AREA_MIN ?= 1.0
SPARES_AREA_MAX ?= 2.0
spares_dir = $(SPARES_OUT)/$(1)/spares_check
HELP_TARGETS += check-spares check-spares-channel check-spares-top

.PHONY: check-spares check-spares-channel check-spares-top

# spares_check LEVEL,LAYOUT,FOLDER,EXTRA
# EXTRA is a list of variable settings, which come last and so override the ones before.
define spares_check
mkdir -p $(3) && taskset -c $(SPARES_CPUS) env SPARES_LEVEL=$(1) SPARES_LAYOUT=$(2) SPARES_REPORT=$(3)/check_spares.rpt \
  SPARES_REACH=$(SPARES_REACH) SPARES_AREA_MIN=$(SPARES_AREA_MIN) SPARES_AREA_MAX=$(SPARES_AREA_MAX) \
  SPARES_CLOCKS='$(SPARES_CLOCKS_$(1))' SPARES_REVISION_BITS=$(SPARES_REVISION_BITS_$(1)) $(4) \
  $(call pnr_run,scripts/check_spares.tcl,$(3)/check_spares.log); status=$$?; \
  grep -E '^(clusters|spare_area_pct|worst_distance_um|tie_loads_max|revision_pairs|FAIL|CHECK) ' $(3)/check_spares.log \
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

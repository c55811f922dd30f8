# MASKS CUT AGAIN
# Release 2.1's top against release 2.0's, layer by layer on the flattened GDS. Only Metal1 to Metal4
# and Via1 to Via3 may change. Both files are only read: a missing one fails the comparison rather
# than starting a layout or stream stage.
MASKS_TOP := dds_top
MASKS_OLD ?= $(BUILD)/dds_top/final/dds_top.gds
MASKS_NEW ?= $(BUILD)/eco/final/dds_top.gds
MASKS_REPORT ?= $(BUILD)/eco/masks/masks.rpt
MASKS_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
MASKS_ALLOWED := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
MASKS_CPUS ?= 4-7
MASKS_JOBS ?= 4
HELP_TARGETS += mask-compare

# mask_compare OLD,NEW,REPORT
mask_compare = taskset -c $(MASKS_CPUS) $(PYTHON_EXE) scripts/mask_compare.py --old $(1) --new $(2) --top $(MASKS_TOP) \
  --technology $(MASKS_TECH) --allowed $(MASKS_ALLOWED) --jobs $(MASKS_JOBS) --report $(3)

# The report is remade on every call, since its inputs are GDS files that this rule must not rebuild,
# so that a hand-off never copies an earlier one. A failed comparison keeps its report for reading.
.PHONY: mask-compare $(MASKS_REPORT)
mask-compare: $(MASKS_REPORT)
$(MASKS_REPORT): scripts/mask_compare.py
	@rm -f $@
	@test -f $(MASKS_OLD) || { echo "FAIL mask comparison $(MASKS_TOP): release 2.0's GDS $(MASKS_OLD) is missing (make top-gds writes it)"; exit 1; }
	@test -f $(MASKS_NEW) || { echo "FAIL mask comparison $(MASKS_TOP): release 2.1's GDS $(MASKS_NEW) is missing (give it as MASKS_NEW)"; exit 1; }
	@mkdir -p $(dir $@)
	@$(call mask_compare,$(MASKS_OLD),$(MASKS_NEW),$@); status=$$?; sed -n '/^gds /,/^$$/p' $@; exit $$status

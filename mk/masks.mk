# MASKS CUT AGAIN
# A metal revision's top against the base layer's, layer by layer on the flattened GDS. Only Metal1 to
# Metal4 and Via1 to Via3 may change. Both files are only read: a missing one fails the comparison rather
# than starting a layout or stream stage, and the revision's GDS must be given as MASKS_NEW.
MASKS_TOP := dds_top
MASKS_OLD ?= $(BUILD)/dds_top/final/dds_top.gds
MASKS_NEW ?=
MASKS_REPORT ?= $(BUILD)/masks/masks.rpt
MASKS_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
MASKS_ALLOWED := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
MASKS_CPUS ?= 4-7
MASKS_JOBS ?= 4
MASKS_TEST ?= $(BUILD)/masks_test/cases
HELP_TARGETS += mask-compare test-mask-compare

# mask_compare OLD,NEW,REPORT,TOP
mask_compare = taskset -c $(MASKS_CPUS) $(PYTHON_EXE) scripts/mask_compare.py --old $(1) --new $(2) --top $(or $(4),$(MASKS_TOP)) \
  --technology $(MASKS_TECH) --allowed $(MASKS_ALLOWED) --jobs $(MASKS_JOBS) --report $(3)

# The report is remade on every call, since its inputs are GDS files that this rule must not rebuild,
# so that a hand-off never copies an earlier one. A failed comparison keeps its report for reading.
.PHONY: mask-compare test-mask-compare $(MASKS_REPORT)
mask-compare: $(MASKS_REPORT)
$(MASKS_REPORT): scripts/mask_compare.py
	@rm -f $@
	@test -f $(MASKS_OLD) || { echo "FAIL mask comparison $(MASKS_TOP): the base layer's GDS $(MASKS_OLD) is missing (make top-gds writes it)"; exit 1; }
	@test -n "$(MASKS_NEW)" && test -f $(MASKS_NEW) || { echo "FAIL mask comparison $(MASKS_TOP): the revision's GDS '$(MASKS_NEW)' is missing (give it as MASKS_NEW)"; exit 1; }
	@mkdir -p $(dir $@)
	@$(call mask_compare,$(MASKS_OLD),$(MASKS_NEW),$@); status=$$?; sed -n '/^gds /,/^$$/p' $@; exit $$status

# CASES
# Copies of the head's top GDS, each compared with the original. The fault writer lists the layers
# that must differ, with their XOR polygons and texts, from a flat comparison of the changed places
# alone. A case passes when the verdict, its message and every listed layer come out as given.
# masks_case NAME,VERDICT,MESSAGE,NEW,TOP,EXPECTED
define masks_case
{ $(call mask_compare,$(MASKS_OLD),$(4),$(MASKS_TEST)/$(1).rpt,$(5)) > $(MASKS_TEST)/$(1).txt 2>&1; \
  verdict=$$(tail -n 1 $(MASKS_TEST)/$(1).txt); problem=; \
  case "$$verdict" in "$(2) mask comparison "*) ;; *) problem="expected $(2)";; esac; \
  grep -qE '$(3)' <<< "$$verdict" || problem="$$problem, expected /$(3)/"; \
  if [ -n "$(6)" ]; then \
    rows=$$(awk -v expect=$(6) \
      'BEGIN { while ((getline line < expect) > 0) { split(line, field, " "); want[field[1]] = field[2] " " field[3] } } \
       /^[0-9]+\/[0-9]+ / { got[$$1] = $$5 " " $$6; if ($$NF == "no") forbidden[$$1] = $$2 " " $$1 } \
       END { for (key in want) if (got[key] != want[key]) print key " " want[key] " expected, " ((key in got) ? got[key] : "none") " listed"; \
             for (key in got) if (!(key in want)) print key " " got[key] " listed, none expected"; \
             for (key in forbidden) print "forbidden " forbidden[key] }' $(MASKS_TEST)/$(1).rpt); \
    differences=$$(grep -v '^forbidden ' <<< "$$rows"); \
    [ -z "$$differences" ] || problem="$$problem, layers: $$(paste -sd ';' <<< "$$differences")"; \
    while read -r marker name gds; do \
      [ -z "$$marker" ] || grep -qF "$$name $$gds" <<< "$$verdict" || problem="$$problem, $$name $$gds not in the verdict"; \
    done <<< "$$(grep '^forbidden ' <<< "$$rows")"; \
  fi; \
  if [ -z "$$problem" ]; then echo "TEST PASS mask comparison case $(1): $$verdict"; \
  else echo "TEST FAIL mask comparison case $(1): $${problem#, }; got: $$verdict"; failed=1; fi; }
endef

masks_fault = taskset -c $(MASKS_CPUS) $(PYTHON_EXE) tests/cases/masks/gds_fault.py $(MASKS_OLD) $(MASKS_TEST)/$(1).gds --top $(MASKS_TOP) \
  --expect $(MASKS_TEST)/$(1).expect $(2) > $(MASKS_TEST)/$(1).log 2>&1 || { cat $(MASKS_TEST)/$(1).log; echo "TEST FAIL mask comparison case $(1): no copy written"; exit 1; }

# Verdicts of the copies, held in variables because they contain commas.
masks_same := : 0 of [0-9]+ layers changed, none outside .*; masks cut again: none$$
masks_moved := : [0-9]+ of [0-9]+ layers changed, [0-9]+ outside .*Activ.drawing 1/0.*Metal5.drawing 67/0
masks_metal2 := : 1 of [0-9]+ layers changed, none outside .*; masks cut again: Metal2$$
masks_partition := : 1 of [0-9]+ layers changed, 1 outside .* \(Activ.drawing 1/0\); masks cut again: Activ$$

test-mask-compare: scripts/mask_compare.py tests/cases/masks/gds_fault.py
	@test -f $(MASKS_OLD) || { echo "TEST FAIL mask comparison: the top's GDS $(MASKS_OLD) is missing (make top-gds writes it)"; exit 1; }
	@rm -rf $(MASKS_TEST) && mkdir -p $(MASKS_TEST)
	@$(call masks_fault,same,)
	@$(call masks_fault,moved,--move --add 67/0)
	@$(call masks_fault,metal2,--add 10/0)
	@$(call masks_fault,partition,--add-child dds_channel:1/0)
	@$(call masks_fault,unnamed,--add 255/0)
	@head -c 100000 $(MASKS_OLD) > $(MASKS_TEST)/truncated.gds
	@failed=0; \
	$(call masks_case,same,PASS,$(masks_same),$(MASKS_TEST)/same.gds,,$(MASKS_TEST)/same.expect); \
	$(call masks_case,moved,FAIL,$(masks_moved),$(MASKS_TEST)/moved.gds,,$(MASKS_TEST)/moved.expect); \
	$(call masks_case,metal2,PASS,$(masks_metal2),$(MASKS_TEST)/metal2.gds,,$(MASKS_TEST)/metal2.expect); \
	$(call masks_case,partition,FAIL,$(masks_partition),$(MASKS_TEST)/partition.gds,,$(MASKS_TEST)/partition.expect); \
	$(call masks_case,missing,FAIL,$(MASKS_TEST)/missing.gds is missing$$,$(MASKS_TEST)/missing.gds); \
	$(call masks_case,truncated,FAIL,truncated.gds was not read,$(MASKS_TEST)/truncated.gds); \
	$(call masks_case,unnamed,FAIL,layers 255/0 are not named in,$(MASKS_TEST)/unnamed.gds); \
	$(call masks_case,no_top,FAIL,has no cell dds_missing$$,$(MASKS_TEST)/same.gds,dds_missing); \
	exit $$failed

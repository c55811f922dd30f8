# PARTITION POWER AT THE TOP
# Each top configuration counts the partition at its grade's recorded power, rounded up to 0.1 mW.
MACRO_POWER_OUT ?= $(BUILD)/macro_power
MACRO_POWER_RECORD := runs/signoff.csv
MACRO_POWER_PAIRS := signoff/dds_top_150.toml=dds_channel_150 signoff/dds_top.toml=dds_channel
macro_power = python3 scripts/check_macro_power.py --macro dds_channel --record $(1) $(2)
HELP_TARGETS += check-macro-power test-check-macro-power

.PHONY: check-macro-power test-check-macro-power
check-macro-power:
	@$(call macro_power,$(MACRO_POWER_RECORD),$(MACRO_POWER_PAIRS))

# The good copies must pass, and every bad copy, row and file must fail with its own line.
MACRO_POWER_CASES := tests/cases/macro_power
MACRO_POWER_GOOD := $(MACRO_POWER_CASES)/good_150.toml=dds_channel_150 $(MACRO_POWER_CASES)/good.toml=dds_channel \
  $(MACRO_POWER_CASES)/included_150.toml=dds_channel_150
MACRO_POWER_BAD := $(MACRO_POWER_CASES)/below_150.toml=dds_channel_150 $(MACRO_POWER_CASES)/above.toml=dds_channel \
  $(MACRO_POWER_CASES)/no_macro.toml=dds_channel $(MACRO_POWER_CASES)/twice_150.toml=dds_channel_150 \
  $(MACRO_POWER_CASES)/absent.toml=dds_channel $(MACRO_POWER_CASES)/good.toml=dds_channel_135

test-check-macro-power:
	@mkdir -p $(MACRO_POWER_OUT)
	@$(call macro_power,$(MACRO_POWER_CASES)/record.csv,$(MACRO_POWER_GOOD)) > $(MACRO_POWER_OUT)/good.txt \
	  || { cat $(MACRO_POWER_OUT)/good.txt; echo "TEST FAIL macro power failed the good copies"; exit 1; }
	@if $(call macro_power,$(MACRO_POWER_CASES)/record.csv,$(MACRO_POWER_BAD)) > $(MACRO_POWER_OUT)/bad.txt; then \
	  cat $(MACRO_POWER_OUT)/bad.txt; echo "TEST FAIL macro power passed the bad copies"; exit 1; fi
	@if $(call macro_power,$(MACRO_POWER_CASES)/absent.csv,$(MACRO_POWER_CASES)/good.toml=dds_channel) >> $(MACRO_POWER_OUT)/bad.txt; then \
	  cat $(MACRO_POWER_OUT)/bad.txt; echo "TEST FAIL macro power passed without the record"; exit 1; fi
	@[ $$(grep -c '^FAIL ' $(MACRO_POWER_OUT)/bad.txt) = 7 ] && ! grep -q '^PASS ' $(MACRO_POWER_OUT)/bad.txt \
	  || { cat $(MACRO_POWER_OUT)/bad.txt; echo "TEST FAIL macro power did not fail each of the 7 bad inputs"; exit 1; }
	@while read -r line; do \
	  grep -qF -- "$$line" $(MACRO_POWER_OUT)/bad.txt || { cat $(MACRO_POWER_OUT)/bad.txt; echo "TEST FAIL macro power missed: $$line"; exit 1; }; \
	done < $(MACRO_POWER_CASES)/bad.expected
	@echo "TEST PASS macro power passes 3 good copies and fails 7 bad inputs: $$(grep -m 1 below_150 $(MACRO_POWER_OUT)/bad.txt)"

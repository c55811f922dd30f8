# RELEASE 2.1: THE PATCHED COPY
# The head keeps release 2.0's RTL, testbench and model. Release 2.1's changes to them are patches under eco/,
# applied with no fuzz to a copy, so that a patch which no longer applies stops the build.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS := $(shell find rtl tb model -type f 2>/dev/null)
HELP_TARGETS += eco-src

.PHONY: eco-src
eco-src: $(ECO_SRC)/.applied $(ECO_BUILD)/design.json

$(ECO_SRC)/.applied: $(ECO_ORIGINALS) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  echo "applying $$file"; \
	  patch -d $(ECO_SRC) -p1 -F0 --no-backup-if-mismatch --reject-file=- < $$file || exit 1; \
	done
	touch $@

# Release 2.1's sign-off reads the copy through a design description of its own.
$(ECO_BUILD)/design.json: design.json scripts/eco_design.py
	mkdir -p $(dir $@)
	python3 scripts/eco_design.py $< $(ECO_SRC) $@

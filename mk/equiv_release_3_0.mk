# BASE LAYER 4 AGAINST RELEASE 3.0
# Base layer 4's RTL is rtl/ at the commit that gave it its ID, before the clock gates of its source, and
# release 3.0's is rtl/ at its release commit. Both come from their commits, so the proof keeps holding
# while the head moves on. A copy of base layer 4 takes release 3.0's ID_MAJOR and revision value, and the
# copy check shows that nothing else changed.
# Each side is synthesized and its netlist proved against the other side's RTL, which proves the two equal
# both ways. Both proofs cover the whole top with the four partitions inside, because the power work of
# base layer 4 changes both levels. Note that a difference that shows at the ports only through a long run
# inside a partition can end without an answer within the budget, which fails the target as a difference does.
RELEASE_3_0_COMMIT := e9d27b447a34b50b377f0dbd6cd6f34b587fa9d0
LAYER_4_COMMIT := 2476c5b68644405f3dab256e43c128564d4d973e
LAYER_4_EQUIV ?= $(BUILD)/equiv_release_3_0
LAYER_4_EQUIV_CPUS ?= 0-2
LAYER_4_EQUIV_THREADS ?= 3
RELEASE_3_0_SRC := $(LAYER_4_EQUIV)/release_3_0
RELEASE_3_0_STAMP := $(RELEASE_3_0_SRC)/commit_$(RELEASE_3_0_COMMIT)
RELEASE_3_0_SYNTH := $(LAYER_4_EQUIV)/synth_release
RELEASE_3_0_NETLIST := $(RELEASE_3_0_SYNTH)/dds_top.v
LAYER_4_SRC := $(LAYER_4_EQUIV)/base_layer_4
LAYER_4_STAMP := $(LAYER_4_SRC)/commit_$(LAYER_4_COMMIT)
LAYER_4_COPY := $(LAYER_4_EQUIV)/copy
LAYER_4_EQUIV_CASES := $(sort $(basename $(notdir $(wildcard tests/cases/equiv_release_3_0/*.patch))))
LAYER_4_BAD_TESTS := $(addprefix test-equiv-release-3-0-,id_unchanged id_unreplaced $(LAYER_4_EQUIV_CASES))
HELP_TARGETS += equiv-release-3-0 test-equiv-release-3-0 $(LAYER_4_BAD_TESTS)

.PHONY: equiv-release-3-0 test-equiv-release-3-0 release-3-0-source base-layer-4-source base-layer-4-copy \
  test-equiv-release-3-0-id_unchanged test-equiv-release-3-0-id_unreplaced

# Every proof here ends within ten minutes or fails.
equiv-release-3-0 test-equiv-release-3-0 test-equiv-release-3-0-%: EQUIV_WALL_S := 600

# whole_top_files FILES puts the top's sources in the order in which synthesis reads them.
whole_top_files = rtl/dds_pkg.sv $(filter rtl/lib/%.sv,$(1)) \
  $(filter-out rtl/channel/dds_channel.sv,$(filter rtl/channel/%.sv,$(1))) rtl/channel/dds_channel.sv \
  $(filter-out rtl/top/dds_top.sv,$(filter rtl/top/%.sv,$(1))) rtl/top/dds_top.sv
RELEASE_3_0_FILES := $(call whole_top_files,$(shell git ls-tree -r --name-only $(RELEASE_3_0_COMMIT) rtl 2> /dev/null))
LAYER_4_FILES := $(call whole_top_files,$(shell git ls-tree -r --name-only $(LAYER_4_COMMIT) rtl 2> /dev/null))
RELEASE_3_0_RTL := $(addprefix $(RELEASE_3_0_SRC)/,$(RELEASE_3_0_FILES))
LAYER_4_RTL := $(addprefix $(LAYER_4_COPY)/,$(LAYER_4_FILES))

# RELEASE 3.0
$(RELEASE_3_0_STAMP):
	@git cat-file -e $(RELEASE_3_0_COMMIT)^{commit} 2> /dev/null \
	  || { echo "FAIL release 3.0: its commit $(RELEASE_3_0_COMMIT) is missing"; exit 1; }
	@rm -rf $(RELEASE_3_0_SRC) && mkdir -p $(RELEASE_3_0_SRC)
	@git archive -o $(RELEASE_3_0_SRC).tar $(RELEASE_3_0_COMMIT) rtl
	@tar -x -f $(RELEASE_3_0_SRC).tar -C $(RELEASE_3_0_SRC)
	@touch $@
	@echo "release 3.0 from $(RELEASE_3_0_COMMIT), $$(find $(RELEASE_3_0_SRC)/rtl -name '*.sv' | wc -l) RTL files"

release-3-0-source: $(RELEASE_3_0_STAMP)

# BASE LAYER 4
$(LAYER_4_STAMP):
	@git cat-file -e $(LAYER_4_COMMIT)^{commit} 2> /dev/null \
	  || { echo "FAIL base layer 4: its commit $(LAYER_4_COMMIT) is missing"; exit 1; }
	@rm -rf $(LAYER_4_SRC) && mkdir -p $(LAYER_4_SRC)
	@git archive -o $(LAYER_4_SRC).tar $(LAYER_4_COMMIT) rtl
	@tar -x -f $(LAYER_4_SRC).tar -C $(LAYER_4_SRC)
	@touch $@
	@echo "base layer 4 from $(LAYER_4_COMMIT), $$(find $(LAYER_4_SRC)/rtl -name '*.sv' | wc -l) RTL files"

base-layer-4-source: $(LAYER_4_STAMP)

# THE COPY
# layer_4_copy SOURCE,COPY writes the copy of SOURCE with release 3.0's ID constants and checks it. A source
# whose ID_MAJOR already equals release 3.0's is refused, since base layer 4 must read its own ID.
define layer_4_copy
python3 scripts/id_constants.py write --source $(1) --other $(RELEASE_3_0_SRC)/rtl --copy $(2) \
  && python3 scripts/id_constants.py check --source $(1) --other $(RELEASE_3_0_SRC)/rtl --copy $(2) > $(2).check; \
status=$$?; \
cat $(2).check 2> /dev/null; \
[ $$status -eq 0 ] || exit 1; \
grep -q ' ID_MAJOR ' $(2).check || { echo "FAIL base layer 4: ID_MAJOR in $(1) equals release 3.0's"; exit 1; }
endef

base-layer-4-copy: $(RELEASE_3_0_STAMP) $(LAYER_4_STAMP)
	@rm -rf $(LAYER_4_COPY) && mkdir -p $(LAYER_4_COPY)
	@$(call layer_4_copy,$(LAYER_4_SRC)/rtl,$(LAYER_4_COPY)/rtl)
	@changed=$$(diff -rq $(RELEASE_3_0_SRC)/rtl $(LAYER_4_COPY)/rtl | wc -l); \
	echo "the copy differs from release 3.0's rtl/ in $$changed files"

# SYNTHESIS
# Both sides are synthesized whole, the partitions included, with the top's constraints. Function does not
# depend on them.

# layer_4_synth SOURCES,FOLDER
define layer_4_synth
rm -rf $(2) && mkdir -p $(2) && \
taskset -c $(LAYER_4_EQUIV_CPUS) env $(call synth_run,$(TOP),$(1),$(TOP_SDC),$(2),$(LAYER_4_EQUIV_THREADS),,,) \
  || { tail -n 20 $(2)/synth.log; rm -f $(2)/$(TOP).v; echo "FAIL synthesis in $(2)"; exit 1; }
endef

$(RELEASE_3_0_NETLIST): $(RELEASE_3_0_STAMP) $(wildcard constraints/dds_top.*.sdc) $(SYNTH_SCRIPT) tools/tools.mk
	@$(call layer_4_synth,$(RELEASE_3_0_RTL),$(RELEASE_3_0_SYNTH))

# PROOFS
# Both sides are RTL, so no input is held and every output, the scan outputs included, is compared. The
# SRAMs are compared at their pins.

# layer_4_proof NAME,RTL,NETLIST,HINTS,FOLDER
define layer_4_proof
mkdir -p $$(dirname $(5)); \
start=$$(date +%s); \
taskset -c $(LAYER_4_EQUIV_CPUS) env $(call equiv_run,$(TOP),$(2),$(3),$(5),smp_clk fab_clk,,,$(4),$(LAYER_4_EQUIV_THREADS),,) \
  > $(5).log 2>&1; \
status=$$?; \
$(call equiv_verdict,$(1),$(5),$$status,$$(( $$(date +%s) - start )),$(3),,) | tee $(5).verdict; \
test $${PIPESTATUS[0]} -eq 0
endef

equiv-release-3-0: base-layer-4-copy $(RELEASE_3_0_NETLIST)
	@start=$$(date +%s); \
	$(call layer_4_synth,$(LAYER_4_RTL),$(LAYER_4_EQUIV)/synth_copy); \
	status=0; \
	( $(call layer_4_proof,release 3.0 netlist against the base layer 4 copy,$(LAYER_4_RTL),$(RELEASE_3_0_NETLIST),$(RELEASE_3_0_SYNTH)/hints,$(LAYER_4_EQUIV)/proof/release_netlist) ) || status=1; \
	( $(call layer_4_proof,base layer 4 copy netlist against release 3.0 RTL,$(RELEASE_3_0_RTL),$(LAYER_4_EQUIV)/synth_copy/$(TOP).v,$(LAYER_4_EQUIV)/synth_copy/hints,$(LAYER_4_EQUIV)/proof/copy_netlist) ) || status=1; \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict equivalence of release 3.0 and base layer 4 apart from ID, $$(( $$(date +%s) - start )) s"; \
	exit $$status

# FAILING CASES
# A case file applies with no fuzz to a copy of the checked copy, and base layer 4's own rtl/ stands for the ID
# left unreplaced. The copy check must refuse each case. Both proofs must then find a difference at one of the
# outputs that the case names. The proof of release 3.0's netlist must find at least one register differing,
# and every register that either proof names must be one that the case names. A case in a module that is
# placed twice may show in either copy or in both. The proof of the changed netlist may name no register,
# because the checker does not always pair the registers of a netlist that differs. A pass, a run without an
# answer or a difference elsewhere fails the test.
LAYER_4_UNREPLACED_POINTS := ahb_hrdata[8] ahb_hrdata[9] ahb_hrdata[10]
LAYER_4_UNREPLACED_REGISTERS := u_ahb.hrdata[8] u_ahb.hrdata[9] u_ahb.hrdata[10]
layer_4_bad_dir = $(LAYER_4_EQUIV)/bad/$(1)

# layer_4_bad_proof CASE,SIDE,RTL,NETLIST_FOLDER,POINTS,REGISTERS
# SIDE names the synthesized side, release or copy.
define layer_4_bad_proof
if ( $(call layer_4_proof,$(2) netlist with case $(1),$(3),$(4)/$(TOP).v,$(4)/hints,$(call layer_4_bad_dir,$(1))/proof/$(2)) ) > /dev/null; then \
  echo "TEST FAIL case $(1): the proof of the $(2) netlist passes it"; exit 1; \
fi; \
verdict=$(call layer_4_bad_dir,$(1))/proof/$(2).verdict; \
point=$$(sed -n 's/^  differs at \([^ ]*\) in frame .*/\1/p' $$verdict | head -1); \
found=$$(sed -n 's/^  register differs: \([^$$:]*\).*/\1/p' $$verdict | sort -u | xargs); \
named=$$(echo $(6) | xargs -n 1 | sort -u | xargs); \
grep -q '^FAIL equivalence .*: differences found (exit 1)' $$verdict && [ -n "$$point" ] \
  || { cat $$verdict; echo "TEST FAIL case $(1): the proof of the $(2) netlist ends without finding a difference"; exit 1; }; \
echo " $(5) " | grep -qF " $$point " \
  || { cat $$verdict; echo "TEST FAIL case $(1): the proof of the $(2) netlist differs at $$point, not at $(5)"; exit 1; }; \
[ -n "$$found" ] || [ $(2) = copy ] \
  || { cat $$verdict; echo "TEST FAIL case $(1): the proof of the $(2) netlist names no register that differs"; exit 1; }; \
for register in $$found; do \
  echo " $$named " | grep -qF " $$register " \
    || { cat $$verdict; echo "TEST FAIL case $(1): the proof of the $(2) netlist finds $$register differing, not one of $$named"; exit 1; }; \
done; \
echo "TEST PASS case $(1): the proof of the $(2) netlist differs at $$point, $${found:+registers }$${found:-no register named}, $$(sed -n 's/.*; \([0-9]* s\)$$/\1/p' $$verdict)"
endef

# layer_4_bad CASE,POINTS,REGISTERS
define layer_4_bad
check=$(call layer_4_bad_dir,$(1)).check; \
if python3 scripts/id_constants.py check --source $(LAYER_4_SRC)/rtl --other $(RELEASE_3_0_SRC)/rtl --copy $(call layer_4_bad_dir,$(1))/rtl > $$check 2>&1; then \
  echo "TEST FAIL case $(1): the copy check passes it"; exit 1; \
fi; \
echo "TEST PASS case $(1): the copy check refuses it ($$(sed 's/^FAIL copy of [^:]*: //' $$check))"; \
$(call layer_4_synth,$(addprefix $(call layer_4_bad_dir,$(1))/,$(LAYER_4_FILES)),$(call layer_4_bad_dir,$(1))/synth); \
$(call layer_4_bad_proof,$(1),release,$(addprefix $(call layer_4_bad_dir,$(1))/,$(LAYER_4_FILES)),$(RELEASE_3_0_SYNTH),$(2),$(3)); \
$(call layer_4_bad_proof,$(1),copy,$(RELEASE_3_0_RTL),$(call layer_4_bad_dir,$(1))/synth,$(2),$(3))
endef

test-equiv-release-3-0: $(LAYER_4_BAD_TESTS)

# Release 3.0's own rtl/ as the head: its ID_MAJOR is release 3.0's, so the copy is refused.
test-equiv-release-3-0-id_unchanged: $(RELEASE_3_0_STAMP)
	@rm -rf $(call layer_4_bad_dir,id_unchanged) && mkdir -p $(call layer_4_bad_dir,id_unchanged)
	@if ( $(call layer_4_copy,$(RELEASE_3_0_SRC)/rtl,$(call layer_4_bad_dir,id_unchanged)/rtl) ) > $(call layer_4_bad_dir,id_unchanged).log 2>&1; then \
	  cat $(call layer_4_bad_dir,id_unchanged).log; echo "TEST FAIL case id_unchanged: the copy of release 3.0 is accepted as base layer 4"; exit 1; \
	fi; \
	grep -q "^FAIL base layer 4: ID_MAJOR in .* equals release 3.0's" $(call layer_4_bad_dir,id_unchanged).log \
	  || { cat $(call layer_4_bad_dir,id_unchanged).log; echo "TEST FAIL case id_unchanged: refused for another reason"; exit 1; }; \
	echo "TEST PASS case id_unchanged: $$(tail -1 $(call layer_4_bad_dir,id_unchanged).log)"

test-equiv-release-3-0-id_unreplaced: base-layer-4-copy $(RELEASE_3_0_NETLIST)
	@rm -rf $(call layer_4_bad_dir,id_unreplaced) && mkdir -p $(call layer_4_bad_dir,id_unreplaced)
	@cp -r $(LAYER_4_SRC)/rtl $(call layer_4_bad_dir,id_unreplaced)/
	@$(call layer_4_bad,id_unreplaced,$(LAYER_4_UNREPLACED_POINTS),$(LAYER_4_UNREPLACED_REGISTERS))

test-equiv-release-3-0-%: tests/cases/equiv_release_3_0/%.patch base-layer-4-copy $(RELEASE_3_0_NETLIST)
	@rm -rf $(call layer_4_bad_dir,$*) && mkdir -p $(call layer_4_bad_dir,$*)
	@cp -r $(LAYER_4_COPY)/rtl $(call layer_4_bad_dir,$*)/
	@patch -d $(call layer_4_bad_dir,$*) -p1 -F0 --forward --no-backup-if-mismatch --reject-file=- < $< \
	  > $(call layer_4_bad_dir,$*).patch.log 2>&1 \
	  || { cat $(call layer_4_bad_dir,$*).patch.log; echo "TEST FAIL case $*: $< does not apply"; exit 1; }
	@case_points="$$(sed -n '/^---/q; s/^# differs at: *//p' $<)"; \
	case_registers="$$(sed -n '/^---/q; s/^# registers: *//p' $<)"; \
	test -n "$$case_points" -a -n "$$case_registers" || { echo "TEST FAIL case $*: $< names no output or no register"; exit 1; }; \
	$(call layer_4_bad,$*,$$case_points,$$case_registers)

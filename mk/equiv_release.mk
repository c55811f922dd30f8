# RELEASE 2.1 AGAINST BASE LAYER 3
# Both sides are rebuilt from their commits, so the proof keeps holding while the head's RTL moves on to
# the 150 MHz grade. Release 2.1's RTL is release 2.0's rtl/ from its release commit with release 2.1's
# patch applied, and base layer 3's is rtl/ from the commit that signed it off at 135 MHz. A copy of
# release 2.1 takes base layer 3's ID_MAJOR and revision value, and the copy check shows that nothing else
# changed. Each side is then synthesized and its netlist proved against the other side's RTL, which proves
# the two equal both ways.
RELEASE_2_1_COMMIT := 17305eeca1409a334bba009201fdce65ac179a50
BASE_LAYER_3_COMMIT := 11545f342712980336da959001199c5e750b9246
RELEASE_EQUIV ?= $(BUILD)/equiv_release
RELEASE_EQUIV_CPUS ?= 1-2
RELEASE_EQUIV_THREADS ?= 2
RELEASE_2_1_SRC := $(RELEASE_EQUIV)/release_2_1
RELEASE_2_1_COPY := $(RELEASE_EQUIV)/copy
BASE_LAYER_3_SRC := $(RELEASE_EQUIV)/base_layer_3
BASE_LAYER_3_STAMP := $(BASE_LAYER_3_SRC)/commit_$(BASE_LAYER_3_COMMIT)
RELEASE_BASE_SYNTH := $(RELEASE_EQUIV)/synth_base
HELP_TARGETS += equiv-release-2-1 test-equiv-release-2-1 test-equiv-release-2-1-id_unreplaced \
  test-equiv-release-2-1-event_clear_wins

.PHONY: equiv-release-2-1 test-equiv-release-2-1 release-2-1-copy

# Every proof here ends within ten minutes or fails.
equiv-release-2-1 test-equiv-release-2-1 test-equiv-release-2-1-%: EQUIV_WALL_S := 600

# The top's files at base layer 3's commit, in the order in which the top's synthesis reads the head's.
# Release 2.1's copy has the same files, which the copy check holds it to.
BASE_LAYER_3_FILES := $(shell git ls-tree -r --name-only $(BASE_LAYER_3_COMMIT) rtl 2> /dev/null)
RELEASE_TOP_RTL := rtl/dds_pkg.sv $(filter rtl/lib/%,$(BASE_LAYER_3_FILES)) rtl/channel/dds_channel.sv \
  $(filter-out rtl/top/dds_top.sv,$(filter rtl/top/%,$(BASE_LAYER_3_FILES))) rtl/top/dds_top.sv
BASE_LAYER_3_RTL := $(addprefix $(BASE_LAYER_3_SRC)/,$(RELEASE_TOP_RTL))
RELEASE_2_1_RTL := $(addprefix $(RELEASE_2_1_COPY)/,$(RELEASE_TOP_RTL))

# BASE LAYER 3
$(BASE_LAYER_3_STAMP):
	@git cat-file -e $(BASE_LAYER_3_COMMIT)^{commit} 2> /dev/null \
	  || { echo "FAIL base layer 3: its commit $(BASE_LAYER_3_COMMIT) is missing"; exit 1; }
	@rm -rf $(BASE_LAYER_3_SRC) && mkdir -p $(BASE_LAYER_3_SRC)
	@git archive -o $(BASE_LAYER_3_SRC).tar $(BASE_LAYER_3_COMMIT) rtl
	@tar -x -f $(BASE_LAYER_3_SRC).tar -C $(BASE_LAYER_3_SRC)
	@touch $@
	@echo "base layer 3 from $(BASE_LAYER_3_COMMIT) ($$(git log -1 --format=%s $(BASE_LAYER_3_COMMIT))), $$(find $(BASE_LAYER_3_SRC)/rtl -name '*.sv' | wc -l) RTL files"

# THE COPY
release-2-1-copy: $(BASE_LAYER_3_STAMP)
	@git cat-file -e $(RELEASE_2_1_COMMIT)^{commit} 2> /dev/null \
	  || { echo "FAIL release 2.1: its commit $(RELEASE_2_1_COMMIT) is missing"; exit 1; }
	@rm -rf $(RELEASE_2_1_SRC) $(RELEASE_2_1_COPY) && mkdir -p $(RELEASE_2_1_SRC)
	@git archive -o $(RELEASE_2_1_SRC).tar $(RELEASE_2_1_COMMIT) rtl eco/rtl.patch
	@tar -x -f $(RELEASE_2_1_SRC).tar -C $(RELEASE_2_1_SRC)
	@patch -d $(RELEASE_2_1_SRC) -p1 -F0 --no-backup-if-mismatch --reject-file=- < $(RELEASE_2_1_SRC)/eco/rtl.patch \
	  > $(RELEASE_2_1_SRC)/patch.log 2>&1 || { cat $(RELEASE_2_1_SRC)/patch.log; echo "FAIL release 2.1: its patch does not apply"; exit 1; }
	@echo "release 2.1 from $(RELEASE_2_1_COMMIT) ($$(git log -1 --format=%s $(RELEASE_2_1_COMMIT))), $$(grep -c '^patching file' $(RELEASE_2_1_SRC)/patch.log) file patched"
	@python3 scripts/id_constants.py write --source $(RELEASE_2_1_SRC)/rtl --other $(BASE_LAYER_3_SRC)/rtl --copy $(RELEASE_2_1_COPY)/rtl
	@python3 scripts/id_constants.py check --source $(RELEASE_2_1_SRC)/rtl --other $(BASE_LAYER_3_SRC)/rtl --copy $(RELEASE_2_1_COPY)/rtl

# SYNTHESIS
# The partition is a black box without its timing view, so that no partition layout is needed. Function does
# not depend on that view.

# release_synth SOURCES,FOLDER
define release_synth
rm -rf $(2) && mkdir -p $(2) && \
taskset -c $(RELEASE_EQUIV_CPUS) env $(call synth_run,$(TOP),$(1),$(TOP_SDC),$(2),$(RELEASE_EQUIV_THREADS),dds_channel,,) \
  || { tail -n 20 $(2)/synth.log; rm -f $(2)/$(TOP).v; echo "FAIL synthesis in $(2)"; exit 1; }
endef

$(RELEASE_BASE_SYNTH)/$(TOP).v: $(BASE_LAYER_3_STAMP) $(TOP_SDC_FILES) $(SYNTH_SCRIPT)
	@$(call release_synth,$(BASE_LAYER_3_RTL),$(RELEASE_BASE_SYNTH))

# PROOFS
# Both sides are RTL, so no input is held and every output, the scan outputs included, is compared. The
# partitions and the ring SRAMs are compared at their pins.

# release_proof NAME,RTL,NETLIST,HINTS,FOLDER
define release_proof
mkdir -p $$(dirname $(5)); \
start=$$(date +%s); \
taskset -c $(RELEASE_EQUIV_CPUS) env $(call equiv_run,$(TOP),$(2),$(3),$(5),smp_clk fab_clk,,,$(4),$(RELEASE_EQUIV_THREADS),dds_channel,) \
  > $(5).log 2>&1; \
status=$$?; \
$(call equiv_verdict,$(1),$(5),$$status,$$(( $$(date +%s) - start )),$(3),,) | tee $(5).verdict; \
test $${PIPESTATUS[0]} -eq 0
endef

equiv-release-2-1: release-2-1-copy $(RELEASE_BASE_SYNTH)/$(TOP).v
	@start=$$(date +%s); \
	$(call release_synth,$(RELEASE_2_1_RTL),$(RELEASE_EQUIV)/synth_copy); \
	status=0; \
	( $(call release_proof,base layer 3 netlist against the release 2.1 copy,$(RELEASE_2_1_RTL),$(RELEASE_BASE_SYNTH)/$(TOP).v,$(RELEASE_BASE_SYNTH)/hints,$(RELEASE_EQUIV)/proof/base_netlist) ) || status=1; \
	( $(call release_proof,release 2.1 copy netlist against base layer 3 RTL,$(BASE_LAYER_3_RTL),$(RELEASE_EQUIV)/synth_copy/$(TOP).v,$(RELEASE_EQUIV)/synth_copy/hints,$(RELEASE_EQUIV)/proof/copy_netlist) ) || status=1; \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict equivalence of base layer 3 and release 2.1 apart from ID, $$(( $$(date +%s) - start )) s"; \
	exit $$status

# FAILING CASES
# A case file applies with no fuzz to a copy of the checked copy, and the release 2.1 copy itself stands for the
# ID left unreplaced. The copy check must refuse each case. Both proofs must then find a difference at one of the
# outputs that the case names, with exactly the registers that it names differing. A pass, a run without an
# answer or a difference elsewhere fails the test.
RELEASE_EQUIV_CASES := event_clear_wins
RELEASE_UNREPLACED_POINTS := ahb_hrdata[0] ahb_hrdata[8]
RELEASE_UNREPLACED_REGISTERS := u_ahb.hrdata[0] u_ahb.hrdata[8]
RELEASE_BAD_TESTS := $(addprefix test-equiv-release-2-1-,id_unreplaced $(RELEASE_EQUIV_CASES))
release_bad_dir = $(RELEASE_EQUIV)/bad/$(1)

# release_bad_proof CASE,SIDE,RTL,NETLIST_FOLDER,POINTS,REGISTERS
# SIDE names the synthesized side, base or copy.
define release_bad_proof
if ( $(call release_proof,$(2) netlist with case $(1),$(3),$(4)/$(TOP).v,$(4)/hints,$(call release_bad_dir,$(1))/proof/$(2)) ) > /dev/null; then \
  echo "TEST FAIL case $(1): the proof of the $(2) netlist passes it"; exit 1; \
fi; \
verdict=$(call release_bad_dir,$(1))/proof/$(2).verdict; \
point=$$(sed -n 's/^  differs at \([^ ]*\) in frame .*/\1/p' $$verdict | head -1); \
found=$$(sed -n 's/^  register differs: \([^$$:]*\).*/\1/p' $$verdict | sort -u | xargs); \
grep -q '^FAIL equivalence .*: differences found (exit 1)' $$verdict && [ -n "$$point" ] \
  || { cat $$verdict; echo "TEST FAIL case $(1): the proof of the $(2) netlist ends without finding a difference"; exit 1; }; \
echo " $(5) " | grep -qF " $$point " \
  || { cat $$verdict; echo "TEST FAIL case $(1): the proof of the $(2) netlist differs at $$point, not at $(5)"; exit 1; }; \
[ "$$found" = "$$(echo $(6) | xargs -n 1 | sort -u | xargs)" ] \
  || { cat $$verdict; echo "TEST FAIL case $(1): the proof of the $(2) netlist finds $${found:-no register} differing, not $(6)"; exit 1; }; \
echo "TEST PASS case $(1): the proof of the $(2) netlist differs at $$point, registers $$found, $$(sed -n 's/.*; \([0-9]* s\)$$/\1/p' $$verdict)"
endef

# release_bad CASE,POINTS,REGISTERS
define release_bad
check=$(call release_bad_dir,$(1)).check; \
if python3 scripts/id_constants.py check --source $(RELEASE_2_1_SRC)/rtl --other $(BASE_LAYER_3_SRC)/rtl --copy $(call release_bad_dir,$(1))/rtl > $$check 2>&1; then \
  echo "TEST FAIL case $(1): the copy check passes it"; exit 1; \
fi; \
echo "TEST PASS case $(1): the copy check refuses it ($$(sed 's/^FAIL copy of [^:]*: //' $$check))"; \
$(call release_synth,$(addprefix $(call release_bad_dir,$(1))/,$(RELEASE_TOP_RTL)),$(call release_bad_dir,$(1))/synth); \
$(call release_bad_proof,$(1),base,$(addprefix $(call release_bad_dir,$(1))/,$(RELEASE_TOP_RTL)),$(RELEASE_BASE_SYNTH),$(2),$(3)); \
$(call release_bad_proof,$(1),copy,$(BASE_LAYER_3_RTL),$(call release_bad_dir,$(1))/synth,$(2),$(3))
endef

test-equiv-release-2-1: $(RELEASE_BAD_TESTS)

test-equiv-release-2-1-id_unreplaced: release-2-1-copy $(RELEASE_BASE_SYNTH)/$(TOP).v
	@rm -rf $(call release_bad_dir,id_unreplaced) && mkdir -p $(call release_bad_dir,id_unreplaced)
	@cp -r $(RELEASE_2_1_SRC)/rtl $(call release_bad_dir,id_unreplaced)/
	@$(call release_bad,id_unreplaced,$(RELEASE_UNREPLACED_POINTS),$(RELEASE_UNREPLACED_REGISTERS))

test-equiv-release-2-1-%: tests/cases/equiv/%.patch release-2-1-copy $(RELEASE_BASE_SYNTH)/$(TOP).v
	@rm -rf $(call release_bad_dir,$*) && mkdir -p $(call release_bad_dir,$*)
	@cp -r $(RELEASE_2_1_COPY)/rtl $(call release_bad_dir,$*)/
	@patch -d $(call release_bad_dir,$*) -p1 -F0 --forward --no-backup-if-mismatch --reject-file=- < $< \
	  > $(call release_bad_dir,$*).patch.log 2>&1 \
	  || { cat $(call release_bad_dir,$*).patch.log; echo "TEST FAIL case $*: $< does not apply"; exit 1; }
	@points="$$(sed -n '/^---/q; s/^# differs at: *//p' $<)"; \
	registers="$$(sed -n '/^---/q; s/^# registers: *//p' $<)"; \
	test -n "$$points" -a -n "$$registers" || { echo "TEST FAIL case $*: $< names no output or no register"; exit 1; }; \
	$(call release_bad,$*,$$points,$$registers)

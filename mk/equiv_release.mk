# RELEASE 2.1 AGAINST BASE LAYER 3
# Release 2.1's RTL is rebuilt from its release commit, as release 2.0's rtl/ with release 2.1's patch applied,
# so nothing of release 2.1 has to stay in the head. A copy takes base layer 3's ID_MAJOR and revision value, and
# the copy check shows that nothing else changed. Each side is then synthesized and its netlist proved against
# the other side's RTL, which proves the two equal both ways.
RELEASE_2_1_COMMIT := 17305eeca1409a334bba009201fdce65ac179a50
RELEASE_EQUIV ?= $(BUILD)/equiv_release
RELEASE_EQUIV_CPUS ?= 1-2
RELEASE_EQUIV_THREADS ?= 2
RELEASE_2_1_SRC := $(RELEASE_EQUIV)/release_2_1
RELEASE_2_1_COPY := $(RELEASE_EQUIV)/copy
RELEASE_HEAD_SYNTH := $(RELEASE_EQUIV)/synth_head
HELP_TARGETS += equiv-release-2-1

.PHONY: equiv-release-2-1 release-2-1-copy

# Every proof here ends within ten minutes or fails.
equiv-release-2-1: EQUIV_WALL_S := 600

# THE COPY
release-2-1-copy:
	@git cat-file -e $(RELEASE_2_1_COMMIT)^{commit} 2> /dev/null \
	  || { echo "FAIL release 2.1: its commit $(RELEASE_2_1_COMMIT) is missing"; exit 1; }
	@rm -rf $(RELEASE_2_1_SRC) $(RELEASE_2_1_COPY) && mkdir -p $(RELEASE_2_1_SRC)
	@git archive -o $(RELEASE_2_1_SRC).tar $(RELEASE_2_1_COMMIT) rtl eco/rtl.patch
	@tar -x -f $(RELEASE_2_1_SRC).tar -C $(RELEASE_2_1_SRC)
	@patch -d $(RELEASE_2_1_SRC) -p1 -F0 --no-backup-if-mismatch --reject-file=- < $(RELEASE_2_1_SRC)/eco/rtl.patch \
	  > $(RELEASE_2_1_SRC)/patch.log 2>&1 || { cat $(RELEASE_2_1_SRC)/patch.log; echo "FAIL release 2.1: its patch does not apply"; exit 1; }
	@echo "release 2.1 from $(RELEASE_2_1_COMMIT) ($$(git log -1 --format=%s $(RELEASE_2_1_COMMIT))), $$(grep -c '^patching file' $(RELEASE_2_1_SRC)/patch.log) file patched"
	@python3 scripts/id_constants.py write --source $(RELEASE_2_1_SRC)/rtl --other rtl --copy $(RELEASE_2_1_COPY)/rtl
	@python3 scripts/id_constants.py check --source $(RELEASE_2_1_SRC)/rtl --other rtl --copy $(RELEASE_2_1_COPY)/rtl

# SYNTHESIS
# The partition is a black box without its timing view, so that no partition layout is needed. Function does
# not depend on that view.

# release_synth SOURCES,FOLDER
define release_synth
rm -rf $(2) && mkdir -p $(2) && \
taskset -c $(RELEASE_EQUIV_CPUS) env $(call synth_run,$(TOP),$(1),$(TOP_SDC),$(2),$(RELEASE_EQUIV_THREADS),dds_channel,,) \
  || { tail -n 20 $(2)/synth.log; rm -f $(2)/$(TOP).v; echo "FAIL synthesis in $(2)"; exit 1; }
endef

$(RELEASE_HEAD_SYNTH)/$(TOP).v: $(TOP_RTL) $(TOP_SDC_FILES) $(SYNTH_SCRIPT)
	@$(call release_synth,$(TOP_RTL),$(RELEASE_HEAD_SYNTH))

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

equiv-release-2-1: release-2-1-copy $(RELEASE_HEAD_SYNTH)/$(TOP).v
	@start=$$(date +%s); \
	$(call release_synth,$(addprefix $(RELEASE_2_1_COPY)/,$(TOP_RTL)),$(RELEASE_EQUIV)/synth_copy); \
	status=0; \
	( $(call release_proof,base layer 3 netlist against the release 2.1 copy,$(addprefix $(RELEASE_2_1_COPY)/,$(TOP_RTL)),$(RELEASE_HEAD_SYNTH)/$(TOP).v,$(RELEASE_HEAD_SYNTH)/hints,$(RELEASE_EQUIV)/proof/head_netlist) ) || status=1; \
	( $(call release_proof,release 2.1 copy netlist against base layer 3 RTL,$(TOP_RTL),$(RELEASE_EQUIV)/synth_copy/$(TOP).v,$(RELEASE_EQUIV)/synth_copy/hints,$(RELEASE_EQUIV)/proof/copy_netlist) ) || status=1; \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict equivalence of base layer 3 and release 2.1 apart from ID, $$(( $$(date +%s) - start )) s"; \
	exit $$status

# GATED SOURCE AGAINST THE UNGATED SOURCE
# The gated side is rtl/ at release 4.0's commit, base layer 4's gated RTL as released, and the ungated side
# is rtl/ at the commit that gave base layer 4 its ID, before any gate was added. Both come from their
# commits, so the proof keeps holding while the head's rtl/ moves on. Each side is synthesized whole, the
# partitions included, and its netlist is proved against the other side's RTL, which proves the two equal
# both ways. Every library clock gate is read as the load enable of the flops behind it. scan_en is held at
# 0, because in shift a gate opens where the source holds its bank, so a correct design fails with scan_en
# free.
GATING_SOURCE_COMMIT := 2476c5b68644405f3dab256e43c128564d4d973e
GATING_GATED_COMMIT := a14fa018a374caebafe8557416f5e12e8552efff
GATING_EQUIV ?= $(BUILD)/equiv_gating
GATING_EQUIV_CPUS ?= 5-9
GATING_EQUIV_THREADS ?= 5
GATING_SOURCE := $(GATING_EQUIV)/source
GATING_SOURCE_STAMP := $(GATING_SOURCE)/commit_$(GATING_SOURCE_COMMIT)
GATING_SOURCE_SYNTH := $(GATING_EQUIV)/synth_source
GATING_GATED := $(GATING_EQUIV)/gated
GATING_GATED_STAMP := $(GATING_GATED)/commit_$(GATING_GATED_COMMIT)
GATING_GATED_SYNTH := $(GATING_EQUIV)/synth_gated
GATING_EQUIV_CASES := $(sort $(basename $(notdir $(wildcard tests/cases/equiv_gating/*.patch))))
HELP_TARGETS += equiv-gating test-equiv-gating $(addprefix test-equiv-gating-,$(GATING_EQUIV_CASES))

.PHONY: equiv-gating test-equiv-gating gating-source gating-gated

# Every proof here ends within ten minutes or fails.
equiv-gating test-equiv-gating test-equiv-gating-%: EQUIV_WALL_S := 600

# gating_files FILES puts the top's sources in the order in which synthesis reads them.
gating_files = rtl/dds_pkg.sv $(filter rtl/lib/%.sv,$(1)) \
  $(filter-out rtl/channel/dds_channel.sv,$(filter rtl/channel/%.sv,$(1))) rtl/channel/dds_channel.sv \
  $(filter-out rtl/top/dds_top.sv,$(filter rtl/top/%.sv,$(1))) rtl/top/dds_top.sv
GATING_SOURCE_FILES := $(call gating_files,$(shell git ls-tree -r --name-only $(GATING_SOURCE_COMMIT) rtl 2> /dev/null))
GATING_GATED_FILES := $(call gating_files,$(shell git ls-tree -r --name-only $(GATING_GATED_COMMIT) rtl 2> /dev/null))
GATING_SOURCE_RTL := $(addprefix $(GATING_SOURCE)/,$(GATING_SOURCE_FILES))
GATING_GATED_RTL := $(addprefix $(GATING_GATED)/,$(GATING_GATED_FILES))

# UNGATED SOURCE
$(GATING_SOURCE_STAMP):
	@git cat-file -e $(GATING_SOURCE_COMMIT)^{commit} 2> /dev/null \
	  || { echo "FAIL ungated source: its commit $(GATING_SOURCE_COMMIT) is missing"; exit 1; }
	@rm -rf $(GATING_SOURCE) && mkdir -p $(GATING_SOURCE)
	@git archive -o $(GATING_SOURCE).tar $(GATING_SOURCE_COMMIT) rtl
	@tar -x -f $(GATING_SOURCE).tar -C $(GATING_SOURCE)
	@touch $@
	@echo "ungated source from $(GATING_SOURCE_COMMIT), $$(find $(GATING_SOURCE)/rtl -name '*.sv' | wc -l) RTL files"

gating-source: $(GATING_SOURCE_STAMP)

# GATED SOURCE
$(GATING_GATED_STAMP):
	@git cat-file -e $(GATING_GATED_COMMIT)^{commit} 2> /dev/null \
	  || { echo "FAIL gated source: release 4.0's commit $(GATING_GATED_COMMIT) is missing"; exit 1; }
	@rm -rf $(GATING_GATED) && mkdir -p $(GATING_GATED)
	@git archive -o $(GATING_GATED).tar $(GATING_GATED_COMMIT) rtl
	@tar -x -f $(GATING_GATED).tar -C $(GATING_GATED)
	@touch $@
	@echo "gated source from $(GATING_GATED_COMMIT), $$(find $(GATING_GATED)/rtl -name '*.sv' | wc -l) RTL files"

gating-gated: $(GATING_GATED_STAMP)

# SYNTHESIS
# Both sides go through the released synthesis, which infers more gates. They are read as enables too.

# gating_synth SOURCES,FOLDER
define gating_synth
rm -rf $(2) && mkdir -p $(2) && \
taskset -c $(GATING_EQUIV_CPUS) env $(call synth_run,$(TOP),$(1),$(TOP_SDC),$(2),$(GATING_EQUIV_THREADS),,,) \
  || { tail -n 20 $(2)/synth.log; rm -f $(2)/$(TOP).v; echo "FAIL synthesis in $(2)"; exit 1; }
endef

$(GATING_SOURCE_SYNTH)/dds_top.v: $(GATING_SOURCE_STAMP) $(wildcard constraints/dds_top.*.sdc) $(SYNTH_SCRIPT) tools/tools.mk
	@$(call gating_synth,$(GATING_SOURCE_RTL),$(GATING_SOURCE_SYNTH))

# PROOFS
# Every output is compared, the scan outputs included, and the SRAMs at their pins. The proofs run without
# the synthesis hints, because with them each proof of the head took four times as long, and a case's
# netlist that differs ended without an answer. The two proofs run side by side, since neither keeps all of
# its threads busy.

# gating_proof NAME,RTL,NETLIST,FOLDER
define gating_proof
mkdir -p $$(dirname $(4)); \
start=$$(date +%s); \
taskset -c $(GATING_EQUIV_CPUS) env $(call equiv_run,$(TOP),$(2),$(3),$(4),smp_clk fab_clk,scan_en=0,,,$(GATING_EQUIV_THREADS),,,enables) \
  > $(4).log 2>&1; \
status=$$?; \
$(call equiv_verdict,$(1),$(4),$$status,$$(( $$(date +%s) - start )),$(3),,) > $(4).verdict
endef

# gating_both NETLIST_1,FOLDER_1,NETLIST_2,FOLDER_2,RTL_1,RTL_2,NAME_1,NAME_2
# Proves each netlist against its RTL, both at once, and prints the two verdicts in turn.
define gating_both
rm -f $(2).verdict $(4).verdict; \
( $(call gating_proof,$(7),$(5),$(1),$(2)) ) & first=$$!; \
( $(call gating_proof,$(8),$(6),$(3),$(4)) ) & second=$$!; \
status=0; \
wait $$first || status=1; \
wait $$second || status=1; \
cat $(2).verdict $(4).verdict
endef

equiv-gating: $(GATING_GATED_STAMP) $(GATING_SOURCE_SYNTH)/dds_top.v
	@start=$$(date +%s); \
	$(call gating_synth,$(GATING_GATED_RTL),$(GATING_GATED_SYNTH)); \
	$(call gating_both,$(GATING_SOURCE_SYNTH)/$(TOP).v,$(GATING_EQUIV)/proof/source_netlist,$(GATING_GATED_SYNTH)/$(TOP).v,$(GATING_EQUIV)/proof/gated_netlist,$(GATING_GATED_RTL),$(GATING_SOURCE_RTL),ungated source netlist against the gated RTL,gated netlist against the ungated source RTL); \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict equivalence of release 4.0's gated RTL and its ungated source, $$(( $$(date +%s) - start )) s"; \
	exit $$status

# FAILING CASES
# Each case in tests/cases/equiv_gating applies with no fuzz to a copy of release 4.0's rtl/. Its header names
# the outputs at which a difference may show first and the registers that may be found differing, each a
# name or a prefix ending in *. Both proofs must end with a difference at one of those outputs, and every
# register that they name must be one of those. The proof of the ungated source's netlist must name at least
# one. The proof of the case's netlist may name none, because the checker does not always pair the registers
# of a netlist that differs. A pass, a run without an answer, a crash or a difference elsewhere fails the test.
gating_bad_dir = $(GATING_EQUIV)/bad/$(1)

# gating_named NAME,PATTERNS is true where NAME is one of PATTERNS or starts with one that ends in *.
define gating_named
{ named=1; \
  for pattern in $(2); do \
    if [[ $$pattern == *'*' ]]; then [[ $(1) == "$${pattern%'*'}"* ]] && named=0; \
    else [ "$(1)" = "$$pattern" ] && named=0; fi; \
  done; \
  [ $$named = 0 ]; }
endef

# gating_bad_verdict CASE,SIDE,POINTS,REGISTERS
# SIDE names the synthesized side, source or gated.
define gating_bad_verdict
verdict=$(call gating_bad_dir,$(1))/proof/$(2).verdict; \
test -s $$verdict || { echo "TEST FAIL case $(1): the proof of the $(2) netlist left no verdict"; exit 1; }; \
! grep -q '^PASS' $$verdict || { echo "TEST FAIL case $(1): the proof of the $(2) netlist passes it"; exit 1; }; \
point=$$(sed -n 's/^  differs at \([^ ]*\) in frame .*/\1/p' $$verdict | head -1); \
frame=$$(sed -n 's/^  differs at [^ ]* in frame \([0-9]*\).*/\1/p' $$verdict | head -1); \
found=$$(sed -n 's/^  register differs: \([^$$: ]*\).*/\1/p' $$verdict | sort -u | xargs); \
grep -q '^FAIL equivalence .*: differences found (exit 1)' $$verdict && [ -n "$$point" ] \
  || { cat $$verdict; echo "TEST FAIL case $(1): the proof of the $(2) netlist ends without finding a difference"; exit 1; }; \
set -f; \
$(call gating_named,$$point,$(3)) \
  || { cat $$verdict; echo "TEST FAIL case $(1): the proof of the $(2) netlist differs at $$point, not at $(3)"; exit 1; }; \
[ -n "$$found" ] || [ $(2) = gated ] \
  || { cat $$verdict; echo "TEST FAIL case $(1): the proof of the $(2) netlist names no register that differs"; exit 1; }; \
for register in $$found; do \
  $(call gating_named,$$register,$(4)) \
    || { cat $$verdict; echo "TEST FAIL case $(1): the proof of the $(2) netlist finds $$register differing, not one of $(4)"; exit 1; }; \
done; \
set +f; \
echo "TEST PASS case $(1): the proof of the $(2) netlist differs at $$point in frame $$frame, $$(echo $$found | wc -w) registers named$${found:+ (first $${found%% *})}, $$(sed -n '1s/.*; \([0-9]* s\)$$/\1/p' $$verdict)"
endef

test-equiv-gating: $(addprefix test-equiv-gating-,$(GATING_EQUIV_CASES))

test-equiv-gating-%: tests/cases/equiv_gating/%.patch $(GATING_GATED_STAMP) $(GATING_SOURCE_SYNTH)/dds_top.v
	@rm -rf $(call gating_bad_dir,$*) && mkdir -p $(call gating_bad_dir,$*)/proof
	@cp -r $(GATING_GATED)/rtl $(call gating_bad_dir,$*)/
	@patch -d $(call gating_bad_dir,$*) -p1 -F0 --forward --no-backup-if-mismatch --reject-file=- < $< \
	  > $(call gating_bad_dir,$*).patch.log 2>&1 \
	  || { cat $(call gating_bad_dir,$*).patch.log; echo "TEST FAIL case $*: $< does not apply"; exit 1; }
	@points="$$(sed -n '/^---/q; s/^# differs at: *//p' $<)"; \
	registers="$$(sed -n '/^---/q; s/^# registers: *//p' $<)"; \
	test -n "$$points" -a -n "$$registers" || { echo "TEST FAIL case $*: $< names no output or no register"; exit 1; }; \
	$(call gating_synth,$(addprefix $(call gating_bad_dir,$*)/,$(GATING_GATED_FILES)),$(call gating_bad_dir,$*)/synth); \
	$(call gating_both,$(GATING_SOURCE_SYNTH)/$(TOP).v,$(call gating_bad_dir,$*)/proof/source,$(call gating_bad_dir,$*)/synth/$(TOP).v,$(call gating_bad_dir,$*)/proof/gated,$(addprefix $(call gating_bad_dir,$*)/,$(GATING_GATED_FILES)),$(GATING_SOURCE_RTL),source netlist with case $*,gated netlist with case $*) \
	  > $(call gating_bad_dir,$*)/proof/verdicts; \
	$(call gating_bad_verdict,$*,source,$$points,$$registers); \
	$(call gating_bad_verdict,$*,gated,$$points,$$registers)

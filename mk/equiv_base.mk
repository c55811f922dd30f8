# COPIED COMMIT STROBE AGAINST BASE LAYER 3
# The copy of the commit strobe beside each phase accumulator keeps every register boundary, so it is
# proved equal to base layer 3's source. The proof takes the RTL of the commit that holds that change
# alone, and not the head, because the products rebalanced after it move register boundaries inside
# the same tone module, which the testbench and mutants judge instead. Black boxes would not serve
# here: the copy sits in phase_acc inside tone, so boxing the rebalanced modules on both sides would
# hide the change that is to be proved. BASE_COPY_PATCH may name another such change as a patch of
# rtl/ against base layer 3, in place of the commit.
BASE_LAYER_3_COMMIT := 11545f342712980336da959001199c5e750b9246
BASE_COPY_COMMIT ?= 7971952e2b6c187611d6fa020887f26441d306ca
BASE_COPY_PATCH ?=
BASE_EQUIV ?= $(BUILD)/equiv_base
BASE_EQUIV_CPUS ?= 1-2
BASE_EQUIV_THREADS ?= 2
BASE_SRC := $(BASE_EQUIV)/base_layer_3
BASE_COPY := $(BASE_EQUIV)/copy
BASE_SYNTH := $(BASE_EQUIV)/synth_base
BASE_EQUIV_CASES := $(basename $(notdir $(wildcard tests/cases/equiv_base/*.patch)))
HELP_TARGETS += equiv-base-layer-3 test-equiv-base-layer-3 $(addprefix test-equiv-base-layer-3-,$(BASE_EQUIV_CASES))

.PHONY: equiv-base-layer-3 test-equiv-base-layer-3 base-layer-3-copy

# Every proof here ends within ten minutes or fails.
equiv-base-layer-3 test-equiv-base-layer-3-%: EQUIV_WALL_S := 600

# The partition's sources in base layer 3's order, under a folder that holds rtl/.
BASE_FILES = $(filter %.sv,$(shell git ls-tree -r --name-only $(BASE_LAYER_3_COMMIT) -- rtl/lib rtl/channel))
base_sources = $(addprefix $(1)/,rtl/dds_pkg.sv $(filter rtl/lib/%,$(BASE_FILES)) \
  $(filter-out rtl/channel/dds_channel.sv,$(filter rtl/channel/%,$(BASE_FILES))) rtl/channel/dds_channel.sv)

# COPY CHECK
# The proof covers the partition alone, so a copy may differ from base layer 3 only in rtl/channel, with
# the same files on both sides. A copy equal to base layer 3 would prove nothing and is refused too.

# base_copy_check FOLDER,LABEL
define base_copy_check
changed=$$(diff -rq $(BASE_SRC)/rtl $(1)/rtl | sed -e 's|^Files $(BASE_SRC)/\([^ ]*\) and .* differ$$|\1|'); \
test -n "$$changed" || { echo "FAIL copy check of $(2): equal to base layer 3"; exit 1; }; \
outside=$$(echo "$$changed" | grep -v '^rtl/channel/[^ /]*\.sv$$' | xargs); \
test -z "$$outside" || { echo "FAIL copy check of $(2): differs from base layer 3 outside rtl/channel: $$outside"; exit 1; }; \
echo "copy of $(2) differs from base layer 3 in $$(echo $$changed | xargs)"
endef

base-layer-3-copy:
	@for commit in $(BASE_LAYER_3_COMMIT) $(BASE_COPY_COMMIT); do \
	  git cat-file -e $$commit^{commit} 2> /dev/null || { echo "FAIL copied strobe: commit $$commit is missing"; exit 1; }; \
	done
	@rm -rf $(BASE_SRC) $(BASE_COPY) && mkdir -p $(BASE_SRC) $(BASE_COPY)
	@git archive -o $(BASE_SRC).tar $(BASE_LAYER_3_COMMIT) rtl && tar -x -f $(BASE_SRC).tar -C $(BASE_SRC)
	@if [ -n "$(BASE_COPY_COMMIT)" ]; then \
	  git archive -o $(BASE_COPY).tar $(BASE_COPY_COMMIT) rtl && tar -x -f $(BASE_COPY).tar -C $(BASE_COPY) || exit 1; \
	  echo "copied strobe from $(BASE_COPY_COMMIT) ($$(git log -1 --format=%s $(BASE_COPY_COMMIT) | cut -c1-80))"; \
	elif [ -n "$(BASE_COPY_PATCH)" ]; then \
	  cp -r $(BASE_SRC)/rtl $(BASE_COPY)/ && \
	  patch -d $(BASE_COPY) -p1 -F0 --no-backup-if-mismatch --reject-file=- < "$(BASE_COPY_PATCH)" > $(BASE_COPY).patch.log 2>&1 \
	    || { cat $(BASE_COPY).patch.log; echo "FAIL copied strobe: $(BASE_COPY_PATCH) does not apply to base layer 3"; exit 1; }; \
	  echo "copied strobe from $(BASE_COPY_PATCH) on base layer 3"; \
	else \
	  echo "FAIL copied strobe: neither BASE_COPY_COMMIT nor BASE_COPY_PATCH names the change"; exit 1; \
	fi
	@$(call base_copy_check,$(BASE_COPY),the copied strobe)

# SYNTHESIS
# Each side is synthesized with the partition's constraints, which do not change its function. Every
# flip-flop of both netlists must be cleared by rst_n, which the proofs below rely on.

# base_synth FOLDER,OUT
define base_synth
rm -rf $(2) && mkdir -p $(2) && \
taskset -c $(BASE_EQUIV_CPUS) env $(call synth_run,$(CHANNEL),$(call base_sources,$(1)),$(CHANNEL_SDC),$(2),$(BASE_EQUIV_THREADS),,,) \
  || { tail -n 20 $(2)/synth.log; rm -f $(2)/$(CHANNEL).v; echo "FAIL synthesis in $(2)"; exit 1; }; \
flops=$$(grep -cE '^ *sg13g2_s?df[a-z0-9_]* ' $(2)/$(CHANNEL).v); \
cleared=$$(grep -c '\.RESET_B(rst_n)' $(2)/$(CHANNEL).v); \
[ "$$flops" -gt 0 ] && [ "$$flops" -eq "$$cleared" ] \
  || { rm -f $(2)/$(CHANNEL).v; echo "FAIL reset check in $(2): $$cleared of $$flops flip-flops cleared by rst_n"; exit 1; }
endef

$(BASE_SYNTH)/$(CHANNEL).v: $(CHANNEL_SDC_FILES) $(SYNTH_SCRIPT) | base-layer-3-copy
	@$(call base_synth,$(BASE_SRC),$(BASE_SYNTH))

# PROOFS
# The equivalence checker compares here from every power-up, with no reset, and holds no input. The copy
# adds a register a tone whose power-up value base layer 3 lacks, so only base layer 3's netlist can be the
# candidate. It is proved against the copy's RTL and against its own RTL, and since every flip-flop on
# both sides is cleared by rst_n, each of these one-way proofs gives equality from reset. Together they
# prove the copy's RTL equal to base layer 3's. Every output is compared, and the SRAMs at their pins.

# base_proof NAME,RTL_FOLDER,SYNTH_FOLDER,OUT
define base_proof
mkdir -p $$(dirname $(4)); \
start=$$(date +%s); \
taskset -c $(BASE_EQUIV_CPUS) env $(call equiv_run,$(CHANNEL),$(call base_sources,$(2)),$(3)/$(CHANNEL).v,$(4),smp_clk,,,$(3)/hints,$(BASE_EQUIV_THREADS),,) \
  > $(4).log 2>&1; \
status=$$?; \
$(call equiv_verdict,$(1),$(4),$$status,$$(( $$(date +%s) - start )),$(3)/$(CHANNEL).v,,) | tee $(4).verdict; \
test $${PIPESTATUS[0]} -eq 0
endef

equiv-base-layer-3: base-layer-3-copy $(BASE_SYNTH)/$(CHANNEL).v
	@start=$$(date +%s); \
	$(call base_synth,$(BASE_COPY),$(BASE_EQUIV)/synth_copy); \
	status=0; \
	( $(call base_proof,base layer 3 netlist against the copied strobe RTL,$(BASE_COPY),$(BASE_SYNTH),$(BASE_EQUIV)/proof/copy_rtl) ) || status=1; \
	( $(call base_proof,base layer 3 netlist against its own RTL,$(BASE_SRC),$(BASE_SYNTH),$(BASE_EQUIV)/proof/base_rtl) ) || status=1; \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict equivalence from reset of the copied commit strobe and base layer 3, $$(( $$(date +%s) - start )) s"; \
	exit $$status

# FAILING CASES
# Each case in tests/cases/equiv_base applies with no fuzz to a copy of the copied strobe's RTL, and base
# layer 3's netlist is proved against it. Its header names the outputs at which a difference may show
# first and the registers of base layer 3's netlist that may differ, each a name or a prefix ending in *.
# The proof must find a difference at one of those outputs, with at least one register differing and
# every one of them named. A pass, a run without an answer or a difference elsewhere fails the test.
base_bad_dir = $(BASE_EQUIV)/bad/$(1)

# base_bad_proof CASE,POINTS,REGISTERS
define base_bad_proof
out=$(call base_bad_dir,$(1))/proof; \
if ( $(call base_proof,base layer 3 netlist against case $(1),$(call base_bad_dir,$(1)),$(BASE_SYNTH),$(call base_bad_dir,$(1))/proof) ) > /dev/null; then \
  echo "TEST FAIL case $(1): the proof passes it"; exit 1; \
fi; \
point=$$(sed -n 's/^  differs at \([^ ]*\) in frame .*/\1/p' $$out.verdict | head -1); \
found=$$(sed -n 's/^  register differs: \([^$$: ]*\).*/\1/p' $$out.verdict | sort -u | xargs); \
grep -q '^FAIL equivalence .*: differences found (exit 1)' $$out.verdict && [ -n "$$point" ] \
  || { cat $$out.verdict; echo "TEST FAIL case $(1): the proof ends without finding a difference"; exit 1; }; \
echo " $(2) " | grep -qF " $$point " \
  || { cat $$out.verdict; echo "TEST FAIL case $(1): the proof differs at $$point, not at $(2)"; exit 1; }; \
test -n "$$found" || { cat $$out.verdict; echo "TEST FAIL case $(1): the proof names no register that differs"; exit 1; }; \
set -f; \
for register in $$found; do \
  named=0; \
  for pattern in $(3); do \
    if [[ $$pattern == *'*' ]]; then [[ $$register == "$${pattern%'*'}"* ]] && named=1; \
    else [ "$$register" = "$$pattern" ] && named=1; fi; \
  done; \
  [ $$named = 1 ] || { cat $$out.verdict; echo "TEST FAIL case $(1): the proof finds $$register differing, not one of $(3)"; exit 1; }; \
done; \
echo "TEST PASS case $(1): the proof differs at $$point, with $$(echo $$found | wc -w) named registers differing (first $${found%% *}), $$(sed -n 's/.*; \([0-9]* s\)$$/\1/p' $$out.verdict)"
endef

test-equiv-base-layer-3: $(addprefix test-equiv-base-layer-3-,$(BASE_EQUIV_CASES))

test-equiv-base-layer-3-%: tests/cases/equiv_base/%.patch base-layer-3-copy $(BASE_SYNTH)/$(CHANNEL).v
	@rm -rf $(call base_bad_dir,$*) && mkdir -p $(call base_bad_dir,$*)
	@cp -r $(BASE_COPY)/rtl $(call base_bad_dir,$*)/
	@patch -d $(call base_bad_dir,$*) -p1 -F0 --forward --no-backup-if-mismatch --reject-file=- < $< \
	  > $(call base_bad_dir,$*).patch.log 2>&1 \
	  || { cat $(call base_bad_dir,$*).patch.log; echo "TEST FAIL case $*: $< does not apply"; exit 1; }
	@$(call base_copy_check,$(call base_bad_dir,$*),case $*)
	@points="$$(sed -n '/^---/q; s/^# differs at: *//p' $<)"; \
	registers="$$(sed -n '/^---/q; s/^# registers: *//p' $<)"; \
	test -n "$$points" -a -n "$$registers" || { echo "TEST FAIL case $*: $< names no output or no register"; exit 1; }; \
	$(call base_bad_proof,$*,$$points,$$registers)

# SURVIVING MUTANTS
# The top's and the partition's draws leave mutants that no bench run catches. Each stands in
# tests/cases/survivors as a patch against rtl/, applied to a copy with no fuzz, with the settings of its
# proof in its header lines. The proof matches the two designs signal by signal, except the signals that
# the case lets differ, and proves by signal correspondence and PDR that no output or box pin ever differs
# from the third step of the first reset on. A case that names a reset on its pause line is compared only
# while that reset is high. A case marked "expect: differs" changes an output: its proof must end with a
# counterexample, and a bounded check of the outputs alone must show one. A proof that ends undecided, or
# runs out of time, fails.
SURVIVOR_DIR ?= $(BUILD)/survivors
SURVIVOR_SOURCE := tests/cases/survivors
SURVIVOR_CASES := $(sort $(basename $(notdir $(wildcard $(SURVIVOR_SOURCE)/*.patch))))
SURVIVOR_CPUS ?= 0-1
SURVIVOR_JOBS ?= 2
SURVIVOR_TIMEOUT := 1200
# Signal correspondence merges the registers that both designs share before PDR starts, so that PDR works only
# on those that may differ. Without it the proof of mutant 15 on the whole top stayed undecided after 1,200 s.
SURVIVOR_ENGINE := abc scorr; pdr
# The registers that both sides share are merged before the miter, so that they power up alike. A register
# without a reset, such as the envelope's write data, would otherwise keep a power-up value of its own on
# each side. The bounded check of the outputs alone starts every register at 0 instead.
SURVIVOR_DEPTH := 24
# A mutant register without its reset keeps its own power-up value until its first edge, and the channel's
# table reset asserts only on the second edge after rst_n falls. The comparisons therefore begin in step 3.
SURVIVOR_SETTLE := 3
SURVIVOR_TOOLS := yosys sby yosys-abc python3
SURVIVOR_RAMS := sram_1p_256x16 sram_2p_256x32
# The SRAM wrappers give way to the boxes in cells.v.
SURVIVOR_RTL := rtl/dds_pkg.sv $(filter-out $(addprefix rtl/lib/,$(addsuffix .sv,$(SURVIVOR_RAMS))),$(sort $(wildcard rtl/lib/*.sv))) \
  $(sort $(wildcard rtl/channel/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SURVIVOR_HARNESS := $(sort $(wildcard $(SURVIVOR_SOURCE)/*.sv))
HELP_TARGETS += prove-survivors

.PHONY: prove-survivors

prove-survivors:
	@test -n "$(SURVIVOR_CASES)" || { echo "TEST FAIL $(SURVIVOR_SOURCE) holds no case"; exit 1; }
	@rm -rf $(SURVIVOR_DIR) && mkdir -p $(SURVIVOR_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(SURVIVOR_JOBS) $(addprefix survivor-,$(SURVIVOR_CASES)) > $(SURVIVOR_DIR)/cases.log 2>&1; \
	status=0; \
	for name in $(SURVIVOR_CASES); do \
	  verdict=$$(cat $(SURVIVOR_DIR)/$$name/verdict 2>/dev/null || echo "TEST FAIL $$name: no verdict, see $(SURVIVOR_DIR)/cases.log"); \
	  echo "$$verdict"; \
	  [[ $$verdict == "TEST PASS"* ]] || status=1; \
	done; \
	echo "$$( [ $$status = 0 ] && echo PASS || echo FAIL ) survivors: $(words $(SURVIVOR_CASES)) cases, $$(( $$(date +%s) - start )) s"; \
	exit $$status

# ONE CASE
# survivor_sides ROOT,SIDE writes the Yosys commands that read the RTL under ROOT as SIDE, flat, with the boxes
# of the case turned into ports: a box's outputs become inputs, which both sides share, and its inputs outputs.
define survivor_sides
echo "read_verilog $(SURVIVOR_SOURCE)/cells.v"; \
echo "read_slang --top $$top $$(for box in $$boxes; do printf -- ' --blackboxed-module %s' $$box; done) $(addprefix $(1)/,$(SURVIVOR_RTL)) $(SURVIVOR_HARNESS)"; \
echo "hierarchy -top $$top"; \
echo "proc"; \
echo "flatten"; \
echo "expose -evert $$(for box in $$boxes $(SURVIVOR_RAMS); do printf ' t:%s' $$box; done)"; \
echo "opt_clean"; \
echo "rename $$top $(2)"; \
echo "design -stash $(2)"
endef

# survivor_sby MODEL,MODE,ENGINE writes an SBY job on MODEL with the case's harness.
define survivor_sby
printf '%s\n' "[options]" "mode $(2)" "depth $(SURVIVOR_DEPTH)" "timeout $(SURVIVOR_TIMEOUT)" \
  "multiclock $$( [ -n "$$ratio" ] && echo on || echo off )" "" "[engines]" "$(3)" "" \
  "[script]" "read_rtlil $(1)" "read_verilog -formal env.v" "hierarchy -top survivor_env" "proc" "flatten" \
  "setundef -undriven -anyseq" "opt_clean" "" "[files]" "$(1)" "env.v"
endef

# survivor_checks MODEL writes the Yosys commands that turn the miter's comparisons in MODEL on from step
# SURVIVOR_SETTLE, and only while the case's pause signal is high.
define survivor_checks
echo "read_rtlil $(1).il"; \
if [ -n "$$pause" ]; then \
  echo "select -assert-count 1 w:$$pause"; \
  sed "s/^emiter\//connect -port /; s/\$$/ EN $$pause/" $(1).checks; \
fi; \
echo "chformal -assert -skip $(SURVIVOR_SETTLE)"; \
echo "setattr -set init 1'0 w:*chformal*"; \
echo "write_rtlil $(1).il"
endef

# survivor_status JOB
survivor_status = $$(cut -d' ' -f1 $(1)/status 2>/dev/null || echo ERROR)

survivor-%: $(SURVIVOR_SOURCE)/%.patch
	@out=$(SURVIVOR_DIR)/$*; \
	verdict() { echo "$$1" | tee $$out/verdict; [[ $$1 == "TEST PASS"* ]]; }; \
	rm -rf $$out && mkdir -p $$out; \
	for tool in $(SURVIVOR_TOOLS); do \
	  command -v $$tool > /dev/null || { verdict "TEST FAIL $*: $$tool is not installed"; exit 1; }; \
	done; \
	\
	field() { sed -n "/^---/q; s/^# $$1: *//p" $<; }; \
	top=$$(field top); boxes=$$(field boxes); clocks=$$(field clocks); ratio=$$(field ratio); \
	resets=$$(field resets); held=$$(field held); differs=$$(field differs); expect=$$(field expect); \
	pause=$$(field pause); \
	[ -n "$$top" ] && [ -n "$$clocks" ] && [[ $$expect == equal || $$expect == differs ]] \
	  || { verdict "TEST FAIL $*: $< lacks its top, clocks or expect line"; exit 1; }; \
	\
	cp -r rtl $$out/; \
	patch -d $$out -p1 -F0 --forward --no-backup-if-mismatch --reject-file=- < $< > $$out/patch.log 2>&1 \
	  || { verdict "TEST FAIL $*: $< does not apply to rtl/ ($$(tail -1 $$out/patch.log))"; exit 1; }; \
	\
	{ $(call survivor_sides,.,gold); $(call survivor_sides,$$out,gate); \
	  echo "design -copy-from gold -as gold gold"; \
	  echo "design -copy-from gate -as gate gate"; \
	  echo "write_rtlil $$out/sides.il"; } > $$out/sides.ys; \
	yosys -q -l $$out/sides.log $$out/sides.ys > /dev/null \
	  || { verdict "TEST FAIL $*: the designs do not read ($$(grep -m 1 -i error $$out/sides.log))"; exit 1; }; \
	python3 scripts/survivor_proof.py enables $$out/sides.il $$out/enabled.il > $$out/enables.log \
	  || { verdict "TEST FAIL $*: the clock gates do not turn into enables ($$(tail -1 $$out/enables.log))"; exit 1; }; \
	\
	: > $$out/differs.txt; \
	if [ -n "$$differs" ]; then \
	  checks=$$(for name in $$differs; do printf 'select -assert-min 1 gold/w:%s gate/w:%s; ' $$name $$name; done); \
	  found=$$(for name in $$differs; do printf 'gold/w:%s %%a gate/w:%s %%a ' $$name $$name; done); \
	  yosys -p "read_rtlil $$out/enabled.il; $$checks select -list $$found" > $$out/differs.log 2>&1 \
	    || { verdict "TEST FAIL $*: a signal that may differ is in neither design ($$(grep -m 1 ERROR $$out/differs.log))"; exit 1; }; \
	  sed -n 's/^\(gold\|gate\)\///p' $$out/differs.log | sort -u > $$out/differs.txt; \
	  yosys -p "read_rtlil $$out/enabled.il; select -list gold/x:* gate/x:*" 2>&1 | sed -n 's/^\(gold\|gate\)\///p' | sort -u > $$out/ports.txt; \
	  port=$$(comm -12 $$out/differs.txt $$out/ports.txt | head -1); \
	  [ -z "$$port" ] || { verdict "TEST FAIL $*: $$port may differ, but it is an output or a box pin"; exit 1; }; \
	fi; \
	yosys -q -l $$out/proof_model.log -p "read_rtlil $$out/enabled.il; \
	  equiv_make -blacklist $$out/differs.txt gold gate equiv; opt_merge equiv; equiv_miter -trigger -assert emiter equiv; \
	  select -module emiter; equiv_remove -gold; select -clear; hierarchy -top emiter; opt_clean; \
	  tee -q -o $$out/proof.checks select -list t:\$$assert; write_rtlil $$out/proof.il" > /dev/null \
	  || { verdict "TEST FAIL $*: no miter ($$(grep -m 1 ERROR $$out/proof_model.log))"; exit 1; }; \
	{ $(call survivor_checks,$$out/proof); } > $$out/proof_checks.ys; \
	yosys -q -l $$out/proof_checks.log $$out/proof_checks.ys > /dev/null \
	  || { verdict "TEST FAIL $*: the comparisons do not take the pause ($$(grep -m 1 ERROR $$out/proof_checks.log))"; exit 1; }; \
	python3 scripts/survivor_proof.py env --clocks $$clocks --resets $$resets --held $$held \
	  $${ratio:+--ratio $$ratio} > $$out/env.v; \
	$(call survivor_sby,proof.il,prove,$(SURVIVOR_ENGINE)) > $$out/proof.sby; \
	\
	start=$$(date +%s); \
	( cd $$out && taskset -c $(SURVIVOR_CPUS) timeout $$(( $(SURVIVOR_TIMEOUT) + 60 )) sby -f proof.sby > proof.log 2>&1 ); \
	took=$$(( $$(date +%s) - start )); \
	proof=$(call survivor_status,$$out/proof); \
	if [ $$expect = equal ]; then \
	  if [ $$proof = PASS ]; then verdict "TEST PASS $*: no output differs from rtl/ after the first reset (signal correspondence and PDR, $$took s)"; \
	  else verdict "TEST FAIL $*: the proof ends $$proof after $$took s, see $$out/proof.log"; fi; \
	  exit; \
	fi; \
	[ $$proof = FAIL ] || { verdict "TEST FAIL $*: the proof ends $$proof after $$took s, not with a counterexample"; exit 1; }; \
	\
	yosys -q -l $$out/outputs_model.log -p "read_rtlil $$out/enabled.il; \
	  rename -hide gold/w:* gold/x:* %d $${pause:+gold/w:$$pause %d}; rename -hide gate/w:* gate/x:* %d $${pause:+gate/w:$$pause %d}; \
	  equiv_make gold gate equiv; equiv_miter -trigger -assert emiter equiv; \
	  select -module emiter; equiv_remove -gold; select -clear; hierarchy -top emiter; opt_clean; setundef -init -zero; \
	  tee -q -o $$out/outputs.checks select -list t:\$$assert; write_rtlil $$out/outputs.il" > /dev/null \
	  || { verdict "TEST FAIL $*: no miter of the outputs ($$(grep -m 1 ERROR $$out/outputs_model.log))"; exit 1; }; \
	{ $(call survivor_checks,$$out/outputs); } > $$out/outputs_checks.ys; \
	yosys -q -l $$out/outputs_checks.log $$out/outputs_checks.ys > /dev/null \
	  || { verdict "TEST FAIL $*: the comparisons of the outputs do not take the pause ($$(grep -m 1 ERROR $$out/outputs_checks.log))"; exit 1; }; \
	$(call survivor_sby,outputs.il,bmc,abc bmc3) > $$out/outputs.sby; \
	( cd $$out && taskset -c $(SURVIVOR_CPUS) timeout $$(( $(SURVIVOR_TIMEOUT) + 60 )) sby -f outputs.sby > outputs.log 2>&1 ); \
	outputs=$(call survivor_status,$$out/outputs); \
	step=$$(sed -n 's/.*failed assertion .* at  *step \([0-9]*\).*/\1/p' $$out/outputs.log | head -1); \
	if [ $$outputs = FAIL ]; then verdict "TEST PASS $*: the proof fails and an output differs in step $$step ($$(( $$(date +%s) - start )) s)"; \
	else verdict "TEST FAIL $*: the proof fails, but the outputs alone end $$outputs within $(SURVIVOR_DEPTH) steps"; fi

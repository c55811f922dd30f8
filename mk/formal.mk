# FORMAL PROOF OF THE TIMELINE
# Every task must end in PASS: the unbounded proof, the covers from reset and the two
# witnesses far from time zero. UNKNOWN, a time-out or a missing tool fails the check.
FORMAL_OUT := $(BUILD)/formal
FORMAL_JOBS ?= 4
FORMAL_TIMEOUT_S := 600
FORMAL_SBY := tests/formal/timeline.sby
FORMAL_TASKS := proof reach far_2p23_check far_2p23_cover far_1e8_check far_1e8_cover
FORMAL_TOOLS := sby yosys yosys-smtbmc z3
HELP_TARGETS += formal-timeline test-formal-timeline

.PHONY: formal-timeline test-formal-timeline

# formal_run TIMELINE,PREFIX,TASKS
define formal_run
for tool in $(FORMAL_TOOLS); do \
  command -v $$tool > /dev/null || { echo "FAIL formal timeline: $$tool is not installed"; exit 1; }; \
done; \
rm -rf $(2) $(2)_* && mkdir -p $(2); \
start=$$(date +%s); \
TIMELINE_SOURCE=$(1) timeout $(FORMAL_TIMEOUT_S) sby -f -j $(FORMAL_JOBS) --prefix $(2)/run $(FORMAL_SBY) $(3) > $(2)/sby.log 2>&1; \
echo "sby exit $$? after $$(( $$(date +%s) - start )) s" >> $(2)/sby.log
endef

# task_status PREFIX,TASK
task_status = $$(cut -d' ' -f1 $(1)/run_$(2)/status 2>/dev/null || echo MISSING)

formal-timeline:
	@$(call formal_run,rtl/top/timeline.sv,$(FORMAL_OUT)/timeline,$(FORMAL_TASKS))
	@failed=0; summary=""; \
	for task in $(FORMAL_TASKS); do \
	  status=$(call task_status,$(FORMAL_OUT)/timeline,$$task); \
	  summary="$$summary $$task $$status,"; \
	  [ "$$status" = PASS ] || failed=1; \
	done; \
	took=$$(tail -n 1 $(FORMAL_OUT)/timeline/sby.log); \
	if [ $$failed = 0 ]; then echo "PASS formal timeline:$$summary $$took"; \
	else grep -h 'summary: .*failed\|Unreached\|TIMEOUT\|ERROR' $(FORMAL_OUT)/timeline/run_*/logfile.txt 2>/dev/null | head -n 20; \
	  echo "FAIL formal timeline:$$summary $$took, see $(FORMAL_OUT)/timeline"; exit 1; fi

# A copy of the timeline that decides lateness on 24 bits, as the channel compares time, must
# lose the proof, fail both witness checks with a trace, and leave both witness covers unreached.
FORMAL_BAD := $(FORMAL_OUT)/late_24bit
FORMAL_BAD_TASKS := proof far_2p23_check far_1e8_check far_2p23_cover far_1e8_cover

test-formal-timeline:
	@mkdir -p $(FORMAL_BAD)/rtl
	@sed -f tests/cases/formal/late_24bit.sed rtl/top/timeline.sv > $(FORMAL_BAD)/rtl/timeline.sv
	@grep -q "assign late = 24'(now_late" $(FORMAL_BAD)/rtl/timeline.sv || { echo "TEST FAIL the lateness compare was not patched"; exit 1; }
	@$(call formal_run,$(FORMAL_BAD)/rtl/timeline.sv,$(FORMAL_BAD)/sby,$(FORMAL_BAD_TASKS))
	@out=$(FORMAL_BAD)/sby; failed=0; \
	for task in $(FORMAL_BAD_TASKS); do \
	  status=$(call task_status,$$out,$$task); \
	  case $$task in \
	    proof) want="UNKNOWN FAIL"; line='failed assertion timeline_formal.apply_now';; \
	    *_check) want=FAIL; line='failed assertion timeline_formal.apply_now';; \
	    *) want=FAIL; line='Unreached cover statement at timeline_formal: far_commit';; \
	  esac; \
	  if ! echo " $$want " | grep -q " $$status " || ! grep -q "$$line" $$out/run_$$task/logfile.txt 2>/dev/null; then \
	    echo "TEST FAIL formal timeline on the 24-bit compare: $$task ended $$status without '$$line'"; failed=1; \
	  else echo "$$task $$status: $$line"; fi; \
	done; \
	[ $$failed = 0 ] || exit 1
	@echo "TEST PASS formal timeline loses the proof and both witnesses on a 24-bit lateness compare ($$(tail -n 1 $(FORMAL_BAD)/sby/sby.log))"

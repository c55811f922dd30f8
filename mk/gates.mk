# CLOCK GATES ON THE ROUTED LEVELS
# The gate report of the trial, on each level's final layout and extracted parasitics, once with each
# grade's functional constraints: every gate with its bank, its own delay and edge, how the trunk rule
# classes its nets, and the worst enable setup at the slow corner and hold at the fast one.
GATES_OUT := $(BUILD)/gates
GATES_MODES := func_150 func
GATES_CPUS ?= 0-2
GATES_THREADS ?= 3
HELP_TARGETS += gate-report

.PHONY: gate-report
gate_block_env_dds_top = FLOW_BLOCK_LEFS='$(CHANNEL_LEF)' FLOW_BLOCK_LIBS_SLOW='$(CHANNEL_LIB_SLOW)' FLOW_BLOCK_LIBS_FAST='$(CHANNEL_LIB_FAST)'

# gate_one LEVEL,MODE
define gate_one
test -f $(BUILD)/$(1)/final/$(1).odb || { echo "FAIL gate report: $(BUILD)/$(1)/final/$(1).odb is missing"; exit 1; }; \
rm -rf $(GATES_OUT)/$(1)/$(2) && mkdir -p $(GATES_OUT)/$(1)/$(2); \
FLOW_TOP=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_SDC=constraints/$(1).$(2).sdc FLOW_THREADS=$(GATES_THREADS) \
  GATES_INPUT=$(BUILD)/$(1)/final/$(1).odb GATES_SPEF_PREFIX=$(BUILD)/$(1)/final/$(1) TRIAL_OUT=$(GATES_OUT)/$(1)/$(2)/ \
  $(gate_block_env_$(1)) taskset -c $(GATES_CPUS) $(call pnr_run,scripts/trial_gates.tcl,$(GATES_OUT)/$(1)/$(2)/gates.log) \
  && grep -q '^clock gating hold fast' $(GATES_OUT)/$(1)/$(2)/gates_summary.rpt \
  || { tail -n 20 $(GATES_OUT)/$(1)/$(2)/gates.log; echo "FAIL gate report $(1) $(2): no verdict"; exit 1; }; \
grep -vE '^clock gating (setup|hold) ' $(GATES_OUT)/$(1)/$(2)/gates_summary.rpt | sed 's/^/$(1) $(2) /'; \
grep -m 1 '^clock gating setup' $(GATES_OUT)/$(1)/$(2)/gates_summary.rpt | sed 's/^/$(1) $(2) worst /'; \
grep -m 1 '^clock gating hold' $(GATES_OUT)/$(1)/$(2)/gates_summary.rpt | sed 's/^/$(1) $(2) worst /'
endef

gate-report:
	@$(foreach level,dds_channel dds_top,$(foreach mode,$(GATES_MODES),( $(call gate_one,$(level),$(mode)) ) &&)) true

# EQUIVALENCE OF THE ROUTED NETLISTS
# Each routed netlist is proved against its RTL with scan_en held at 0 and the scan outputs taken
# off. The top is compared with the partition as a black box, so the partition counts at its pins.
# The netlists are only read here: a missing one fails the check rather than starting its flow.
ROUTED_EQUIV := $(BUILD)/equiv
ROUTED_EQUIV_CPUS ?= 3-8
ROUTED_EQUIV_THREADS ?= 6
HELP_TARGETS += equiv-routed-channel equiv-routed-top test-equiv-routed

.PHONY: equiv-routed-channel equiv-routed-top test-equiv-routed test-equiv-routed-channel test-equiv-routed-top

# Fill cells have no function and are dropped; antenna diodes only load their net.
ROUTED_EQUIV_DROPPED := sg13g2_fill_% sg13g2_decap_%
ROUTED_EQUIV_SINKS := sg13g2_antennanp

# CHECKS
# Settings of each check, read when its recipe runs
equiv_top_routed_channel := dds_channel
equiv_rtl_routed_channel = $(CHANNEL_RTL)
equiv_netlist_routed_channel := $(BUILD)/dds_channel/final/dds_channel.v
equiv_clocks_routed_channel := smp_clk
equiv_hints_routed_channel := $(BUILD)/dds_channel/synth/hints
equiv_boxes_routed_channel :=
equiv_chains_routed_channel := 2
equiv_out_routed_channel := $(ROUTED_EQUIV)

equiv_top_routed_top := dds_top
equiv_rtl_routed_top = $(TOP_RTL)
equiv_netlist_routed_top := $(BUILD)/dds_top/final/dds_top.v
equiv_clocks_routed_top := smp_clk fab_clk
equiv_hints_routed_top := $(BUILD)/dds_top/synth/hints
equiv_boxes_routed_top := dds_channel
equiv_chains_routed_top := 12
equiv_out_routed_top := $(ROUTED_EQUIV)

# The partition's scan chains, for tracing a top netlist's cones.
equiv_block_dds_top := --block $(BUILD)/dds_channel/final/dds_channel.v:dds_channel:2

# routed_equiv CHECK,NETLIST,FOLDER,NAME
# The verdict names the compare points proved and each one left open, with its cause. Every proof is of
# mission use, with scan_en and test_mode held at 0, as for the placed partition.
define routed_equiv
for file in $(2) $(equiv_hints_$(1)) $(equiv_rtl_$(1)); do \
  test -e $$file || { echo "FAIL equivalence $(1): $$file is missing"; exit 1; }; \
done; \
mkdir -p $(dir $(3)); \
start=$$(date +%s); \
taskset -c $(ROUTED_EQUIV_CPUS) env $(call equiv_run,$(equiv_top_$(1)),$(equiv_rtl_$(1)),$(2),$(3),$(equiv_clocks_$(1)),scan_en=0 test_mode=0,scan_out,$(equiv_hints_$(1)),$(ROUTED_EQUIV_THREADS),$(equiv_boxes_$(1)),) > $(3).log 2>&1; \
status=$$?; \
$(call equiv_verdict,$(4),$(3),$$status,$$(( $$(date +%s) - start )),$(2),$(ROUTED_EQUIV_DROPPED),$(ROUTED_EQUIV_SINKS)) | tee $(3).verdict; \
test $${PIPESTATUS[0]} -eq 0
endef

equiv-routed-channel:
	@$(call routed_equiv,routed_channel,$(equiv_netlist_routed_channel),$(ROUTED_EQUIV)/routed_channel,routed_channel)

equiv-routed-top:
	@$(call routed_equiv,routed_top,$(equiv_netlist_routed_top),$(ROUTED_EQUIV)/routed_top,routed_top)

# PLANTED FAULTS
# Each case in tests/cases/equiv swaps two inputs of one gate in a register's cone, in a copy of
# a routed netlist made at run time. The check must then find a difference: a pass or a run that
# ends without an answer fails the test.

# equiv_bad CASE,CHECK
define equiv_bad
test -e $(equiv_netlist_$(2)) || { echo "TEST FAIL case $(1): $(equiv_netlist_$(2)) is missing"; exit 1; }; \
level=$$(cut -d' ' -f1 tests/cases/equiv/$(1).fault); \
test "$$level" = $(equiv_top_$(2)) || { echo "TEST FAIL case $(1) is for $$level, not $(2)"; exit 1; }; \
rm -rf $(equiv_out_$(2))/bad/$(2)_$(1).* $(equiv_out_$(2))/bad/$(2)_$(1) && mkdir -p $(equiv_out_$(2))/bad && \
python3 scripts/netlist_fault.py --netlist $(equiv_netlist_$(2)) --fault tests/cases/equiv/$(1).fault \
  --chains $(equiv_chains_$(2)) $(equiv_block_$(equiv_top_$(2))) --models $(CELL_MODELS) $(SRAM_MODELS) \
  --output $(equiv_out_$(2))/bad/$(2)_$(1).v > $(equiv_out_$(2))/bad/$(2)_$(1).fault.log 2>&1 || { cat $(equiv_out_$(2))/bad/$(2)_$(1).fault.log; echo "TEST FAIL cannot plant the fault of case $(1)"; exit 1; }; \
if ( $(call routed_equiv,$(2),$(equiv_out_$(2))/bad/$(2)_$(1).v,$(equiv_out_$(2))/bad/$(2)_$(1),$(2) with case $(1)) ) > /dev/null; then \
  echo "TEST FAIL the $(2) check passes case $(1): $$(cat $(equiv_out_$(2))/bad/$(2)_$(1).fault.log)"; exit 1; \
fi; \
grep -q '^  differs at ' $(equiv_out_$(2))/bad/$(2)_$(1).verdict && grep -q '^FAIL equivalence .*: differences found (exit 1)' $(equiv_out_$(2))/bad/$(2)_$(1).verdict \
  || { cat $(equiv_out_$(2))/bad/$(2)_$(1).verdict; echo "TEST FAIL the $(2) check failed case $(1) without finding the difference"; exit 1; }; \
echo "TEST PASS the $(2) check fails case $(1) ($$(cat $(equiv_out_$(2))/bad/$(2)_$(1).fault.log)): $$(grep -m1 '^  differs at' $(equiv_out_$(2))/bad/$(2)_$(1).verdict | sed 's/^ *//'),$$(sed -n 's/.*; \([0-9]* s\)$$/ \1/p' $(equiv_out_$(2))/bad/$(2)_$(1).verdict)"
endef

test-equiv-routed: test-equiv-routed-channel test-equiv-routed-top

test-equiv-routed-channel:
	@$(call equiv_bad,envelope_product,routed_channel)

test-equiv-routed-top:
	@$(call equiv_bad,phase_product,routed_top)

# RELEASE 2.1 HAND-OFF
# The metal change touches only the top, so its views go to a folder of their own beside release 2.0's, timed
# with release 2.0's partition views. The folder adds the patch, the masks to be cut again and the wire
# comparison, and its spare list marks each spare used or remaining.
HANDOFF_ECO := $(BUILD)/handoff_2.1
HANDOFF_RUN_dds_top_eco ?= unnamed
HANDOFF_ECO_INPUTS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dds_channel/dds_channel_$(corner).lib) \
  $(HANDOFF)/dds_channel/dds_channel.v $(HANDOFF_METAL5)
HANDOFF_ECO_VIEWS := metal.txt=eco/metal.txt rtl.patch=eco/rtl.patch masks.rpt=scripts/mask_compare.py \
  wires.rpt=scripts/eco_metal.py
HELP_TARGETS += handoff-eco
.SECONDARY: $(HANDOFF_ECO_INPUTS)

.PHONY: handoff-eco
handoff-eco: $(HANDOFF_ECO_INPUTS)
	$(MAKE) --no-print-directory HANDOFF=$(HANDOFF_ECO) HANDOFF_LEVELS=dds_top HANDOFF_SOURCE_dds_top=$(ECO_BUILD) \
	  HANDOFF_CHANNEL=$(HANDOFF)/dds_channel HANDOFF_METAL5=$(HANDOFF_METAL5) HANDOFF_RUN_dds_top=$(HANDOFF_RUN_dds_top_eco) \
	  HANDOFF_SPARES_SETTINGS_dds_top='SPARES_USED=$(ECO_METAL) SPARES_REVISION_VALUE=0x01' \
	  HANDOFF_EXTRA_VIEWS_dds_top='$(HANDOFF_ECO_VIEWS)' \
	  $(addprefix -o ,$(HANDOFF_ECO_INPUTS)) $(HANDOFF_ECO)/dds_top/MANIFEST
	@echo "$(HANDOFF_ECO)/dds_top:"; tail -n +7 $(HANDOFF_ECO)/dds_top/MANIFEST | cut -f1,2 | column -t | sed 's/^/  /'
	@$(MAKE) --no-print-directory HANDOFF=$(HANDOFF_ECO) HANDOFF_LEVELS=dds_top compare-abstracts

$(HANDOFF_ECO)/dds_top/metal.txt: $(ECO_METAL)
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_ECO)/dds_top/rtl.patch: eco/rtl.patch
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_ECO)/dds_top/masks.rpt: $(ECO_BUILD)/masks/masks.rpt
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_ECO)/dds_top/wires.rpt: $(ECO_BUILD)/final/$(ECO_TOP).def scripts/eco_metal.py $(ECO_METAL)
	mkdir -p $(dir $@) $(ECO_BUILD)/wires
	python3 scripts/eco_metal.py compare $(ECO_METAL) $(ECO_START_DEF) $< $(ECO_BUILD)/wires/wires.rpt > /dev/null
	cp $(ECO_BUILD)/wires/wires.rpt $@

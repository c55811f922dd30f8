# KIT VIEWS
# Cell and technology views come from the installed flow's copy of the kit, which the sign-off
# reads too; its vias and cell revision differ from the kit's own folder. The SRAMs come from the kit.
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(KIT_PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_FAST := $(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LIB_TYP := $(KIT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

SRAM_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SRAM_LEFS := $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
SRAM_LIBS_SLOW := $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
SRAM_LIBS_FAST := $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
SRAM_LIBS_TYP := $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
CELL_GDS := $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds
SRAM_GDS := $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/gds/$(m).gds)
LAYER_MAP := $(KIT_PLATFORM)/sg13g2.map
SRAM_MODELS := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,$(addsuffix .v,$(SRAM_MACROS)) \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

LIBS_SLOW := $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)
LIBS_FAST := $(CELL_LIB_FAST) $(SRAM_LIBS_FAST)
LIBS_TYP := $(CELL_LIB_TYP) $(SRAM_LIBS_TYP)

export TECH_LEF CELL_LEF SRAM_LEFS LIBS_SLOW LIBS_FAST LIBS_TYP

# SYNTHESIS
# Scan twins, latches, delay cells and three-state drivers are left to the layout steps or barred.
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*

# Clock gating is on in the released flow (base layer 4): every load-enable bank of four bits or
# more gets a library gate, with up to 256 bits behind one gate, so that a gate takes its whole
# bank up to the kit's fanout of eight. Left to cost and drive, gatesyn gave gates of four or five
# flops, 173 in the partition against 107, which drew 1.1 mW more a partition at global route
# (trial-r against trial-u). An empty SYNTH_CLOCK_GATING turns gating off.
SYNTH_CLOCK_GATING ?= 4
SYNTH_CLOCK_GATING_MAX_BITS ?= 256
SYNTH_CLOCK_GATING_EXCEPT ?=

# synth_run TOP,SOURCES,SDC,OUT,THREADS,BLACKBOXES,BLOCK_LIBS,KEEP
define synth_run
SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' SYNTH_THREADS='$(5)' \
SYNTH_BLACKBOXES='$(6)' SYNTH_BLOCK_LIBS='$(7)' SYNTH_KEEP='$(8)' \
SYNTH_LIBS='$(LIBS_SLOW)' SYNTH_LEFS='$(CELL_LEF) $(SRAM_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' SYNTH_CLOCK_GATING='$(SYNTH_CLOCK_GATING)' \
SYNTH_CLOCK_GATING_EXCEPT='$(SYNTH_CLOCK_GATING_EXCEPT)' SYNTH_CLOCK_GATING_MAX_BITS='$(SYNTH_CLOCK_GATING_MAX_BITS)' \
$(SYNTH) $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1
endef

# Constraints may source the sign-off's SDC helper.
SIGNOFF_SDC_DIR := /opt/signoff

# PLACE AND ROUTE
# The router takes OpenROAD's Tcl; pictures need OpenROAD itself, which reads DEF only from it.
PNR := laypnr -exit
VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# The top's drop analysis stays on OpenROAD, because the router's grid solver lumps each Metal1
# rail into a few long pieces and understates the worst rail current that the sign-off finds.
DROP_ANALYSIS := openroad -no_init -no_splash -exit

# pnr_run SCRIPT,LOG
# Settings that only this router takes stand in tools/hooks, which the layout scripts source.
define pnr_run
env FLOW_HOOKS=tools/hooks $(PNR) $(1) > $(2) 2>&1
endef

# SIMULATION
SIM := poppy sim
SIM_VERILATE := poppy verilate

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_SCRIPT := tools/equiv.sh
EQUIV_WALL_S := 3600

# equiv_run TOP,SOURCES,NETLIST,FOLDER,CLOCKS,CONSTANTS,REMOVED_PORTS,HINTS,THREADS,BLACKBOXES,BLOCK_LIBS,GATES
# GATES set to enables reads every library clock gate, on either side, as the load enable of the
# registers behind it, so that gated RTL can be proved against the ungated source. An empty HINTS
# runs the check without the synthesis run's hints.
define equiv_run
EQUIV_TOP='$(1)' EQUIV_SOURCES='$(2)' EQUIV_NETLIST='$(3)' EQUIV_DIR='$(4)' EQUIV_CLOCKS='$(5)' \
EQUIV_CONSTANTS='$(6)' EQUIV_REMOVED_PORTS='$(7)' EQUIV_HINTS='$(8)' EQUIV_THREADS='$(9)' \
EQUIV_BLACKBOXES='$(10)' EQUIV_BLOCK_LIBS='$(11)' EQUIV_GATES='$(12)' EQUIV_LIBS='$(LIBS_SLOW)' \
EQUIV_WALL_S='$(EQUIV_WALL_S)' bash $(EQUIV_SCRIPT)
endef

# equiv_verdict NAME,FOLDER,STATUS,SECONDS,NETLIST,DROPPED,SINKS
# One line from the check's report, then each difference and each point left open with its cause.
# Only fill cells may be dropped and only the listed masters let off as loads.
define equiv_verdict
python3 tools/equiv_report.py --name '$(1)' --folder $(2) --status $(3) --seconds $(4) --netlist $(5) \
  --dropped $(6) --sinks $(7)
endef

# ===========================================================================
# Makefile : synthesis, layout and sign-off of pwe
# ===========================================================================

DESIGN      ?= pwe
DESIGN_JSON ?= design.json
BUILD       ?= build/$(DESIGN)
# Layout results repeat exactly only at one thread count; the recorded layout was built with eight.
NUM_CORES   ?= 8

FLOW_WORK    = $(BUILD)/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN)/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/$(DESIGN)/base

include tools/tools.mk

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      = $(PLATFORM_DIR)/lef

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

FLAVORS      = R L SL
MEMORIES     = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
CELL_GROUPS  = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
               SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
SLOW_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,$(CELL_GROUPS), \
                   $(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group))))
FAST_CELL_LIBS = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
MEMORY_LIBS    = $(foreach name,$(MEMORIES),$(LIB_DIR)/$(name).lib)
MEMORY_LEFS    = $(foreach name,$(MEMORIES),$(LEF_DIR)/$(name).lef)
CELL_LEFS      = $(foreach flavor,$(FLAVORS),$(LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
TECH_LEF       = $(LEF_DIR)/asap7_tech_1x_201209.lef

# Cells barred in synthesis and repair: the platform's own list, and flops without a scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFHQNV2X* DFFHQNV4X* DFFHQNH2V2X*

LAYOUT_DONT_USE_CELLS = $(DONT_USE_CELLS)

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

RTL_FILES = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c \
              'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))

FUNC_SDC  = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
MARGIN_SDC = constraints/layout_margin.sdc
LAYOUT_SDC = $(BUILD)/synth/func.sdc

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes: the stamp holds their hash and is rewritten
# only when the hash differs, so a fresh checkout or a touched file with the same content rebuilds nothing more.
# File names count without their folder, so that a build folder can be copied or moved.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | sed 's| .*/| |'; echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) $(MARGIN_SDC) tools/synth.tcl tools/tools.mk

$(BUILD)/synth/inputs.sha: FORCE
	@test -f $(DESIGN_JSON) || { echo "make: $(DESIGN_JSON) is missing"; exit 1; }
	$(call stamp,$@,$(SYNTH_INPUTS),$(DONT_USE_CELLS) $(SLOW_CELL_LIBS) $(MEMORY_LIBS))

# Synthesis reads the functional constraints alone. The layout stages read them with the layout's margins
# (constraints/layout_margin.sdc), written into the synthesis folder as func.sdc and carried through the
# stages as its copy pwe.sdc. Sign-off and the checks after layout read the functional constraints alone.
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	@mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_OUT_DIR=$(@D) SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MEMORY_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_THREADS=$(NUM_CORES) \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(FUNC_SDC) $(MARGIN_SDC) > $(@D)/func.sdc
	cp $(@D)/func.sdc $(@D)/$(DESIGN).sdc
	@grep -h "cells\|area\|slack" $(@D)/synth_results.rpt | head -6

.PHONY: synth
synth: $(BUILD)/synth/$(DESIGN).v

# ---------------------------------------------------------------------------
# Floorplan, power grid and scan flops
# ---------------------------------------------------------------------------

FLOORPLAN_INPUTS = $(BUILD)/synth/$(DESIGN).v $(BUILD)/synth/$(DESIGN).sdc flow/config.mk flow/floorplan.py \
                   flow/pdn.tcl flow/tapcell.tcl flow/scan_swap.tcl flow/write_def.tcl tools/tools.mk

# The cell area that sizes the outline: that of the one-lane netlist at the RTL freeze, so that a later netlist
# change keeps the outline at 340.254 x 228.150 um.
FLOORPLAN_CELL_AREA ?= 11503.6

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS),$(FLOORPLAN_CELL_AREA) $(LAYOUT_DONT_USE_CELLS))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	python3 flow/floorplan.py --netlist $(BUILD)/synth/$(DESIGN).v --out $(@D) \
	  --lef $(CELL_LEFS) $(MEMORY_LEFS) $(if $(FLOORPLAN_CELL_AREA),--cell-area $(FLOORPLAN_CELL_AREA))
	@mkdir -p $(FLOW_RESULTS)
	cp $(BUILD)/synth/$(DESIGN).v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(BUILD)/synth/$(DESIGN).sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $@
	cp $(FLOW_REPORTS)/scan_swap.rpt $(@D)/
	STAGE_DB=$@ STAGE_DEF=$(@D)/$(DESIGN).def $(LAYOUT_SCRIPT) flow/write_def.tcl > $(@D)/write_def.log

.PHONY: floorplan
floorplan: $(BUILD)/floorplan/$(DESIGN).odb

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

PLACE_INPUTS = $(BUILD)/floorplan/$(DESIGN).odb flow/config.mk flow/place_repair.tcl flow/scan_stitch.tcl \
               flow/spares.tcl flow/write_def.tcl tools/tools.mk

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$@,$(PLACE_INPUTS),$(LAYOUT_DONT_USE_CELLS) $(NUM_CORES))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	@mkdir -p $(@D)
	$(FLOW_MAKE) do-place
	cp $(FLOW_RESULTS)/3_place.odb $(@D)/work.odb
	cp $(FLOW_REPORTS)/scan_chains.rpt $(@D)/
	STAGE_DB=$(@D)/work.odb SPARE_REPORT=$(@D)/spares.rpt SPARE_FLOORPLAN=$(BUILD)/floorplan/floorplan.json \
	  $(LAYOUT_SCRIPT) flow/spares.tcl > $(@D)/spares.log 2>&1 || { tail -20 $(@D)/spares.log; exit 1; }
	@grep "spares:" $(@D)/spares.log
	mv $(@D)/work.odb $@
	STAGE_DB=$@ STAGE_DEF=$(@D)/$(DESIGN).def STAGE_VERILOG=$(@D)/$(DESIGN).v \
	  $(LAYOUT_SCRIPT) flow/write_def.tcl > $(@D)/write_def.log

.PHONY: place
place: $(BUILD)/place/$(DESIGN).odb

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Each later stage starts from the database that the stage before it saved, and saves its own with its
# constraints and DEF.
define save_stage
	cp $(FLOW_RESULTS)/$(1).odb $(2)/$(DESIGN).odb
	cp $(FLOW_RESULTS)/$(1).sdc $(2)/$(DESIGN).sdc
	STAGE_DB=$(2)/$(DESIGN).odb STAGE_DEF=$(2)/$(DESIGN).def $(LAYOUT_SCRIPT) flow/write_def.tcl > $(2)/write_def.log
endef

CTS_INPUTS = $(BUILD)/place/$(DESIGN).odb flow/config.mk flow/cts_prepare.tcl flow/cts_repair.tcl tools/clock_tree.mk \
             flow/func_hold.tcl flow/shift_hold.tcl $(LAYOUT_SDC) $(SHIFT_SDC) flow/write_def.tcl tools/tools.mk

# Hold slack kept in hand by every hold repair (ps)
HOLD_MARGIN = 5

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,$@,$(CTS_INPUTS),$(LAYOUT_DONT_USE_CELLS) $(CTS_ARGS) $(HOLD_MARGIN))

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	cp $(BUILD)/place/$(DESIGN).odb $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) do-cts
	cp $(FLOW_RESULTS)/4_cts.odb $@
	cp $(FLOW_RESULTS)/4_cts.sdc $(@D)/$(DESIGN).sdc
	STAGE_DB=$@ HOLD_SDC=$(LAYOUT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) HOLD_MARGIN=$(HOLD_MARGIN) \
	HOLD_FAST_LIBS="$(FAST_CELL_LIBS) $(MEMORY_LIBS)" \
	  $(LAYOUT_SCRIPT) flow/func_hold.tcl > $(@D)/func_hold.log 2>&1 || { tail -20 $(@D)/func_hold.log; exit 1; }
	@grep "func_hold:" $(@D)/func_hold.log
	STAGE_DB=$@ HOLD_SDC=$(SHIFT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) HOLD_MARGIN=$(HOLD_MARGIN) \
	HOLD_SLOW_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS)" HOLD_FAST_LIBS="$(FAST_CELL_LIBS) $(MEMORY_LIBS)" \
	  $(LAYOUT_SCRIPT) flow/shift_hold.tcl > $(@D)/shift_hold.log 2>&1 || { tail -20 $(@D)/shift_hold.log; exit 1; }
	@grep "shift_hold:" $(@D)/shift_hold.log
	STAGE_DB=$@ STAGE_DEF=$(@D)/$(DESIGN).def $(LAYOUT_SCRIPT) flow/write_def.tcl > $(@D)/write_def.log

.PHONY: cts
cts: $(BUILD)/cts/$(DESIGN).odb

# ---------------------------------------------------------------------------
# Global and detailed routing
# ---------------------------------------------------------------------------

GRT_INPUTS = $(BUILD)/cts/$(DESIGN).odb flow/config.mk flow/global_route_layers.tcl flow/write_def.tcl \
             tools/tools.mk

$(BUILD)/grt/inputs.sha: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call stamp,$@,$(GRT_INPUTS),$(LAYOUT_DONT_USE_CELLS))

$(BUILD)/grt/$(DESIGN).odb: $(BUILD)/grt/inputs.sha
	cp $(BUILD)/cts/$(DESIGN).odb $(FLOW_RESULTS)/4_cts.odb
	cp $(BUILD)/cts/$(DESIGN).sdc $(FLOW_RESULTS)/4_cts.sdc
	$(FLOW_MAKE) do-5_1_grt
	$(call save_stage,5_1_grt,$(@D))
	cp $(FLOW_REPORTS)/congestion.rpt $(@D)/ 2>/dev/null || true

ROUTE_INPUTS = $(BUILD)/grt/$(DESIGN).odb flow/config.mk flow/write_def.tcl tools/tools.mk

$(BUILD)/route/inputs.sha: $(BUILD)/grt/$(DESIGN).odb FORCE
	$(call stamp,$@,$(ROUTE_INPUTS),$(LAYOUT_DONT_USE_CELLS))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	cp $(BUILD)/grt/$(DESIGN).odb $(FLOW_RESULTS)/5_1_grt.odb
	cp $(BUILD)/grt/$(DESIGN).sdc $(FLOW_RESULTS)/5_1_grt.sdc
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call save_stage,5_route,$(@D))
	cp $(FLOW_REPORTS)/5_route_drc.rpt $(@D)/

.PHONY: grt route
grt: $(BUILD)/grt/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb

# ---------------------------------------------------------------------------
# Extraction of routed wires
# ---------------------------------------------------------------------------

# The repair rounds, the recovery and the final report time wires that OpenROAD extracts from the DEF, as
# sign-off does (flow/extract_rc.tcl). On run 50's layout the layout tool's own extraction read setup at SS
# 13.6 ps over sign-off's and hold at FF 0.3 ps over it, and sign-off's wires in the layout tool's timer read
# both within 0.2 ps of sign-off.
EXTRACT_ENV = EXTRACT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)" EXTRACT_LIB=$(firstword $(SLOW_CELL_LIBS)) \
              PLATFORM_DIR=$(PLATFORM_DIR)

# $(1) DEF, $(2) SPEF, $(3) log
define extract_wires
	EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) $(EXTRACT_ENV) $(EXTRACT_SCRIPT) flow/extract_rc.tcl > $(3) 2>&1 || \
	  { tail -20 $(3); exit 1; }
endef

# ---------------------------------------------------------------------------
# Repair on the routed database
# ---------------------------------------------------------------------------

# The clk_cfg gate's flavour first, which moves clk_cfg's registers against clk_core's on extracted wires at the
# slow corner and so changes the crossings' hold. Shift-mode hold next, at the slow and then the fast corner, then functional hold at the fast corner, setup at
# the slow corner, and slew and capacitance at both, each on extracted wires with only the touched nets routed
# again. Shift-mode hold at the fast corner comes again last, since the functional rounds' resizing left a scan
# path at -2.0 ps on run 52. Timing rounds load one corner, as sign-off times one corner at a time, and time the extracted wires
# read back from a SPEF file: without them, the rounds of run 41 read shift hold at 7.3 ps and setup at 22.5
# where extracted wires at SS alone gave -2.4 and 8.9. The wires are extracted as sign-off extracts them
# (see above), which leaves 0.2 ps between the rounds' setup at SS and sign-off's on run 50, against 13.4 with
# the layout tool's extraction. The setup margin, 2 ps over recovery's, covers the repair's own estimates on
# the nets that it routes again. Nothing later in the flow repairs timing, so no round can be undone.
ECO_INPUTS     = $(BUILD)/route/$(DESIGN).odb flow/config.mk flow/eco.tcl flow/extract_rc.tcl \
                 flow/global_route_layers.tcl $(LAYOUT_SDC) $(SHIFT_SDC) tools/tools.mk
ECO_FILL_CELLS = $(foreach flavor,$(FLAVORS),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10, \
                   $(cell)_ASAP7_75t_$(flavor)))
ECO_SETTINGS   = ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 ECO_SETUP_MARGIN=5 ECO_CFG_GATE=u_clkctl.u_gate_cfg.u_cell

define eco_round
	STAGE_DB=$(@D)/work.odb ECO_ACTION=$(1) ECO_SDC=$(2) ECO_CORNERS="$(3)" ECO_HOLD_MARGIN=$(HOLD_MARGIN) \
	ECO_REPORT=$(@D)/eco_$(1)_$(basename $(notdir $(2)))$(4).rpt ECO_DRC=$(@D)/eco_$(1)_drc.rpt ECO_SPEF=$(@D)/eco.spef \
	ECO_DEF=$(@D)/eco.def ECO_EXTRACT="$(EXTRACT_SCRIPT) flow/extract_rc.tcl" $(EXTRACT_ENV) \
	ECO_SLOW_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS)" ECO_FAST_LIBS="$(FAST_CELL_LIBS) $(MEMORY_LIBS)" \
	ECO_LAYERS_TCL=flow/global_route_layers.tcl \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 FILL_CELLS="$(strip $(ECO_FILL_CELLS))" \
	$(ECO_SETTINGS) $(LAYOUT_SCRIPT) flow/eco.tcl > $(@D)/eco_$(1)_$(basename $(notdir $(2)))$(4).log 2>&1 || \
	  { tail -20 $(@D)/eco_$(1)_$(basename $(notdir $(2)))$(4).log; exit 1; }
	@sed 's/^/eco $(1) $(basename $(notdir $(2)))$(4): /' $(@D)/eco_$(1)_$(basename $(notdir $(2)))$(4).rpt
endef

$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(DESIGN).odb FORCE
	$(call stamp,$@,$(ECO_INPUTS),$(ECO_SETTINGS) $(HOLD_MARGIN) $(LAYOUT_DONT_USE_CELLS))

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha
	@mkdir -p $(@D)
	cp $(BUILD)/route/$(DESIGN).odb $(@D)/work.odb
	$(call eco_round,clock,$(LAYOUT_SDC),slow)
	$(call eco_round,hold,$(SHIFT_SDC),slow,_ss)
	$(call eco_round,hold,$(SHIFT_SDC),fast,_ff)
	$(call eco_round,hold,$(LAYOUT_SDC),fast)
	$(call eco_round,setup,$(LAYOUT_SDC),slow)
	$(call eco_round,design,$(LAYOUT_SDC),slow fast)
	$(call eco_round,hold,$(SHIFT_SDC),fast,_ff_last)
	cp $(@D)/eco_design_drc.rpt $(@D)/5_route_drc.rpt
	cp $(BUILD)/route/$(DESIGN).sdc $(@D)/$(DESIGN).sdc
	mv $(@D)/work.odb $@
	STAGE_DB=$@ STAGE_DEF=$(@D)/$(DESIGN).def $(LAYOUT_SCRIPT) flow/write_def.tcl > $(@D)/write_def.log

.PHONY: eco
eco: $(BUILD)/eco/$(DESIGN).odb

# ---------------------------------------------------------------------------
# Threshold recovery on the repaired database
# ---------------------------------------------------------------------------

# Cells on paths under the setup margin at SS first move down to a lower threshold flavour of the same footprint
# (the mend), then cells with setup slack to spare at SS move up to a higher one, and a swap or a mend on any
# path short of the hold margin at FF or SS is undone. Every step that times loads one corner alone, on wires
# extracted as sign-off extracts them. The setup margin leaves room for the difference between the layout
# tool's timer and sign-off's on the same wires, 0.2 ps at SS on run 50, where the layout tool's own
# extraction had left 13.4 ps under a margin of 15. A swap that takes a net over 288 ps (the repair's 10% slew
# margin under the kit's 320 ps) is undone, and cells on nets that the case analysis holds constant keep their
# flavour: run 42's recovery had put 24 pins over 320 ps at SS.
TYPICAL_CELL_LIBS = $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))
VT_INPUTS   = $(BUILD)/eco/$(DESIGN).odb flow/vt_recover.tcl flow/final_rc.tcl flow/extract_rc.tcl $(LAYOUT_SDC) \
              $(SHIFT_SDC) tools/tools.mk
VT_SETTINGS = VT_SETUP_MARGIN=3 VT_HOLD_MARGIN=$(HOLD_MARGIN) VT_SLEW_MAX=288
VT_CORNERS  = ss tt ff
VT_LIBS_ss  = $(SLOW_CELL_LIBS) $(MEMORY_LIBS)
VT_LIBS_tt  = $(TYPICAL_CELL_LIBS) $(MEMORY_LIBS)
VT_LIBS_ff  = $(FAST_CELL_LIBS) $(MEMORY_LIBS)

# One step on the work database: $(1) step, $(2) corner, $(3) log name, $(4) settings of the step.
define vt_step
	STAGE_DB=$(@D)/work.odb VT_STEP=$(1) VT_CORNER=$(2) VT_LIBS="$(VT_LIBS_$(2))" VT_CORNERS="$(VT_CORNERS)" \
	VT_SPEF=$(@D)/$(DESIGN).spef VT_FUNC_SDC=$(LAYOUT_SDC) VT_SHIFT_SDC=$(SHIFT_SDC) VT_RC=flow/final_rc.tcl \
	VT_DEF=$(@D)/work.def VT_EXTRACT="$(EXTRACT_SCRIPT) flow/extract_rc.tcl" $(EXTRACT_ENV) \
	VT_DIR=$(@D) VT_SWAPS=$(@D)/swaps.txt VT_SWAP_LOG=$(@D)/swap.rpt VT_REPORT=$(@D)/vt.rpt \
	VT_MENDS=$(@D)/mends.txt VT_MEND_LOG=$(@D)/mend.rpt \
	VT_HOLD_LOGS="$(@D)/hold_ff.rpt $(@D)/hold_ss.rpt" $(VT_SETTINGS) $(4) \
	  $(LAYOUT_SCRIPT) flow/vt_recover.tcl > $(@D)/vt_$(3).log 2>&1 || { tail -20 $(@D)/vt_$(3).log; exit 1; }
endef

$(BUILD)/vt/inputs.sha: $(BUILD)/eco/$(DESIGN).odb FORCE
	$(call stamp,$@,$(VT_INPUTS),$(VT_SETTINGS) $(VT_CORNERS))

$(BUILD)/vt/$(DESIGN).odb: $(BUILD)/vt/inputs.sha
	cp $(BUILD)/eco/$(DESIGN).odb $(@D)/work.odb
	$(call vt_step,extract,ss,extract)
	$(foreach corner,$(VT_CORNERS),$(call vt_step,time,$(corner),before_$(corner),VT_TABLE=$(@D)/before_$(corner).txt);)
	rm -f $(@D)/mends.txt
	$(call vt_step,mend,ss,mend)
	@cat $(@D)/mend.rpt
	$(call vt_step,swap,ss,swap)
	$(call vt_step,hold,ff,hold_ff,VT_HOLD_LOG=$(@D)/hold_ff.rpt)
	$(call vt_step,hold,ss,hold_ss,VT_HOLD_LOG=$(@D)/hold_ss.rpt)
	$(foreach corner,$(VT_CORNERS),$(call vt_step,time,$(corner),after_$(corner),VT_TABLE=$(@D)/after_$(corner).txt);)
	$(call vt_step,report,ss,report)
	@sed -n '/^mode/,/^$$/p' $(@D)/vt.rpt
	cp $(BUILD)/eco/$(DESIGN).sdc $(@D)/$(DESIGN).sdc
	cp $(BUILD)/eco/5_route_drc.rpt $(@D)/
	mv $(@D)/work.odb $@
	STAGE_DB=$@ STAGE_DEF=$(@D)/$(DESIGN).def $(LAYOUT_SCRIPT) flow/write_def.tcl > $(@D)/write_def.log

.PHONY: vt
vt: $(BUILD)/vt/$(DESIGN).odb

# ---------------------------------------------------------------------------
# Final report, DEF and GDS
# ---------------------------------------------------------------------------

FINAL_INPUTS = $(BUILD)/vt/$(DESIGN).odb $(BUILD)/route/$(DESIGN).sdc flow/config.mk flow/final_rc.tcl flow/final_timing.tcl \
               flow/extract_rc.tcl $(LAYOUT_SDC) tools/tools.mk

# The slack of each corner in a session of its own, on the final DEF's wires extracted as sign-off extracts
# them, with the layout's constraints: $(1) corner, $(2) libraries.
define final_timing
	STAGE_DB=$(@D)/$(DESIGN).odb FINAL_LIBS="$(2)" FINAL_CORNER=$(1) FINAL_SPEF=$(@D)/extracted.spef \
	FINAL_SDC=$(LAYOUT_SDC) FINAL_REPORT=$(@D)/6_timing.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_SCRIPT) flow/final_timing.tcl > $(@D)/final_timing_$(1).log 2>&1 || \
	  { tail -20 $(@D)/final_timing_$(1).log; exit 1; }
endef

$(BUILD)/final/inputs.sha: $(BUILD)/vt/$(DESIGN).odb FORCE
	$(call stamp,$@,$(FINAL_INPUTS),)

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	@mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS)
	cp $(BUILD)/vt/$(DESIGN).odb $(FLOW_RESULTS)/5_route.odb
	cp $(BUILD)/route/$(DESIGN).sdc $(FLOW_RESULTS)/5_route.sdc
	$(FLOW_MAKE) do-finish
	cp $(FLOW_RESULTS)/6_final.odb $@
	cp $(FLOW_RESULTS)/6_final.sdc $(@D)/$(DESIGN).sdc
	cp $(FLOW_RESULTS)/6_final.def $(@D)/$(DESIGN).def
	cp $(FLOW_RESULTS)/6_final.v $(@D)/$(DESIGN).v
	$(call extract_wires,$(@D)/$(DESIGN).def,$(@D)/extracted.spef,$(@D)/extract.log)
	rm -f $(@D)/6_timing.rpt
	$(call final_timing,slow,$(SLOW_CELL_LIBS) $(MEMORY_LIBS))
	$(call final_timing,fast,$(FAST_CELL_LIBS) $(MEMORY_LIBS))
	@cat $(@D)/6_timing.rpt

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb
	$(FLOW_MAKE) do-gds
	cp $(FLOW_RESULTS)/6_final.gds $@

.PHONY: final gds
final: $(BUILD)/final/$(DESIGN).odb
gds: $(BUILD)/final/$(DESIGN).gds

# ---------------------------------------------------------------------------
# Metal-only change with spare cells (trial)
# ---------------------------------------------------------------------------

# A spare flop and a spare inverter put one clk_cfg cycle into the interrupt register's next state, wired in metal
# only on a copy of the final database. It is a trial of the stage for the next release, not a release of its own.
SPARE_ECO      = $(BUILD)/spare_eco
SPARE_RESULTS  = $(SPARE_ECO)/flow/results/asap7/$(DESIGN)/base
SPARE_REGISTER = u_regs.irq$$_DFF_PP0_
SPARE_FLOP     = spare_regs_0_flop_0

$(SPARE_ECO)/$(DESIGN).odb: $(BUILD)/final/$(DESIGN).odb flow/spare_eco.tcl flow/global_route_layers.tcl
	@mkdir -p $(@D)
	STAGE_DB=$< ECO_LAYERS_TCL=flow/global_route_layers.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	SPARE_REGISTER='$(SPARE_REGISTER)' SPARE_DRC=$(@D)/spare_eco_drc.rpt SPARE_REPORT=$(@D)/spare_eco.rpt \
	SPARE_DB=$@ SPARE_DEF=$(@D)/$(DESIGN).def \
	  $(LAYOUT_SCRIPT) flow/spare_eco.tcl > $(@D)/spare_eco.log 2>&1 || { tail -20 $(@D)/spare_eco.log; exit 1; }
	@cat $(@D)/spare_eco.rpt

$(SPARE_ECO)/$(DESIGN).gds: $(SPARE_ECO)/$(DESIGN).odb
	@mkdir -p $(SPARE_RESULTS)
	cp $(SPARE_ECO)/$(DESIGN).def $(SPARE_RESULTS)/6_final.def
	cp $< $(SPARE_RESULTS)/6_final.odb
	$(FLOW_MAKE) WORK_HOME=$(abspath $(SPARE_ECO)/flow) do-gds
	cp $(SPARE_RESULTS)/6_final.gds $@

$(SPARE_ECO)/extracted.spef: $(SPARE_ECO)/$(DESIGN).odb flow/extract_rc.tcl
	$(call extract_wires,$(SPARE_ECO)/$(DESIGN).def,$@,$(SPARE_ECO)/extract.log)

define spare_timing
	SPARE_LIBS="$(2)" STAGE_DB=$(SPARE_ECO)/$(DESIGN).odb PLATFORM_DIR=$(PLATFORM_DIR) SPARE_SPEF=$< \
	SPARE_SDC=$(FUNC_SDC) SPARE_CORNER=$(1) SPARE_FLOP=$(SPARE_FLOP) SPARE_REGISTER='$(SPARE_REGISTER)' \
	SPARE_TIMING_REPORT=$@ $(LAYOUT_SCRIPT) flow/spare_eco_timing.tcl > $(SPARE_ECO)/timing_$(1).log 2>&1 || \
	  { tail -20 $(SPARE_ECO)/timing_$(1).log; exit 1; }
endef

$(SPARE_ECO)/timing.rpt: $(SPARE_ECO)/extracted.spef flow/spare_eco_timing.tcl $(FUNC_SDC)
	rm -f $@
	$(call spare_timing,slow,$(SLOW_CELL_LIBS) $(MEMORY_LIBS))
	$(call spare_timing,fast,$(FAST_CELL_LIBS) $(MEMORY_LIBS))
	@cat $@

$(SPARE_ECO)/$(DESIGN).toml: signoff/$(DESIGN).toml flow/spare_eco_config.py $(SPARE_ECO)/$(DESIGN).gds
	python3 flow/spare_eco_config.py --base $< --synth $(abspath $(BUILD)/synth/$(DESIGN).v) \
	  --def $(abspath $(SPARE_ECO)/$(DESIGN).def) --gds $(abspath $(SPARE_ECO)/$(DESIGN).gds) \
	  --start $(abspath $(BUILD)/final/$(DESIGN).def) --out $@

.PHONY: spare-eco spare-eco-signoff
spare-eco: $(SPARE_ECO)/$(DESIGN).gds $(SPARE_ECO)/timing.rpt $(SPARE_ECO)/$(DESIGN).toml

# The frozen check keeps the base layers and every layer from V6 up; the change may use M1 to M6.
spare-eco-signoff: spare-eco
	$(SIGNOFF_RUN) $(SPARE_ECO)/$(DESIGN).toml --only frozen,routing,drc,lvs --out $(SPARE_ECO)/signoff

# ---------------------------------------------------------------------------
# Views for the top: layout, abstract, netlist, and timing, parasitics and constraints per corner
# ---------------------------------------------------------------------------

VIEW_DIR          = $(BUILD)/views
VIEW_WORK         = $(VIEW_DIR)/work
VIEW_CORNERS      = ss tt ff
VIEW_LIBS_ss      = $(SLOW_CELL_LIBS) $(MEMORY_LIBS)
VIEW_LIBS_tt      = $(TYPICAL_CELL_LIBS) $(MEMORY_LIBS)
VIEW_LIBS_ff      = $(FAST_CELL_LIBS) $(MEMORY_LIBS)

# The timing model is written from the functional constraints without set_driving_cell, so that the clock
# ports' driver stays out of its arcs.
$(VIEW_WORK)/func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< > $@

# Each corner is written in sessions of its own, since a session with several corners gives every view the
# slow corner's clock-to-output. The constraints for the top read the parasitics that the first one wrote.
define write_view
	cp $(BUILD)/final/extracted.spef $(VIEW_DIR)/$(DESIGN)_$(1).spef
	VIEW_LIBS="$(VIEW_LIBS_$(1))" VIEW_CORNER=$(1) VIEW_LIB=$(VIEW_DIR)/$(DESIGN)_$(1).lib \
	VIEW_SPEF=$(VIEW_DIR)/$(DESIGN)_$(1).spef STAGE_DB=$(BUILD)/final/$(DESIGN).odb VIEW_SDC=$(VIEW_WORK)/func_model.sdc \
	VIEW_RC=flow/final_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) $(2) \
	  $(LAYOUT_SCRIPT) flow/write_views.tcl > $(VIEW_WORK)/$(1).log 2>&1 || { tail -20 $(VIEW_WORK)/$(1).log; exit 1; }
	$(call write_constraints,$(1),func,$(FUNC_SDC))
	$(call write_constraints,$(1),shift,$(SHIFT_SDC))
endef

define write_constraints
	VIEW_LIBS="$(VIEW_LIBS_$(1))" VIEW_CORNER=$(1) VIEW_SPEF=$(VIEW_DIR)/$(DESIGN)_$(1).spef \
	STAGE_DB=$(BUILD)/final/$(DESIGN).odb VIEW_MODE_SDC=$(3) VIEW_OUT_SDC=$(VIEW_DIR)/$(DESIGN)_$(2)_$(1).sdc \
	  $(LAYOUT_SCRIPT) flow/write_constraints.tcl > $(VIEW_WORK)/$(2)_$(1).log 2>&1 || \
	  { tail -20 $(VIEW_WORK)/$(2)_$(1).log; exit 1; }
endef

# The abstract is moved in last, so that it stands only when every corner has been written.
$(VIEW_DIR)/$(DESIGN).lef: $(BUILD)/final/$(DESIGN).odb $(VIEW_WORK)/func_model.sdc $(FUNC_SDC) $(SHIFT_SDC) \
                           flow/write_views.tcl flow/write_constraints.tcl flow/final_rc.tcl
	$(call write_view,ss,VIEW_LEF=$(VIEW_WORK)/$(DESIGN).lef)
	$(call write_view,tt,)
	$(call write_view,ff,)
	cp $(VIEW_DIR)/$(DESIGN)_ss.spef $(BUILD)/final/$(DESIGN).spef
	mv $(VIEW_WORK)/$(DESIGN).lef $@

$(VIEW_DIR)/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).gds
	cp $< $@

$(VIEW_DIR)/$(DESIGN).v: $(BUILD)/final/$(DESIGN).odb
	cp $(BUILD)/final/$(DESIGN).v $@

VIEW_FILES = $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).v

# ---------------------------------------------------------------------------
# Read-back of the views
# ---------------------------------------------------------------------------

VIEW_CHECK = $(VIEW_WORK)/check

# Abstract, one timing view and the stub top; at SS and FF also the model's port timing.
define read_view
	CHECK_REPORT=$(VIEW_CHECK)/views_$(1).txt CHECK_NETLIST=$(VIEW_DIR)/$(DESIGN).v CHECK_TECH_LEF=$(TECH_LEF) \
	CHECK_LEF=$(VIEW_DIR)/$(DESIGN).lef CHECK_LIB=$(VIEW_DIR)/$(DESIGN)_$(1).lib CHECK_SDC=$(VIEW_DIR)/$(DESIGN)_func_$(1).sdc \
	$(if $(filter ss ff,$(1)),CHECK_PORT_TIMING=$(VIEW_CHECK)/port_timing_model_$(1)) \
	  $(LAYOUT_SCRIPT) scripts/read_views.tcl > $(VIEW_CHECK)/views_$(1).log 2>&1 || \
	  { tail -20 $(VIEW_CHECK)/views_$(1).log; exit 1; }
endef

# One set of constraints on the final netlist with one corner's parasitics: $(1) corner, $(2) name, $(3) file.
define read_constraints
	CHECK_REPORT=$(VIEW_CHECK)/$(2)_$(1).txt CHECK_LIBS="$(VIEW_LIBS_$(1))" CHECK_NETLIST=$(VIEW_DIR)/$(DESIGN).v \
	CHECK_SPEF=$(VIEW_DIR)/$(DESIGN)_$(1).spef CHECK_SDC=$(3) $(4) \
	  $(LAYOUT_SCRIPT) scripts/read_constraints.tcl > $(VIEW_CHECK)/$(2)_$(1).log 2>&1 || \
	  { tail -20 $(VIEW_CHECK)/$(2)_$(1).log; exit 1; }
endef

# Every view is read back: the written constraints against the block's own at each corner, and the SS and FF
# models against the block's own timing at its ports, from the same constraints as the models.
define read_corner
	$(call read_view,$(1))
	$(call read_constraints,$(1),written_func,$(VIEW_DIR)/$(DESIGN)_func_$(1).sdc)
	$(call read_constraints,$(1),written_shift,$(VIEW_DIR)/$(DESIGN)_shift_$(1).sdc)
	$(call read_constraints,$(1),block_func,$(FUNC_SDC))
	$(call read_constraints,$(1),block_shift,$(SHIFT_SDC))
endef

.PHONY: views views-check
views-check: $(VIEW_FILES)
	rm -rf $(VIEW_CHECK)
	@mkdir -p $(VIEW_CHECK)
	$(call read_corner,ss)
	$(call read_corner,tt)
	$(call read_corner,ff)
	$(call read_constraints,ss,block_model,$(VIEW_WORK)/func_model.sdc,CHECK_PORT_TIMING=$(VIEW_CHECK)/port_timing_block_ss)
	$(call read_constraints,ff,block_model,$(VIEW_WORK)/func_model.sdc,CHECK_PORT_TIMING=$(VIEW_CHECK)/port_timing_block_ff)
	python3 scripts/check_views.py --views $(VIEW_DIR) --check $(VIEW_CHECK) --design $(DESIGN) \
	  --corners $(VIEW_CORNERS) --report $(VIEW_CHECK)/views_check.txt

views: views-check

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

.PHONY: check-floorplan early signoff picture route-checks ci-flow

check-floorplan: $(BUILD)/place/$(DESIGN).odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place/$(DESIGN).def \
	  --floorplan $(BUILD)/floorplan/floorplan.json --config flow/config.mk \
	  --chains $(BUILD)/place/scan_chains.rpt --lef $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)

early: $(BUILD)/place/$(DESIGN).odb
	$(SIGNOFF_RUN) signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def --out build/early

# The sign-off command, then the project's own checks, the skewed reset run and equivalence; every part runs,
# and any miss fails the target.
signoff: $(BUILD)/final/$(DESIGN).gds
	status=0; $(SIGNOFF_RUN) signoff/$(DESIGN).toml || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory reset-skew || status=1; \
	$(MAKE) --no-print-directory equivalence || status=1; exit $$status

picture: $(BUILD)/place/$(DESIGN).odb $(BUILD)/final/$(DESIGN).odb
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)" PICTURE_DEF=$(BUILD)/place/$(DESIGN).def \
	PICTURE_PNG=doc/layout_placed.png $(PICTURE_SCRIPT) flow/picture.py
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)" PICTURE_DEF=$(BUILD)/final/$(DESIGN).def \
	PICTURE_PNG=doc/layout.png $(PICTURE_SCRIPT) flow/picture.py

# Constraints, macros, supplies, wiring and extracted slack of the repaired and recovered database, read afresh on
# every call.
route-checks: $(BUILD)/vt/$(DESIGN).odb
	rm -f $(BUILD)/vt/checks.rpt $(BUILD)/vt/checks.spef
	EXTRACT_DEF=$(BUILD)/vt/$(DESIGN).def EXTRACT_SPEF=$(BUILD)/vt/checks.spef $(EXTRACT_ENV) $(EXTRACT_SCRIPT) \
	  flow/extract_rc.tcl > $(BUILD)/vt/checks_extract.log 2>&1 || true
	STAGE_DB=$< CHECK_REPORT=$(BUILD)/vt/checks.rpt CHECK_SDC=$(FUNC_SDC) CHECK_RC=flow/final_rc.tcl \
	CHECK_SPEF=$(BUILD)/vt/checks.spef \
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SLOW_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS)" \
	CHECK_FAST_LIBS="$(FAST_CELL_LIBS) $(MEMORY_LIBS)" \
	$(LAYOUT_SCRIPT) flow/route_checks.tcl > $(BUILD)/vt/route_checks.log 2>&1 || \
	  { tail -20 $(BUILD)/vt/route_checks.log; rm -f $(BUILD)/vt/checks.rpt; exit 1; }
	python3 scripts/check_flow.py --design $(DESIGN) --checks $(BUILD)/vt/checks.rpt \
	  --drc $(BUILD)/vt/5_route_drc.rpt --pending signoff/pending

# The flow at full size through detailed routing, as CI runs it.
ci-flow: check-floorplan early route-checks

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

.PHONY: shift-proofs power-breakdown model-tests unit-tests reset-skew xcheck scan-sim-place scan-sim equivalence clock-report cell-shares idle-power own-checks ci

model-tests:
	python3 model/test_fft.py
	python3 model/test_model.py

unit-tests:
	$(UNIT_SIM_RUN) --out $(BUILD)/unit $(sort $(wildcard tests/unit/*_tb.sv))

# The bench's reset_crossing run with the read pointer skew of a core reset, which the isolation of the hand-off's
# clk_dmd side must absorb.
reset-skew:
	$(SKEW_SIM_RUN) --design $(DESIGN_JSON) --bench-root . --out $(BUILD)/skew --expect pass

xcheck: $(BUILD)/synth/$(DESIGN).v
	$(XCHECK_RUN) rtl --design $(DESIGN_JSON) --out $(BUILD)/xcheck/rtl
	$(XCHECK_RUN) netlist --netlist $< --out $(BUILD)/xcheck/netlist

scan-sim-place: $(BUILD)/place/$(DESIGN).odb
	$(SCAN_SIM_RUN) $(BUILD)/place/$(DESIGN).v $(BUILD)/place/scan_chains.rpt $(BUILD)/scan_sim_place

scan-sim: $(BUILD)/final/$(DESIGN).odb
	$(SCAN_SIM_RUN) $(BUILD)/final/$(DESIGN).v $(BUILD)/place/scan_chains.rpt $(BUILD)/scan_sim

# The synthesized netlist against the RTL, then the routed netlist against the synthesized one, scan held off.
equivalence: $(BUILD)/vt/$(DESIGN).odb $(BUILD)/synth/$(DESIGN).v
	STAGE_DB=$< STAGE_DEF=$(BUILD)/vt/$(DESIGN).def STAGE_VERILOG=$(BUILD)/vt/$(DESIGN).v \
	  $(LAYOUT_SCRIPT) flow/write_def.tcl > $(BUILD)/vt/write_verilog.log
	$(EQUIVALENCE_RUN) $(BUILD)/synth/$(DESIGN).v
	$(EQUIVALENCE_RUN) $(BUILD)/vt/$(DESIGN).v --scan --golden $(BUILD)/synth/$(DESIGN).v

# The two properties that the shift-mode exceptions rest on, proved on the routed netlist: no memory enable is
# high while scan_mode is, and in shift mode no scan flop reads a synchronizer stage.
shift-proofs: $(BUILD)/final/$(DESIGN).odb
	python3 scripts/shift_proofs.py --netlist $(BUILD)/final/$(DESIGN).v --liberty $(SLOW_CELL_LIBS) $(MEMORY_LIBS) \
	  --report $(BUILD)/shift_proofs/shift_proofs.txt

clock-report: $(BUILD)/final/$(DESIGN).odb $(VIEW_DIR)/$(DESIGN).lef
	@mkdir -p $(BUILD)/reports
	CLOCK_DB=$< CLOCK_SDC=$(FUNC_SDC) CLOCK_SPEF=$(BUILD)/final/$(DESIGN).spef \
	CLOCK_REPORT=$(BUILD)/reports/clock_report.txt \
	  $(LAYOUT_SCRIPT) scripts/clock_report.tcl

SHARES_DBS ?= cts=$(BUILD)/cts/$(DESIGN).odb final=$(BUILD)/final/$(DESIGN).odb

cell-shares: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(BUILD)/reports
	SHARES_DBS="$(SHARES_DBS)" SHARES_REPORT=$(BUILD)/reports/cell_shares.txt \
	  $(LAYOUT_SCRIPT) scripts/cell_shares.tcl

# The DRX capture bounds of the release stand in the sign-off configuration's [vars].
SIGNOFF_VAR = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["vars"][sys.argv[2]])' \
                signoff/$(DESIGN).toml $(1))

idle-power: $(BUILD)/final/$(DESIGN).odb
	$(POWER_SIM_RUN) --netlist $(BUILD)/final/$(DESIGN).v --design $(DESIGN_JSON) --out $(BUILD)/power
	POWER_SDC=$(FUNC_SDC) POWER_NETLIST=$(BUILD)/final/$(DESIGN).v POWER_SPEF=$(BUILD)/final/$(DESIGN).spef POWER_CAPTURE=$(BUILD)/power/capture.saif \
	POWER_REPLAY=$(BUILD)/power/replay.saif POWER_REPORT=$(BUILD)/reports/idle_power.txt \
	POWER_CAPTURE_CELLS_MAX_MW=$(call SIGNOFF_VAR,CAPTURE_CELLS_MAX_MW) \
	POWER_CAPTURE_BLOCK_MAX_MW=$(call SIGNOFF_VAR,CAPTURE_BLOCK_MAX_MW) \
	  $(POWER_SCRIPT) scripts/idle_power.tcl

# Capture and replay power split by memory, clock branch, register bank and threshold flavour, on the
# activity and against the report of the idle-power check, which must have run first.
power-breakdown:
	POWER_SDC=$(FUNC_SDC) POWER_NETLIST=$(BUILD)/final/$(DESIGN).v POWER_SPEF=$(BUILD)/final/$(DESIGN).spef \
	POWER_CAPTURE=$(BUILD)/power/capture.saif POWER_REPLAY=$(BUILD)/power/replay.saif \
	POWER_IDLE_REPORT=$(BUILD)/reports/idle_power.txt POWER_REPORT=$(BUILD)/reports/power_breakdown.txt \
	  $(POWER_SCRIPT) scripts/power_breakdown.tcl

own-checks: xcheck scan-sim shift-proofs clock-report cell-shares idle-power power-breakdown

# The whole test command of CI, named in the README.
ci:
	bash scripts/ci.sh

# ---------------------------------------------------------------------------
# Timed simulation of the routed netlist
# ---------------------------------------------------------------------------

# The layout and the run folder may lie outside the build, for a run beside it. The design file is read with
# its sources named from its own folder.
SDF_LAYOUT  ?= $(BUILD)/final
SDF_SIM     ?= $(BUILD)/sdf_sim
SDF_RUNS    ?= axi resets power_on errors long_prefix
SDF_DESIGN  ?= $(DESIGN_JSON)
SDF_CORNERS ?= ss ff

# The late delays at the slow corner and the early ones at the fast corner, each with its own parasitics, which
# come with the views. The functional files carry the flip-flops' set and reset arcs, which the runner requires.
SDF_LIBS_ss   = $(SLOW_CELL_LIBS) $(MEMORY_LIBS)
SDF_LIBS_ff   = $(FAST_CELL_LIBS) $(MEMORY_LIBS)
SDF_SPEF_ss  ?= $(SDF_LAYOUT)/$(DESIGN).spef
SDF_SPEF_ff  ?= $(VIEW_DIR)/$(DESIGN)_ff.spef
SDF_DELAYS_ss = max
SDF_DELAYS_ff = min

$(BUILD)/final/$(DESIGN).spef: $(VIEW_DIR)/$(DESIGN).lef
$(VIEW_DIR)/$(DESIGN)_ff.spef: $(VIEW_DIR)/$(DESIGN).lef

define sdf_corner
$(SDF_SIM)/$(DESIGN)_$(1).sdf: $(SDF_LAYOUT)/$(DESIGN).odb $(SDF_SPEF_$(1)) flow/write_sdf.tcl $(FUNC_SDC)
	@mkdir -p $$(@D)
	SDF_LIBS="$(SDF_LIBS_$(1))" STAGE_DB=$$< SDF_SDC=$(FUNC_SDC) SDF_SPEF=$(SDF_SPEF_$(1)) SDF_FILE=$$@ \
	SDF_ARRIVALS=$$(@D)/arrivals_$(1).txt SDF_OPTIONS="$(SDF_WRITE_OPTIONS)" \
	  $(LAYOUT_SCRIPT) flow/write_sdf.tcl > $$(@D)/write_sdf_$(1).log 2>&1 || \
	  { tail -20 $$(@D)/write_sdf_$(1).log; rm -f $$@; exit 1; }
endef
$(foreach corner,$(SDF_CORNERS),$(eval $(call sdf_corner,$(corner))))

# Testbench runs on the RTL and on the netlist with each corner's delays, their port traces compared. The
# corners run side by side, each in a folder of its own, and a miss at either fails the target. A netlist run of
# resets takes close to an hour, so the wall-clock limit of each run is two.
SDF_WALL_S ?= 7200

.PHONY: sdf-sim
sdf-sim: $(foreach corner,$(SDF_CORNERS),$(SDF_SIM)/$(DESIGN)_$(corner).sdf)
	status=0; pids=""; $(foreach corner,$(SDF_CORNERS), \
	SDF_SIM_WALL_S=$(SDF_WALL_S) $(SDF_SIM_RUN) --netlist $(SDF_LAYOUT)/$(DESIGN).v \
	  --sdf $(SDF_SIM)/$(DESIGN)_$(corner).sdf --arrivals $(SDF_SIM)/arrivals_$(corner).txt \
	  --delays $(SDF_DELAYS_$(corner)) --design $(SDF_DESIGN) --out $(SDF_SIM)/$(corner) --runs "$(SDF_RUNS)" \
	  $(if $(SDF_PLUSARGS),--plusargs "$(SDF_PLUSARGS)") > $(SDF_SIM)/sdf_sim_$(corner).log 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(foreach corner,$(SDF_CORNERS),tail -12 $(SDF_SIM)/sdf_sim_$(corner).log;) exit $$status

# The run resets with its first core reset 14 clk_core cycles later, which puts the hand-off read side's reset
# assertion against a clk_dmd edge on the slow corner's netlist. A layout without the read side's isolation
# takes a stray word into the hand-off output register there. The fast corner's early delays run with
# SDF_CROSSING_CORNER=ff, in a folder of their own.
SDF_CROSSING_CORNER ?= ss
SDF_CROSSING_DIR     = $(SDF_SIM)/reset_crossing$(if $(filter-out ss,$(SDF_CROSSING_CORNER)),_$(SDF_CROSSING_CORNER))

.PHONY: sdf-sim-reset-crossing
sdf-sim-reset-crossing: $(SDF_SIM)/$(DESIGN)_$(SDF_CROSSING_CORNER).sdf
	SDF_SIM_WALL_S=$(SDF_WALL_S) $(SDF_SIM_RUN) --netlist $(SDF_LAYOUT)/$(DESIGN).v --sdf $< \
	  --arrivals $(SDF_SIM)/arrivals_$(SDF_CROSSING_CORNER).txt --delays $(SDF_DELAYS_$(SDF_CROSSING_CORNER)) \
	  --design $(SDF_DESIGN) --out $(SDF_CROSSING_DIR) --runs resets --plusargs +core_reset_lag=14

# ---------------------------------------------------------------------------
# Timed scan shift simulation of the routed netlist
# ---------------------------------------------------------------------------

SCAN_TIMED = $(BUILD)/scan_sim_timed

# Shift-mode delays of one corner, one corner to a session: $(1) corner, $(2) libraries, $(3) parasitics.
define write_shift_sdf
	@mkdir -p $(@D)
	SDF_LIBS="$(2)" STAGE_DB=$(BUILD)/final/$(DESIGN).odb SDF_SDC=$(SHIFT_SDC) SDF_SPEF=$(3) SDF_FILE=$@ \
	  $(LAYOUT_SCRIPT) flow/write_sdf.tcl > $(@D)/write_sdf_$(1).log 2>&1 || \
	  { tail -20 $(@D)/write_sdf_$(1).log; rm -f $@; exit 1; }
endef

$(SCAN_TIMED)/$(DESIGN)_shift_ss.sdf: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).spef flow/write_sdf.tcl \
                                      $(SHIFT_SDC)
	$(call write_shift_sdf,ss,$(SLOW_CELL_LIBS) $(MEMORY_LIBS),$(BUILD)/final/$(DESIGN).spef)

$(SCAN_TIMED)/$(DESIGN)_shift_ff.sdf: $(BUILD)/final/$(DESIGN).odb $(VIEW_DIR)/$(DESIGN)_ff.spef flow/write_sdf.tcl \
                                      $(SHIFT_SDC)
	$(call write_shift_sdf,ff,$(FAST_CELL_LIBS) $(MEMORY_LIBS),$(VIEW_DIR)/$(DESIGN)_ff.spef)

# The shift through every chain with the late delays at SS and the early delays at FF, where the shift-mode
# clock chains and hold buffers are at risk. Both corners run, and a miss at either fails the target.
.PHONY: scan-sim-timed
scan-sim-timed: $(SCAN_TIMED)/$(DESIGN)_shift_ss.sdf $(SCAN_TIMED)/$(DESIGN)_shift_ff.sdf
	status=0; \
	$(SCAN_SIM_RUN) $(BUILD)/final/$(DESIGN).v $(BUILD)/place/scan_chains.rpt $(SCAN_TIMED)/ss \
	  --sdf $(SCAN_TIMED)/$(DESIGN)_shift_ss.sdf --delays max || status=1; \
	$(SCAN_SIM_RUN) $(BUILD)/final/$(DESIGN).v $(BUILD)/place/scan_chains.rpt $(SCAN_TIMED)/ff \
	  --sdf $(SCAN_TIMED)/$(DESIGN)_shift_ff.sdf --delays min || status=1; \
	exit $$status

.PHONY: clean
clean:
	rm -rf $(BUILD) build/early

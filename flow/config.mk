# ===========================================================================
# config.mk : layout flow settings of pwe
# ===========================================================================

PWE_FLOW  := $(abspath $(dir $(DESIGN_CONFIG)))
PWE_BUILD ?= $(abspath $(PWE_FLOW)/../build/pwe)

# ---------------------------------------------------------------------------
# Design and kit
# ---------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = pwe
export DESIGN_NICKNAME = pwe

export SYNTH_NETLIST_FILES = $(PWE_BUILD)/synth/pwe.v
export SDC_FILE            = $(PWE_BUILD)/synth/pwe.sdc

# Flops and clock buffers come from the first flavour.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MEMORY_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
MEMORY_LEFS  = $(foreach name,$(MEMORY_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
MEMORY_LIBS  = $(foreach name,$(MEMORY_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LEFS += $(MEMORY_LEFS)
export ADDITIONAL_LIBS += $(MEMORY_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)

# The register files ship no layout.
export GDS_ALLOW_EMPTY = fake.*

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline, macro slots and pin sides come from floorplan.py.
-include $(PWE_BUILD)/floorplan/outline.mk
export MACRO_PLACEMENT_TCL = $(PWE_BUILD)/floorplan/macros.tcl
export IO_CONSTRAINTS      = $(PWE_BUILD)/floorplan/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(PWE_BUILD)/floorplan/pins.tcl
export POST_FLOORPLAN_TCL  = $(PWE_FLOW)/scan_swap.tcl
export TAPCELL_TCL         = $(PWE_FLOW)/tapcell.tcl
export REMOVE_ABC_BUFFERS  = 0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

export PDN_TCL = $(PWE_FLOW)/pdn.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL        = $(PWE_FLOW)/place_repair.tcl

# scan chains by location after the first global placement, so that pins and cells follow them
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PWE_FLOW)/scan_stitch.tcl
export TNS_END_PERCENT        = 100
export SKIP_VT_SWAP           = 1
export SKIP_CRIT_VT_SWAP      = 1

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------

export PRE_CTS_TCL  = $(PWE_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(PWE_FLOW)/cts_repair.tcl

# Repair runs in the closing hook, after the constraints are read again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1
export PWE_SDC_FILE           = $(PWE_BUILD)/synth/pwe.sdc

# Memory clock buffers are first fed this many repeater levels above the registers, and the buffers of
# memories with a clock gate of their own this many; the gate, of this cell, stands this far (um) from the
# memory beside its clock pin. Each buffer is then moved to the level that brings its lead over the registers'
# mean nearest the target, within the window from the lag limit after the mean to the lead limit before it,
# and takes the size among the sizes that brings it nearer (ps, slow corner, estimated wires). Routed wires
# gave leads up to 15 ps above the estimate on run 56 (two channel-store memories at 31 ps against the
# planned 25), so the window ends 10 ps before the mean.
export MEMORY_CLOCK_LEVELS = 2
export MEMORY_GATE_LEVELS  = 2
export MEMORY_GATE_CELL    = ICGx4_ASAP7_75t_SL
export MEMORY_GATE_HALO    = 1.08
export MEMORY_LEAD_TARGET  = 4
export MEMORY_LEAD_LIMIT   = 10
export MEMORY_LAG_LIMIT    = 15
export MEMORY_BUFFER_SIZES = BUFx12f BUFx10 BUFx8 BUFx6f BUFx4f

# A net that feeds at least this many memory clock buffers hands them to a trunk buffer of this cell.
export MEMORY_TRUNK_MIN  = 4
export MEMORY_TRUNK_CELL = BUFx16f_ASAP7_75t_SL

# The clk_cfg registers' mean is aimed this far (ps) ahead of the clk_core registers' at the tree stage.
export CFG_BRANCH_LEAD = 8

# A register on a port path this far (ps) ahead of its domain's mean clock arrival gets clock delay buffers.
export PORT_REGISTER_LIMIT = 15

# Repair margins (ps)
export HOLD_SLACK_MARGIN  = 5

# Routed wires ran up to two thirds over the slew that placement estimated on a few long nets.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
export SETUP_SLACK_MARGIN = 0

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(PWE_FLOW)/global_route_layers.tcl

# ---------------------------------------------------------------------------
# Final report
# ---------------------------------------------------------------------------

# The slack per corner comes after this report, from flow/final_timing.tcl (see the Makefile).
export PRE_FINAL_REPORT_TCL  = $(PWE_FLOW)/final_rc.tcl
export SKIP_REPORT_METRICS   = 1

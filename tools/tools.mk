# ===========================================================================
# tools.mk : tool commands of the flow
# ===========================================================================

# ---------------------------------------------------------------------------
# Executables
# ---------------------------------------------------------------------------

SYNTHESIS_EXE ?= gatesyn
LAYOUT_EXE    ?= /usr/local/bin/laypnr
SIGNOFF_EXE   ?= signoff
FLOW_HOME     ?= /opt/orfs/flow

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

include $(TOOLS_DIR)clock_tree.mk

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The script reads its settings from SYNTH_* variables in the environment.
SYNTH_RUN = $(SYNTHESIS_EXE) $(TOOLS_DIR)synth.tcl

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The stock flow runs on the layout tool. Synthesis is done beforehand, so the flow's own synthesis outputs
# are taken as up to date.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath flow/config.mk) \
            WORK_HOME=$(abspath $(FLOW_WORK)) \
            PWE_BUILD=$(abspath $(BUILD)) \
            OPENROAD_EXE=$(LAYOUT_EXE) \
            NUM_CORES=$(NUM_CORES) \
            DONT_USE_CELLS="$(LAYOUT_DONT_USE_CELLS)" \
            CTS_ARGS="$(CTS_ARGS)" \
            -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v \
            -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# A script of plain database commands, run on the layout tool's own databases.
LAYOUT_SCRIPT = $(LAYOUT_EXE) -exit -no_splash -threads $(NUM_CORES)

# Routed wires are extracted by OpenROAD from the DEF, as sign-off extracts them, for the repair rounds, the
# recovery and the final report. The layout tool's own extraction read setup at SS 13.6 ps over sign-off's on
# run 50's layout.
EXTRACT_SCRIPT = openroad -exit -no_splash -threads $(NUM_CORES)

# Pictures are drawn by KLayout's Python module from the DEF, since the layout tool draws none.
PICTURE_SCRIPT = python3

SIGNOFF_RUN = $(SIGNOFF_EXE) run

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

SCAN_SIM_RUN    = $(TOOLS_DIR)scan_sim.sh
XCHECK_RUN      = $(TOOLS_DIR)xcheck.sh
UNIT_SIM_RUN    = $(TOOLS_DIR)unit_sim.sh
POWER_SIM_RUN   = $(TOOLS_DIR)power_sim.sh
EQUIVALENCE_RUN = $(TOOLS_DIR)eqcheck.sh
SDF_SIM_RUN     = $(TOOLS_DIR)sdf_sim.sh
SKEW_SIM_RUN    = $(TOOLS_DIR)skew_sim.sh

# The functional SDF of the timed netlist runs gets the arcs that the timer leaves out, set and reset among
# them, computed for the file, while every other arc keeps the timer's value.
SDF_WRITE_OPTIONS = -compute_unused_arcs

# The idle-power script reads report_power's JSON through Tcl's json package, which the layout tool's Tcl
# lacks, so OpenROAD runs it.
POWER_SCRIPT = openroad -exit -no_splash -threads $(NUM_CORES)

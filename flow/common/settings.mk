RF_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RF_COMMON_DIR := $(RF_PROJECT_DIR)/flow/common

export PLATFORM = asap7

# Vt flavours
# The first flavour gives flops, clock buffers, hold buffers and ties.
export ASAP7_USE_VT = LVT RVT SLVT

# corners
# Synthesis maps at the slow corner. Repair and timing load slow and fast,
# each with the macros' views (a macro with one Liberty serves both).
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(or $(ADDITIONAL_SLOW_LIBS),$(ADDITIONAL_LIBS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(or $(ADDITIONAL_FAST_LIBS),$(ADDITIONAL_LIBS))

# The typical corner serves only the slice's hand-off view, which the top's
# sign-off reads for power and its constraint checks.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# cell list
# The platform's config overwrites DONT_USE_CELLS, so flow/common/orfs.mk
# passes it on make's command line. A stage without every removed cell in it
# must not run.
RF_REMOVED_CELLS := $(shell cat $(RF_PROJECT_DIR)/build/cells/removed.txt)
ifneq ($(origin DONT_USE_CELLS),command line)
  $(error DONT_USE_CELLS must come on make's command line, see flow/common/orfs.mk)
endif
ifeq ($(RF_REMOVED_CELLS),)
  $(error build/cells/removed.txt is missing or empty, run scripts/approved_cells.py)
endif
ifneq ($(filter-out $(DONT_USE_CELLS),$(RF_REMOVED_CELLS)),)
  $(error DONT_USE_CELLS lacks removed cells: $(wordlist 1,5,$(filter-out $(DONT_USE_CELLS),$(RF_REMOVED_CELLS))))
endif

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(RF_COMMON_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L ENA:CLK:GCLK
export CLOCK_GATE_MIN_REGISTERS = 4

# timing in the flow
# The SDC leaves scan_en free and times clock gates with a constant enable,
# see the functional SDC.
export RF_FLOW_TIMING = 1

# clock tree
export PRE_CTS_TCL ?= $(RF_COMMON_DIR)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L
# Port budgets count from the built tree, so the SDC is read again before
# timing repair. RF_SDC_FILE survives the flow's clean-up of SDC_FILE.
export RF_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL ?= $(RF_COMMON_DIR)/post_cts.tcl
# The bank and log macros hold their inputs 50 ps after the clock (their
# Liberty views), and the balance plans their clock pins that much early.
export RF_MACRO_CLOCK_LEAD = 50

# repair
export HOLD_SLACK_MARGIN ?= 10

# global routing
# The adjustments are set just before global routing, so that the placer
# does not inflate cells for them.
export PRE_GLOBAL_ROUTE_TCL = $(RF_COMMON_DIR)/global_route.tcl
# The clock balance routes globally too, in a stage that has no MAX_ROUTING_LAYER.
export RF_MAX_ROUTING_LAYER = $(MAX_ROUTING_LAYER)

# threshold-voltage ECO on the routed database
# After the fill step, cells on failing paths and drivers of slow edges step
# between flavours of one layout, against the extracted wires; no wire
# changes. See the script's head.
export POST_DENSITY_FILL_TCL ?= $(RF_COMMON_DIR)/vt_eco.tcl

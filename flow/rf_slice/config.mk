export DESIGN_NAME = rf_slice

slice_dir   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project_dir := $(abspath $(slice_dir)/../..)

include $(project_dir)/flow/common/settings.mk

export WORK_HOME ?= $(project_dir)/build/rf_slice

# synthesis
export VERILOG_FILES ?= $(wildcard $(project_dir)/rtl/*.sv)
export SDC_FILE      ?= $(project_dir)/constraints/rf_slice.func.sdc

# bank macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# The core is sized in a hook from the synthesized cells, with each flop
# counted as its scan twin, at 52% starting utilization (core_size.tcl). Its
# width is frozen at the RTL freeze's 102.816 um.
export PRE_FLOORPLAN_TCL   = $(slice_dir)/core_size.tcl
export RF_SLICE_CORE_WIDTH = 102.816
export POST_FLOORPLAN_TCL  = $(project_dir)/flow/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(slice_dir)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(slice_dir)/tapcell.tcl
export PDN_TCL             = $(slice_dir)/pdn.tcl
export POST_PDN_TCL        = $(slice_dir)/pins.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(project_dir)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS           = clk:8

# The stock metrics' reports search every path at each stage, for minutes.
export SKIP_REPORT_METRICS = 1

# clock tree
# Every gate's branch is balanced on its registers' clock arrival after the
# tree builder (flow/common/clock_balance.tcl).
export RF_BALANCE_GATES = *

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

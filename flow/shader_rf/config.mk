export DESIGN_NAME = shader_rf

top_dir     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project_dir := $(abspath $(top_dir)/../..)
scripts_dir := $(project_dir)/flow/scripts

include $(project_dir)/flow/common/settings.mk

export WORK_HOME ?= $(project_dir)/build/shader_rf

# slice abstract
# The views come from the slice build's views stages, one corner a
# session. A single view given for SLICE_LIB on the command line, such as
# the synthesized one, serves both corners.
SLICE_VARIANT  ?= base
SLICE_RESULTS  ?= $(project_dir)/build/rf_slice/results/asap7/rf_slice/$(SLICE_VARIANT)
export SLICE_LEF      ?= $(SLICE_RESULTS)/rf_slice.lef
export SLICE_LIB      ?= $(SLICE_RESULTS)/rf_slice_slow.lib
export SLICE_FAST_LIB ?= $(if $(filter command line,$(origin SLICE_LIB)),$(SLICE_LIB),$(SLICE_RESULTS)/rf_slice_fast.lib)
export SLICE_GDS      ?= $(SLICE_RESULTS)/6_final.gds

# synthesis
# rf_slice comes from its Liberty cell. Its RTL and its bank wrapper stay out, because
# the bank macro is unknown at this level and would stop elaboration.
export VERILOG_FILES ?= $(filter-out %/rf_slice.sv %/rf_bank.sv,$(wildcard $(project_dir)/rtl/*.sv))
export SDC_FILE      ?= $(project_dir)/constraints/shader_rf.func.sdc

# macros
LOG_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
LOG_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS      = $(SLICE_LEF) $(LOG_LEF)
export ADDITIONAL_LIBS      = $(SLICE_LIB) $(LOG_LIB)
export ADDITIONAL_SLOW_LIBS = $(SLICE_LIB) $(LOG_LIB)
export ADDITIONAL_FAST_LIBS = $(SLICE_FAST_LIB) $(LOG_LIB)
export ADDITIONAL_GDS       = $(SLICE_GDS)
export GDS_ALLOW_EMPTY      = fake.*

# floorplan
# The die is derived from the slice's size and these widths, in micrometres.
export TOP_LOG_GAP         = 5.76
export TOP_LOGIC_STRIP     = 19.008
export TOP_PORT_STRIP      = 5.76
export TOP_CHANNEL         = 8.64
export TOP_NORTH_STRIP     = 34.56
export PRE_FLOORPLAN_TCL   = $(scripts_dir)/top_die_size.tcl
export POST_FLOORPLAN_TCL  = $(scripts_dir)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(scripts_dir)/top_floorplan.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(scripts_dir)/top_pdn.tcl

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(scripts_dir)/top_seats.tcl
export PRE_IO_PLACEMENT_TCL         = $(scripts_dir)/top_io.tcl
export POST_GLOBAL_PLACE_TCL        = $(scripts_dir)/top_global_place.tcl
export SCAN_CHAINS                  = clk:4 safety_clk:1
export POST_DETAIL_PLACE_TCL        = $(scripts_dir)/top_global_connect.tcl
export PLACE_DENSITY                = 0.55

# Global routing of the placed top shows no overflow, while the placer's own estimate
# ran fifteen minutes of routability passes without effect.
export GPL_ROUTABILITY_DRIVEN = 0

# The stock metrics' search from every input to every register takes eight minutes a
# stage here.
export SKIP_REPORT_METRICS = 1

# clock tree
# Only the top's own gates are balanced against the slices. A clock gate
# that drives too slow an edge gets a buffer first (top_gate_drivers.tcl).
export RF_BALANCE_GATES = *u_gate_*.u_icg
export RF_COMMON_POST_CTS = $(project_dir)/flow/common/post_cts.tcl
export POST_CTS_TCL = $(scripts_dir)/top_post_cts.tcl

# repair
# Extracted after its detailed route, the top of the clean run of 0e04cf9
# failed setup by 71 ps at ends that met at global route (the log
# control's registers and the slices' ctl_wake), so setup repair aims 40 ps
# above zero, from the floorplan to the routed ECO.
export SETUP_SLACK_MARGIN = 40

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# final report
export PRE_FINAL_REPORT_TCL = $(scripts_dir)/top_layer_rc.tcl

# global routing
# Layer assignment weighs each layer's resistance. In a trial on the slice's
# tree-stage views it put two of the six nets of slice 0's issue_ready
# chain on M7 and gained 24 ps on that output and 10 ps of worst setup at
# global route (record Issue-ready wires of the top).
export ENABLE_RESISTANCE_AWARE = 1

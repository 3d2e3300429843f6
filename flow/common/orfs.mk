RF_ORFS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
RF_ROOT := $(abspath $(dir $(RF_ORFS_MK))/../..)
RF_BUILD := $(RF_ROOT)/build
RF_CELLS := $(RF_BUILD)/cells
RF_PYTHON ?= python3
RF_STA ?= sta

RF_SLICE_CONFIG ?= $(RF_ROOT)/flow/rf_slice/config.mk
RF_TOP_CONFIG ?= $(RF_ROOT)/flow/shader_rf/config.mk

# removed cells and DFFHQx4, which has no scan twin
# The platform's config overwrites DONT_USE_CELLS, so it goes on the command line.
RF_DONT_USE_CELLS = $$(xargs < $(RF_CELLS)/removed.txt) DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_R DFFHQx4_ASAP7_75t_SL
RF_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile NUM_CORES=8 DONT_USE_CELLS="$(RF_DONT_USE_CELLS)"

# slice size
# Another collector count builds beside the planned one, in its own variant.
NUM_COLLECTORS ?= 2
RF_SLICE_VARIANT = $(if $(filter 2,$(NUM_COLLECTORS)),base,collectors$(NUM_COLLECTORS))
RF_SLICE_ORFS = $(RF_ORFS) DESIGN_CONFIG=$(RF_SLICE_CONFIG) WORK_HOME=$(RF_BUILD)/rf_slice FLOW_VARIANT=$(RF_SLICE_VARIANT) \
	$(if $(filter 2,$(NUM_COLLECTORS)),,VERILOG_TOP_PARAMS="NUM_COLLECTORS $(NUM_COLLECTORS)")
RF_SLICE_RESULTS = $(RF_BUILD)/rf_slice/results/asap7/rf_slice/$(RF_SLICE_VARIANT)
RF_SLICE_REPORTS = $(RF_BUILD)/rf_slice/reports/asap7/rf_slice/$(RF_SLICE_VARIANT)

# top, with the slice as a hardened block
# Until the routed slice has its abstract, the top reads the slice's
# synthesized timing model (an estimate).
RF_TOP_RESULTS = $(RF_BUILD)/shader_rf/results/asap7/shader_rf/base
RF_TOP_REPORTS = $(RF_BUILD)/shader_rf/reports/asap7/shader_rf/base
RF_SLICE_ABSTRACT = $(RF_BUILD)/rf_slice/results/asap7/rf_slice/base/rf_slice_slow.lib
RF_SLICE_SYNTH_VIEW = $(RF_BUILD)/rf_slice/results/asap7/rf_slice/base/rf_slice_synth.lib
RF_TOP_ORFS = $(RF_ORFS) DESIGN_CONFIG=$(RF_TOP_CONFIG) WORK_HOME=$(RF_BUILD)/shader_rf \
	$(if $(wildcard $(RF_SLICE_ABSTRACT)),,SLICE_LIB=$(RF_SLICE_SYNTH_VIEW) SLICE_FAST_LIB=$(RF_SLICE_SYNTH_VIEW))

.PHONY: cell-list synth-rf_slice synth-shader_rf

# reports go through tee, which must not hide a failure
synth-rf_slice synth-shader_rf: SHELL := /bin/bash
synth-rf_slice synth-shader_rf: .SHELLFLAGS := -o pipefail -c

cell-list: $(RF_CELLS)/removed.txt

$(RF_CELLS)/removed.txt: $(RF_ROOT)/scripts/approved_cells.py
	$(RF_PYTHON) $< --out $(RF_CELLS)

# synthesis, then slow-corner timing and the cell list check on its netlist
synth-rf_slice: cell-list
	$(RF_SLICE_ORFS) $(RF_SLICE_RESULTS)/1_2_yosys.v
	RF_FLOW_TIMING=1 \
	RF_TIMING_LIBS="$$($(RF_SLICE_ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" \
	RF_NETLIST=$(RF_SLICE_RESULTS)/1_2_yosys.v \
	RF_DESIGN=rf_slice \
	RF_SDC=$(RF_ROOT)/constraints/rf_slice.func.sdc \
	RF_VIEW=$(RF_SLICE_RESULTS)/rf_slice_synth.lib \
	$(RF_STA) -no_splash -exit $(RF_ROOT)/flow/common/synth_timing.tcl | tee $(RF_SLICE_REPORTS)/synth_timing.rpt
	$(RF_PYTHON) $(RF_ROOT)/scripts/vt_mix.py --cells $(RF_CELLS)/removed.txt $(RF_SLICE_RESULTS)/1_2_yosys.v | tee $(RF_SLICE_REPORTS)/synth_vt_mix.rpt

synth-shader_rf: cell-list
	test -f $(RF_SLICE_ABSTRACT) || test -f $(RF_SLICE_SYNTH_VIEW) || $(MAKE) -f $(RF_ORFS_MK) synth-rf_slice NUM_COLLECTORS=2
	$(RF_TOP_ORFS) $(RF_TOP_RESULTS)/1_2_yosys.v
	RF_FLOW_TIMING=1 \
	RF_TIMING_LIBS="$$($(RF_TOP_ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" \
	RF_NETLIST=$(RF_TOP_RESULTS)/1_2_yosys.v \
	RF_DESIGN=shader_rf \
	RF_SDC=$(RF_ROOT)/constraints/shader_rf.func.sdc \
	$(RF_STA) -no_splash -exit $(RF_ROOT)/flow/common/synth_timing.tcl | tee $(RF_TOP_REPORTS)/synth_timing.rpt
	$(RF_PYTHON) $(RF_ROOT)/scripts/vt_mix.py --cells $(RF_CELLS)/removed.txt $(RF_TOP_RESULTS)/1_2_yosys.v | tee $(RF_TOP_REPORTS)/synth_vt_mix.rpt

.PHONY: final-rf_slice views-rf_slice final-shader_rf

# routed slice and its GDS
final-rf_slice: cell-list
	$(RF_SLICE_ORFS) finish

# hand-off views of the slice, one corner a session
# RF_VIEW_STAGE=4_cts writes early views of the built tree beside the database,
# in 4_cts_views, with wires estimated from placement.
RF_VIEW_STAGE ?= 6_final
views-rf_slice: $(if $(filter 6_final,$(RF_VIEW_STAGE)),final-rf_slice)
	for corner in slow fast typical; do \
	  RF_VIEW_STAGE=$(RF_VIEW_STAGE) \
	  PLATFORM_DIR=$$($(RF_SLICE_ORFS) print-PLATFORM_DIR | sed -n 's/^PLATFORM_DIR: //p') \
	  RF_VIEW_CORNER=$$corner \
	  RF_VIEW_RESULTS=$(RF_SLICE_RESULTS) \
	  RF_VIEW_SDC=$(RF_ROOT)/constraints/rf_slice.func.sdc \
	  RF_VIEW_LIBS="$$($(RF_SLICE_ORFS) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p')" \
	  openroad -no_splash -exit -threads 8 $(RF_ROOT)/flow/rf_slice/views.tcl > $(RF_SLICE_REPORTS)/views_$(RF_VIEW_STAGE)_$$corner.rpt || exit 1; \
	done

# routed top and its GDS
final-shader_rf: cell-list
	test -f $(RF_SLICE_ABSTRACT) || { echo "the routed slice's views are missing, run make views-rf_slice"; exit 1; }
	$(RF_TOP_ORFS) finish

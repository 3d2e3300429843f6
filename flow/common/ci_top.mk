# top floorplan on stand-in slice views
# Without a routed slice the top's floorplan and placement run on
# stand-in views of the slice, in a work folder of their own. The abstract
# comes from the placed slice, whose outline and pins are fixed at its
# floorplan, and the synthesized timing model serves both corners. These
# views give the slice's outline and pins, not its timing.
RF_CI_TOP = $(RF_BUILD)/ci_top
RF_CI_TOP_RESULTS = $(RF_CI_TOP)/results/asap7/shader_rf/base
RF_CI_SLICE_RESULTS = $(RF_BUILD)/rf_slice/results/asap7/rf_slice/base
RF_CI_SLICE_LEF = $(RF_CI_TOP)/slice/rf_slice.lef
RF_CI_TOP_ORFS = $(RF_ORFS) DESIGN_CONFIG=$(RF_TOP_CONFIG) WORK_HOME=$(RF_CI_TOP) SLICE_LEF=$(RF_CI_SLICE_LEF) \
	SLICE_LIB=$(RF_SLICE_SYNTH_VIEW) SLICE_FAST_LIB=$(RF_SLICE_SYNTH_VIEW) SLICE_GDS=

.PHONY: stage-ci_top-abstract stage-ci_top-floorplan stage-ci_top-place

stage-ci_top-abstract: stage-rf_slice-place
	@$(RF_STAGE) run ci_top/abstract --after rf_slice/place \
	  --inputs flow/common/placed_abstract.tcl \
	  --results $(RF_CI_SLICE_LEF) \
	  -- mkdir -p $(dir $(RF_CI_SLICE_LEF)) \
	  -- env RF_ABSTRACT_ODB=$(RF_CI_SLICE_RESULTS)/3_place.odb RF_ABSTRACT_LEF=$(RF_CI_SLICE_LEF) \
	  openroad -no_splash -exit -threads $(RF_THREADS) flow/common/placed_abstract.tcl

# The top's synthesized netlist is copied into the work folder, where the
# floorplan reads it. The first command only gives the stage's key the ORFS
# settings of the floorplan, and runs nothing.
stage-ci_top-floorplan: stage-ci_top-abstract stage-shader_rf-synth stage-rf_slice-synth_timing
	@$(RF_STAGE) run ci_top/floorplan --orfs floorplan --after rf_slice/synth_timing shader_rf/synth ci_top/abstract \
	  --results $(RF_CI_TOP_RESULTS)/2_floorplan.odb $(RF_CI_TOP_RESULTS)/2_floorplan.sdc \
	  -- $(RF_CI_TOP_ORFS) print-SLICE_LEF \
	  -- mkdir -p $(RF_CI_TOP_RESULTS) \
	  -- cp $(RF_TOP_RESULTS)/1_2_yosys.v $(RF_TOP_RESULTS)/1_2_yosys.sdc $(RF_CI_TOP_RESULTS)/ \
	  -- $(RF_CI_TOP_ORFS) do-1_synth do-floorplan

stage-ci_top-place: stage-ci_top-floorplan
	@$(RF_STAGE) run ci_top/place --orfs place --after ci_top/floorplan \
	  --results $(RF_CI_TOP_RESULTS)/3_place.odb $(RF_CI_TOP_RESULTS)/3_place.sdc \
	  -- $(RF_CI_TOP_ORFS) do-place

RF_ORFS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
RF_ROOT := $(abspath $(dir $(RF_ORFS_MK))/../..)
RF_BUILD := $(RF_ROOT)/build
RF_CELLS := $(RF_BUILD)/cells
RF_PYTHON ?= python3
RF_STA ?= sta

RF_SLICE_CONFIG ?= $(RF_ROOT)/flow/rf_slice/config.mk
RF_TOP_CONFIG ?= $(RF_ROOT)/flow/shader_rf/config.mk

# stages
# Every stage runs through flow/common/stage.py, which skips it while the
# content of its committed inputs, its settings and its input stages' results
# is unchanged, and records its wall time and result under build/stages.
# Results repeat exactly only at a fixed thread count, so the counts are part
# of each stage's settings. DRY_RUN=1 says what would run and runs nothing.
# The detailed routes and the routed ECOs run alone on the machine's 15
# cores (nothing else large runs beside them, as their memory needs), so
# they take 14 threads; the other layout stages take 12.
RF_THREADS ?= 12
RF_ROUTE_THREADS ?= 14
export RF_RUN_START ?= $(shell date +%s)
RF_STAGE = $(RF_PYTHON) $(RF_ROOT)/flow/common/stage.py $(if $(filter 1,$(DRY_RUN)),--dry-run)

# removed cells and DFFHQx4, which has no scan twin
# The platform's config overwrites DONT_USE_CELLS, so it goes on the command line.
RF_DONT_USE_CELLS = $$(xargs < $(RF_CELLS)/removed.txt) DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_R DFFHQx4_ASAP7_75t_SL

# ORFS is called as plain make, not $(MAKE), so that make -n never starts a stage.
RF_ORFS = make --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile NUM_CORES=$(RF_THREADS) DONT_USE_CELLS="$(RF_DONT_USE_CELLS)"

# slice size
# Another collector count builds beside the planned one, in its own variant.
NUM_COLLECTORS ?= 2
RF_SLICE_VARIANT = $(if $(filter 2,$(NUM_COLLECTORS)),base,collectors$(NUM_COLLECTORS))
RF_SLICE = rf_slice$(if $(filter 2,$(NUM_COLLECTORS)),,.collectors$(NUM_COLLECTORS))
RF_SLICE_ORFS = $(RF_ORFS) DESIGN_CONFIG=$(RF_SLICE_CONFIG) WORK_HOME=$(RF_BUILD)/rf_slice FLOW_VARIANT=$(RF_SLICE_VARIANT) \
	$(if $(filter 2,$(NUM_COLLECTORS)),,VERILOG_TOP_PARAMS="NUM_COLLECTORS $(NUM_COLLECTORS)")
RF_SLICE_RESULTS = $(RF_BUILD)/rf_slice/results/asap7/rf_slice/$(RF_SLICE_VARIANT)
RF_SLICE_REPORTS = $(RF_BUILD)/rf_slice/reports/asap7/rf_slice/$(RF_SLICE_VARIANT)

# top, with the planned slice as a hardened block
# Its synthesis reads only the slice's synthesized timing model, so that it
# runs beside the slice's flow. Its floorplan onward reads the routed slice's
# abstract and views.
RF_TOP_RESULTS = $(RF_BUILD)/shader_rf/results/asap7/shader_rf/base
RF_TOP_REPORTS = $(RF_BUILD)/shader_rf/reports/asap7/shader_rf/base
RF_SLICE_SYNTH_VIEW = $(RF_BUILD)/rf_slice/results/asap7/rf_slice/base/rf_slice_synth.lib
RF_TOP_ORFS = $(RF_ORFS) DESIGN_CONFIG=$(RF_TOP_CONFIG) WORK_HOME=$(RF_BUILD)/shader_rf
RF_TOP_SYNTH_ORFS = $(RF_TOP_ORFS) SLICE_LIB=$(RF_SLICE_SYNTH_VIEW) SLICE_FAST_LIB=$(RF_SLICE_SYNTH_VIEW) SLICE_LEF= SLICE_GDS=
# The slice's GDS enters the top only at the finish stage's merge. The
# layout stages before it run without it, so that a new GDS of the same
# slice (whose header carries its date) does not run the top's layout again.
RF_TOP_LAYOUT_ORFS = $(RF_TOP_ORFS) SLICE_GDS=

.PHONY: cell-list synth-rf_slice synth-shader_rf final-rf_slice views-rf_slice final-shader_rf stage-table
.PHONY: stage-cells stage-rf_slice-synth stage-rf_slice-synth_timing stage-rf_slice-floorplan stage-rf_slice-place
.PHONY: stage-rf_slice-cts stage-rf_slice-grt stage-rf_slice-route stage-rf_slice-route_eco stage-rf_slice-route_eco_2 stage-rf_slice-route_eco_3 stage-rf_slice-finish
.PHONY: stage-shader_rf-synth stage-shader_rf-synth_timing stage-shader_rf-floorplan stage-shader_rf-place
.PHONY: stage-shader_rf-cts stage-shader_rf-grt stage-shader_rf-route stage-shader_rf-route_eco stage-shader_rf-route_eco_2 stage-shader_rf-route_eco_3 stage-shader_rf-finish

cell-list: stage-cells
synth-rf_slice: stage-rf_slice-synth_timing
synth-shader_rf: stage-shader_rf-synth_timing
final-rf_slice: stage-rf_slice-finish
final-shader_rf: stage-shader_rf-finish

# cell list
stage-cells:
	@$(RF_STAGE) run cells/list --inputs scripts/approved_cells.py \
	  --results $(RF_CELLS)/removed.txt $(RF_CELLS)/approved.txt \
	  -- $(RF_PYTHON) scripts/approved_cells.py --out $(RF_CELLS)

# slice synthesis, then slow-corner timing, its timing model and the cell list check on its netlist
stage-rf_slice-synth: stage-cells
	@$(RF_STAGE) run $(RF_SLICE)/synth --orfs synth --after cells/list \
	  --results $(addprefix $(RF_SLICE_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc) \
	  -- $(RF_SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

stage-rf_slice-synth_timing: stage-rf_slice-synth
	@$(RF_STAGE) run $(RF_SLICE)/synth_timing --after cells/list $(RF_SLICE)/synth \
	  --inputs flow/common/synth_timing.tcl constraints/rf_slice.func.sdc scripts/vt_mix.py scripts/approved_cells.py \
	  --results $(RF_SLICE_RESULTS)/rf_slice_synth.lib \
	  -- env RF_FLOW_TIMING=1 \
	  RF_TIMING_LIBS="$$($(RF_SLICE_ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" \
	  RF_NETLIST=$(RF_SLICE_RESULTS)/1_2_yosys.v RF_DESIGN=rf_slice RF_SDC=$(RF_ROOT)/constraints/rf_slice.func.sdc \
	  RF_VIEW=$(RF_SLICE_RESULTS)/rf_slice_synth.lib \
	  $(RF_STA) -no_splash -exit $(RF_ROOT)/flow/common/synth_timing.tcl '>$(RF_SLICE_REPORTS)/synth_timing.rpt' \
	  -- $(RF_PYTHON) scripts/vt_mix.py --cells $(RF_CELLS)/removed.txt $(RF_SLICE_RESULTS)/1_2_yosys.v \
	  '>$(RF_SLICE_REPORTS)/synth_vt_mix.rpt'

# slice layout
stage-rf_slice-floorplan: stage-rf_slice-synth
	@$(RF_STAGE) run $(RF_SLICE)/floorplan --orfs floorplan --after $(RF_SLICE)/synth \
	  --results $(RF_SLICE_RESULTS)/2_floorplan.odb $(RF_SLICE_RESULTS)/2_floorplan.sdc \
	  -- $(RF_SLICE_ORFS) do-floorplan

stage-rf_slice-place: stage-rf_slice-floorplan
	@$(RF_STAGE) run $(RF_SLICE)/place --orfs place --after $(RF_SLICE)/floorplan \
	  --results $(RF_SLICE_RESULTS)/3_place.odb $(RF_SLICE_RESULTS)/3_place.sdc \
	  -- $(RF_SLICE_ORFS) do-place

stage-rf_slice-cts: stage-rf_slice-place
	@$(RF_STAGE) run $(RF_SLICE)/cts --orfs cts --after $(RF_SLICE)/place \
	  --results $(RF_SLICE_RESULTS)/4_cts.odb $(RF_SLICE_RESULTS)/4_cts.sdc \
	  -- $(RF_SLICE_ORFS) do-cts

stage-rf_slice-grt: stage-rf_slice-cts
	@$(RF_STAGE) run $(RF_SLICE)/grt --orfs grt --after $(RF_SLICE)/cts \
	  --results $(RF_SLICE_RESULTS)/5_1_grt.odb $(RF_SLICE_RESULTS)/5_1_grt.sdc \
	  -- $(RF_SLICE_ORFS) do-5_1_grt

# The detailed route runs at its own thread count. The slice's took 4 h and
# 22 GB at eight threads, and 3 h 28 min and 23.5 GB at ten.
stage-rf_slice-route: stage-rf_slice-grt
	@$(RF_STAGE) run $(RF_SLICE)/route --orfs route --after $(RF_SLICE)/grt \
	  --results $(RF_SLICE_RESULTS)/5_2_route.odb \
	  -- $(RF_SLICE_ORFS) NUM_CORES=$(RF_ROUTE_THREADS) do-5_2_route

# routed ECO (flow/common/routed_eco.tcl)
# It reads 5_2_route.odb and runs in three rounds, each a stage of its own,
# so that a stopped round does not take the earlier ones with it. Each later
# round works on the one before's routed result and parasitics, and changes
# nothing where that left no miss. The
# parasitics of the route stage's result are extracted in a session of their
# own first. The first command of each round only gives the stage's key the
# ORFS settings of global and detailed routing, and runs nothing.
rf_eco_run = NUM_CORES=$(RF_ROUTE_THREADS) RUN_SCRIPT=$(RF_ROOT)/flow/common/$(1).tcl RUN_LOG_NAME_STEM=5_2_$(2) run
# A round that stops on a pin without access point runs again in a new session.
rf_eco_attempts = $(RF_PYTHON) $(RF_ROOT)/flow/common/route_attempts.py $(1)/$(2).no_access
rf_eco_1_results = $(1)/5_2_route_eco_1.odb $(1)/5_2_route_eco_1.spef $(2)/5_2_route_eco_1.rpt
rf_eco_2_results = $(1)/5_3_fillcell.odb $(2)/5_2_route_eco.rpt
rf_eco_round_1 = env RF_ECO_ROUND=1 RF_ECO_INPUT=5_2_route.odb RF_ECO_SPEF=5_2_route_eco_before.spef \
	  RF_ECO_OUTPUT=5_2_route_eco_1.odb RF_ECO_OUTPUT_SPEF=5_2_route_eco_1.spef RF_ECO_REPORT=5_2_route_eco_1.rpt
rf_eco_round_2 = env RF_ECO_ROUND=2 RF_ECO_INPUT=5_2_route_eco_1_unfilled.odb RF_ECO_SPEF=5_2_route_eco_1.spef \
	  RF_ECO_OUTPUT=5_3_fillcell.odb RF_ECO_OUTPUT_SPEF=5_2_route_eco_after.spef RF_ECO_REPORT=5_2_route_eco.rpt

# The third round starts from the second one's database without fill. It
# first puts a buffer beside the driver of each net that is still over its
# slew limit (flow/common/routed_eco_driver_buffers.tcl, read as the round's
# global-route hook after the flow's own), and writes the flow's routed
# database, 5_route.odb, from which the finish stage goes on.
rf_eco_3_results = $(1)/5_route.odb $(1)/5_2_route_eco_3.spef $(2)/5_2_route_eco_3.rpt
rf_eco_round_3 = env RF_ECO_ROUND=3 RF_ECO_INPUT=5_3_fillcell_unfilled.odb RF_ECO_SPEF=5_2_route_eco_after.spef \
	  RF_ECO_OUTPUT=5_route.odb RF_ECO_OUTPUT_SPEF=5_2_route_eco_3.spef RF_ECO_REPORT=5_2_route_eco_3.rpt \
	  RF_ECO_FLOW_PRE_GLOBAL_ROUTE_TCL=$(RF_ROOT)/flow/common/global_route.tcl RF_ECO_DRIVER_BUFFER=BUFx12f_ASAP7_75t_SL
rf_eco_3_hook = PRE_GLOBAL_ROUTE_TCL=$(RF_ROOT)/flow/common/routed_eco_driver_buffers.tcl
rf_eco_3_unfill = env RF_ECO_UNFILL_INPUT=5_3_fillcell.odb RF_ECO_UNFILL_OUTPUT=5_3_fillcell_unfilled.odb

stage-rf_slice-route_eco: stage-rf_slice-route
	@$(RF_STAGE) run $(RF_SLICE)/route_eco --orfs grt,route --after $(RF_SLICE)/grt $(RF_SLICE)/route \
	  --inputs flow/common/routed_eco.tcl flow/common/route_attempts.py flow/common/routed_eco_extract.tcl \
	  --results $(call rf_eco_1_results,$(RF_SLICE_RESULTS),$(RF_SLICE_REPORTS)) \
	  -- $(RF_SLICE_ORFS) print-RCX_RULES \
	  -- rm -f $(call rf_eco_1_results,$(RF_SLICE_RESULTS),$(RF_SLICE_REPORTS)) \
	  -- $(RF_SLICE_ORFS) $(call rf_eco_run,routed_eco_extract,routed_eco_extract) \
	  -- $(call rf_eco_attempts,$(RF_SLICE_RESULTS),5_2_route_eco_1.odb) $(rf_eco_round_1) $(RF_SLICE_ORFS) $(call rf_eco_run,routed_eco,routed_eco_1)

stage-rf_slice-route_eco_2: stage-rf_slice-route_eco
	@$(RF_STAGE) run $(RF_SLICE)/route_eco_2 --orfs grt,route --after $(RF_SLICE)/grt $(RF_SLICE)/route_eco \
	  --inputs flow/common/routed_eco.tcl flow/common/route_attempts.py flow/common/routed_eco_unfill.tcl \
	  --results $(call rf_eco_2_results,$(RF_SLICE_RESULTS),$(RF_SLICE_REPORTS)) \
	  -- $(RF_SLICE_ORFS) print-RCX_RULES \
	  -- rm -f $(call rf_eco_2_results,$(RF_SLICE_RESULTS),$(RF_SLICE_REPORTS)) $(RF_SLICE_RESULTS)/5_2_route_eco_1_unfilled.odb \
	  -- $(RF_SLICE_ORFS) $(call rf_eco_run,routed_eco_unfill,routed_eco_unfill) \
	  -- $(call rf_eco_attempts,$(RF_SLICE_RESULTS),5_3_fillcell.odb) $(rf_eco_round_2) $(RF_SLICE_ORFS) $(call rf_eco_run,routed_eco,routed_eco_2)

stage-rf_slice-route_eco_3: stage-rf_slice-route_eco_2
	@$(RF_STAGE) run $(RF_SLICE)/route_eco_3 --orfs grt,route --after $(RF_SLICE)/grt $(RF_SLICE)/route_eco_2 \
	  --inputs flow/common/routed_eco.tcl flow/common/route_attempts.py flow/common/routed_eco_unfill_round.tcl flow/common/routed_eco_driver_buffers.tcl \
	  --results $(call rf_eco_3_results,$(RF_SLICE_RESULTS),$(RF_SLICE_REPORTS)) \
	  -- $(RF_SLICE_ORFS) print-RCX_RULES \
	  -- rm -f $(call rf_eco_3_results,$(RF_SLICE_RESULTS),$(RF_SLICE_REPORTS)) $(RF_SLICE_RESULTS)/5_3_fillcell_unfilled.odb \
	  -- $(rf_eco_3_unfill) $(RF_SLICE_ORFS) $(call rf_eco_run,routed_eco_unfill_round,routed_eco_unfill_3) \
	  -- $(call rf_eco_attempts,$(RF_SLICE_RESULTS),5_route.odb) $(rf_eco_round_3) $(RF_SLICE_ORFS) $(rf_eco_3_hook) $(call rf_eco_run,routed_eco,routed_eco_3)

# the threshold-voltage ECO, the final reports and the GDS
stage-rf_slice-finish: stage-rf_slice-route_eco_3
	@$(RF_STAGE) run $(RF_SLICE)/finish --orfs route,final --after $(RF_SLICE)/grt $(RF_SLICE)/route_eco_3 \
	  --results $(addprefix $(RF_SLICE_RESULTS)/,6_final.odb 6_final.sdc 6_final.v 6_final.def 6_final.spef 6_final.gds) \
	  -- $(RF_SLICE_ORFS) do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# hand-off views of the slice, one corner a session
# The views of the routed slice come one after another. RF_VIEW_STAGE=4_cts
# writes early views of the built tree in 4_cts_views, with wires estimated
# from placement.
RF_VIEW_STAGE ?= 6_final
RF_VIEW_LIBS_slow = SLOW_LIB_FILES
RF_VIEW_LIBS_fast = FAST_LIB_FILES
RF_VIEW_LIBS_typical = TYPICAL_LIB_FILES
rf_view_command = env RF_VIEW_STAGE=$(1) RF_VIEW_CORNER=$* PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RF_VIEW_RESULTS=$(RF_SLICE_RESULTS) \
	  RF_VIEW_SDC=$(RF_ROOT)/constraints/rf_slice.func.sdc \
	  RF_VIEW_LIBS="$$($(RF_SLICE_ORFS) print-$(RF_VIEW_LIBS_$*) | sed -n 's/^[A-Z]*_LIB_FILES: //p')" \
	  openroad -no_splash -exit -threads $(RF_THREADS) $(RF_ROOT)/flow/rf_slice/views.tcl

views-rf_slice: $(if $(filter 6_final,$(RF_VIEW_STAGE)),stage-rf_slice-views-typical,stage-rf_slice-cts_views-typical)
stage-rf_slice-views-fast: stage-rf_slice-views-slow
stage-rf_slice-views-typical: stage-rf_slice-views-fast
stage-rf_slice-cts_views-fast: stage-rf_slice-cts_views-slow
stage-rf_slice-cts_views-typical: stage-rf_slice-cts_views-fast

stage-rf_slice-views-%: stage-rf_slice-finish
	@$(RF_STAGE) run $(RF_SLICE)/views_$* --after $(RF_SLICE)/finish \
	  --inputs flow/rf_slice/views.tcl constraints/rf_slice.func.sdc \
	  --results $(RF_SLICE_RESULTS)/rf_slice_$*.lib $(if $(filter slow,$*),$(RF_SLICE_RESULTS)/rf_slice.lef) \
	  --log $(RF_SLICE_REPORTS)/views_6_final_$*.rpt \
	  -- $(call rf_view_command,6_final)

stage-rf_slice-cts_views-%: stage-rf_slice-cts
	@$(RF_STAGE) run $(RF_SLICE)/cts_views_$* --after $(RF_SLICE)/cts \
	  --inputs flow/rf_slice/views.tcl constraints/rf_slice.func.sdc \
	  --results $(RF_SLICE_RESULTS)/4_cts_views/rf_slice_$*.lib \
	  $(if $(filter slow,$*),$(RF_SLICE_RESULTS)/4_cts_views/rf_slice.lef) \
	  --log $(RF_SLICE_REPORTS)/views_4_cts_$*.rpt \
	  -- $(call rf_view_command,4_cts)

# top synthesis beside the slice's flow
stage-shader_rf-synth: stage-cells stage-rf_slice-synth_timing
	@$(RF_STAGE) run shader_rf/synth --orfs synth --after cells/list rf_slice/synth_timing \
	  --results $(RF_TOP_RESULTS)/1_2_yosys.v $(RF_TOP_RESULTS)/1_2_yosys.sdc \
	  -- $(RF_TOP_SYNTH_ORFS) do-yosys-canonicalize do-yosys

stage-shader_rf-synth_timing: stage-shader_rf-synth
	@$(RF_STAGE) run shader_rf/synth_timing --after cells/list rf_slice/synth_timing shader_rf/synth \
	  --inputs flow/common/synth_timing.tcl constraints/shader_rf.func.sdc scripts/vt_mix.py scripts/approved_cells.py \
	  -- env RF_FLOW_TIMING=1 \
	  RF_TIMING_LIBS="$$($(RF_TOP_SYNTH_ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" \
	  RF_NETLIST=$(RF_TOP_RESULTS)/1_2_yosys.v RF_DESIGN=shader_rf RF_SDC=$(RF_ROOT)/constraints/shader_rf.func.sdc \
	  $(RF_STA) -no_splash -exit $(RF_ROOT)/flow/common/synth_timing.tcl '>$(RF_TOP_REPORTS)/synth_timing.rpt' \
	  -- $(RF_PYTHON) scripts/vt_mix.py --cells $(RF_CELLS)/removed.txt $(RF_TOP_RESULTS)/1_2_yosys.v \
	  '>$(RF_TOP_REPORTS)/synth_vt_mix.rpt'

# top layout, on the routed slice's abstract and views
stage-shader_rf-floorplan: stage-shader_rf-synth stage-rf_slice-views-slow stage-rf_slice-views-fast
	@$(RF_STAGE) run shader_rf/floorplan --orfs floorplan --after shader_rf/synth rf_slice/views_slow rf_slice/views_fast \
	  --results $(RF_TOP_RESULTS)/2_floorplan.odb $(RF_TOP_RESULTS)/2_floorplan.sdc \
	  -- $(RF_TOP_LAYOUT_ORFS) do-1_synth do-floorplan

stage-shader_rf-place: stage-shader_rf-floorplan
	@$(RF_STAGE) run shader_rf/place --orfs place --after shader_rf/floorplan \
	  --results $(RF_TOP_RESULTS)/3_place.odb $(RF_TOP_RESULTS)/3_place.sdc \
	  -- $(RF_TOP_LAYOUT_ORFS) do-place

stage-shader_rf-cts: stage-shader_rf-place
	@$(RF_STAGE) run shader_rf/cts --orfs cts --after shader_rf/place \
	  --results $(RF_TOP_RESULTS)/4_cts.odb $(RF_TOP_RESULTS)/4_cts.sdc \
	  -- $(RF_TOP_LAYOUT_ORFS) do-cts

stage-shader_rf-grt: stage-shader_rf-cts
	@$(RF_STAGE) run shader_rf/grt --orfs grt --after shader_rf/cts \
	  --results $(RF_TOP_RESULTS)/5_1_grt.odb $(RF_TOP_RESULTS)/5_1_grt.sdc \
	  -- $(RF_TOP_LAYOUT_ORFS) do-5_1_grt

# The top's detailed route took 2 h and 29 GB at eight threads.
stage-shader_rf-route: stage-shader_rf-grt
	@$(RF_STAGE) run shader_rf/route --orfs route --after shader_rf/grt \
	  --results $(RF_TOP_RESULTS)/5_2_route.odb \
	  -- $(RF_TOP_LAYOUT_ORFS) NUM_CORES=$(RF_ROUTE_THREADS) do-5_2_route

# The top's ECO times the slices by their routed views, as its layout stages do.
stage-shader_rf-route_eco: stage-shader_rf-route
	@$(RF_STAGE) run shader_rf/route_eco --orfs grt,route \
	  --after shader_rf/grt shader_rf/route rf_slice/views_slow rf_slice/views_fast \
	  --inputs flow/common/routed_eco.tcl flow/common/route_attempts.py flow/common/routed_eco_extract.tcl \
	  --results $(call rf_eco_1_results,$(RF_TOP_RESULTS),$(RF_TOP_REPORTS)) \
	  -- $(RF_TOP_LAYOUT_ORFS) print-RCX_RULES \
	  -- rm -f $(call rf_eco_1_results,$(RF_TOP_RESULTS),$(RF_TOP_REPORTS)) \
	  -- $(RF_TOP_LAYOUT_ORFS) $(call rf_eco_run,routed_eco_extract,routed_eco_extract) \
	  -- $(call rf_eco_attempts,$(RF_TOP_RESULTS),5_2_route_eco_1.odb) $(rf_eco_round_1) $(RF_TOP_LAYOUT_ORFS) $(call rf_eco_run,routed_eco,routed_eco_1)

stage-shader_rf-route_eco_2: stage-shader_rf-route_eco
	@$(RF_STAGE) run shader_rf/route_eco_2 --orfs grt,route \
	  --after shader_rf/grt shader_rf/route_eco rf_slice/views_slow rf_slice/views_fast \
	  --inputs flow/common/routed_eco.tcl flow/common/route_attempts.py flow/common/routed_eco_unfill.tcl \
	  --results $(call rf_eco_2_results,$(RF_TOP_RESULTS),$(RF_TOP_REPORTS)) \
	  -- $(RF_TOP_LAYOUT_ORFS) print-RCX_RULES \
	  -- rm -f $(call rf_eco_2_results,$(RF_TOP_RESULTS),$(RF_TOP_REPORTS)) $(RF_TOP_RESULTS)/5_2_route_eco_1_unfilled.odb \
	  -- $(RF_TOP_LAYOUT_ORFS) $(call rf_eco_run,routed_eco_unfill,routed_eco_unfill) \
	  -- $(call rf_eco_attempts,$(RF_TOP_RESULTS),5_3_fillcell.odb) $(rf_eco_round_2) $(RF_TOP_LAYOUT_ORFS) $(call rf_eco_run,routed_eco,routed_eco_2)

stage-shader_rf-route_eco_3: stage-shader_rf-route_eco_2
	@$(RF_STAGE) run shader_rf/route_eco_3 --orfs grt,route \
	  --after shader_rf/grt shader_rf/route_eco_2 rf_slice/views_slow rf_slice/views_fast \
	  --inputs flow/common/routed_eco.tcl flow/common/route_attempts.py flow/common/routed_eco_unfill_round.tcl flow/common/routed_eco_driver_buffers.tcl \
	  --results $(call rf_eco_3_results,$(RF_TOP_RESULTS),$(RF_TOP_REPORTS)) \
	  -- $(RF_TOP_LAYOUT_ORFS) print-RCX_RULES \
	  -- rm -f $(call rf_eco_3_results,$(RF_TOP_RESULTS),$(RF_TOP_REPORTS)) $(RF_TOP_RESULTS)/5_3_fillcell_unfilled.odb \
	  -- $(rf_eco_3_unfill) $(RF_TOP_LAYOUT_ORFS) $(call rf_eco_run,routed_eco_unfill_round,routed_eco_unfill_3) \
	  -- $(call rf_eco_attempts,$(RF_TOP_RESULTS),5_route.odb) $(rf_eco_round_3) $(RF_TOP_LAYOUT_ORFS) $(rf_eco_3_hook) $(call rf_eco_run,routed_eco,routed_eco_3)

stage-shader_rf-finish: stage-shader_rf-route_eco_3 stage-rf_slice-finish
	@$(RF_STAGE) run shader_rf/finish --orfs route,final --after shader_rf/grt shader_rf/route_eco_3 rf_slice/finish \
	  --results $(addprefix $(RF_TOP_RESULTS)/,6_final.odb 6_final.sdc 6_final.v 6_final.def 6_final.spef 6_final.gds) \
	  -- $(RF_TOP_ORFS) do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

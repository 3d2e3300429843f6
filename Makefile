include flow/common/orfs.mk
include flow/common/ci_top.mk
-include murphi/model.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
LEVELS = rf_slice shader_rf

.PHONY: ci bench mutants coverage campaign place place-rf_slice place-shader_rf early check-floorplan check-top-floorplan signoff signoff-checks handoff

# continuous integration
ci: bench mutants coverage place-rf_slice synth-shader_rf early check-floorplan

# function at both levels
bench:
	$(SIGNOFF) run signoff/shader_rf.toml --only lock,design,bench --out build/signoff/shader_rf.bench -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/rf_slice.toml --only lock,design,bench --out build/signoff/rf_slice.bench -j $(SIGNOFF_JOBS)

mutants:
	$(SIGNOFF) run signoff/shader_rf.toml --only mutants --out build/signoff/shader_rf.mutants -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/rf_slice.toml --only mutants --out build/signoff/rf_slice.mutants -j $(SIGNOFF_JOBS)

coverage:
	$(SIGNOFF) run signoff/shader_rf.toml --only coverage --out build/signoff/shader_rf.coverage -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/rf_slice.toml --only coverage --out build/signoff/rf_slice.coverage -j $(SIGNOFF_JOBS)

# longer error-injection campaign, outside CI: one bench run per seed
CAMPAIGN_SEEDS ?= 20
CAMPAIGN_JOBS ?= 3
campaign:
	$(RF_PYTHON) scripts/campaign.py --seeds $(CAMPAIGN_SEEDS) --jobs $(CAMPAIGN_JOBS) --out build/campaign

# placement
place: place-rf_slice place-shader_rf

place-rf_slice: stage-rf_slice-place

place-shader_rf: stage-shader_rf-place

# constraints and taps before routing
early:
	$(SIGNOFF) run signoff/rf_slice.toml --early $(RF_SLICE_RESULTS)/3_place.odb --out build/signoff/rf_slice.early -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/shader_rf.toml --early $(RF_TOP_RESULTS)/1_2_yosys.v --out build/signoff/shader_rf.early -j $(SIGNOFF_JOBS)

check-floorplan:
	$(RF_PYTHON) scripts/check_floorplan.py

# the top placed on the slice's stand-in views (flow/common/ci_top.mk)
# It takes about 13 minutes, so it stays out of CI.
check-top-floorplan: stage-ci_top-place
	$(RF_PYTHON) scripts/check_top_floorplan.py $(RF_CI_TOP_RESULTS)/3_place.odb

# whole sign-off from a clean checkout
# Both levels, the sign-off command and the project's checks run as stages
# (flow/common/orfs.mk), side by side where their inputs allow. A stopped run
# goes on from its last finished stage, and the table of stages is printed at
# the end. The target fails if a stage failed or a check did not pass.
RF_JOBS ?= 3
RF_SIGNOFF_INPUTS = signoff constraints rtl tb tests model designs design.json doc/specification.rst
RF_FLOW_STAGES = cells/list \
	rf_slice/synth rf_slice/synth_timing rf_slice/floorplan rf_slice/place rf_slice/cts rf_slice/grt \
	rf_slice/route rf_slice/route_eco rf_slice/route_eco_2 rf_slice/route_eco_3 rf_slice/finish rf_slice/views_slow rf_slice/views_fast rf_slice/views_typical \
	shader_rf/synth shader_rf/synth_timing shader_rf/floorplan shader_rf/place shader_rf/cts shader_rf/grt \
	shader_rf/route shader_rf/route_eco shader_rf/route_eco_2 shader_rf/route_eco_3 shader_rf/finish
RF_CHECK_STAGES = rf_slice/signoff shader_rf/signoff rf_slice/vt_mix shader_rf/vt_mix \
	rf_slice/floorplan_check shader_rf/floorplan_check shader_rf/bump_map rf_slice/scan_flush shader_rf/scan_flush \
	shader_rf/reset_check flat/timing flat/power
RF_CHECK_TARGETS = $(foreach stage,$(RF_CHECK_STAGES),stage-$(subst /,-,$(stage)))
RF_STAGE_JOBS = $(if $(filter 1,$(DRY_RUN)),1,$(RF_JOBS))

.PHONY: $(RF_CHECK_TARGETS) stage-table

signoff:
	@status=0; \
	$(MAKE) -k -j $(RF_STAGE_JOBS) stage-shader_rf-finish stage-shader_rf-synth_timing $(RF_CHECK_TARGETS) || status=1; \
	$(RF_STAGE) table $(RF_FLOW_STAGES) $(RF_CHECK_STAGES) || status=1; \
	exit $$status

signoff-checks:
	@status=0; \
	$(MAKE) -k -j $(RF_STAGE_JOBS) $(RF_CHECK_TARGETS) || status=1; \
	$(RF_STAGE) table $(RF_CHECK_STAGES) || status=1; \
	exit $$status

stage-table:
	@$(RF_STAGE) table $(RF_FLOW_STAGES) $(RF_CHECK_STAGES)

# sign-off command at each level
# The top's levels check reads the slice's run, so the top's run follows it.
stage-rf_slice-signoff: stage-rf_slice-synth stage-rf_slice-finish
	@$(RF_STAGE) run rf_slice/signoff --check --after rf_slice/synth rf_slice/finish \
	  --inputs $(RF_SIGNOFF_INPUTS) flow/rf_slice/config.mk \
	  --results $(RF_BUILD)/signoff/rf_slice/report.json \
	  -- $(SIGNOFF) run signoff/rf_slice.toml --out build/signoff/rf_slice -j $(SIGNOFF_JOBS)

stage-shader_rf-signoff: stage-shader_rf-synth stage-shader_rf-finish stage-rf_slice-views-typical stage-rf_slice-signoff
	@$(RF_STAGE) run shader_rf/signoff --check \
	  --after shader_rf/synth shader_rf/finish rf_slice/finish rf_slice/views_slow rf_slice/views_fast \
	  rf_slice/views_typical rf_slice/signoff \
	  --inputs $(RF_SIGNOFF_INPUTS) flow/shader_rf/config.mk \
	  --results $(RF_BUILD)/signoff/shader_rf/report.json \
	  -- $(SIGNOFF) run signoff/shader_rf.toml --out build/signoff/shader_rf -j $(SIGNOFF_JOBS)

# the project's own checks
stage-rf_slice-vt_mix: stage-cells stage-rf_slice-finish
	@$(RF_STAGE) run rf_slice/vt_mix --check --after cells/list rf_slice/finish \
	  --inputs scripts/vt_mix.py scripts/approved_cells.py \
	  -- $(RF_PYTHON) scripts/vt_mix.py --cells $(RF_CELLS)/removed.txt $(RF_SLICE_RESULTS)/6_final.odb

stage-shader_rf-vt_mix: stage-cells stage-shader_rf-finish
	@$(RF_STAGE) run shader_rf/vt_mix --check --after cells/list shader_rf/finish \
	  --inputs scripts/vt_mix.py scripts/approved_cells.py \
	  -- $(RF_PYTHON) scripts/vt_mix.py --cells $(RF_CELLS)/removed.txt $(RF_TOP_RESULTS)/6_final.odb

stage-rf_slice-floorplan_check: stage-rf_slice-place
	@$(RF_STAGE) run rf_slice/floorplan_check --check --after cells/list rf_slice/floorplan rf_slice/place \
	  --inputs scripts/check_floorplan.py flow/rf_slice/config.mk flow/common/settings.mk \
	  -- $(RF_PYTHON) scripts/check_floorplan.py

stage-shader_rf-floorplan_check: stage-shader_rf-finish
	@$(RF_STAGE) run shader_rf/floorplan_check --check --after shader_rf/finish \
	  --inputs scripts/check_top_floorplan.py flow/shader_rf/config.mk flow/common/settings.mk \
	  -- $(RF_PYTHON) scripts/check_top_floorplan.py $(RF_TOP_RESULTS)/6_final.odb

stage-shader_rf-bump_map: stage-shader_rf-finish
	@$(RF_STAGE) run shader_rf/bump_map --check --after shader_rf/finish \
	  --inputs flow/scripts/top_bump_map.py signoff/shader_rf.bumps.toml \
	  -- $(RF_PYTHON) flow/scripts/top_bump_map.py $(RF_TOP_RESULTS)/6_final.odb --out $(RF_BUILD)/shader_rf/bump_map.toml \
	  -- bash -c 'diff <(sed 1d signoff/shader_rf.bumps.toml) <(sed 1d $(RF_BUILD)/shader_rf/bump_map.toml)'

stage-rf_slice-scan_flush: stage-rf_slice-finish
	@$(RF_STAGE) run rf_slice/scan_flush --check --after rf_slice/finish \
	  --inputs scripts/scan_flush.py rtl/macros \
	  -- $(RF_PYTHON) scripts/scan_flush.py --top rf_slice $(RF_SLICE_RESULTS)/6_final.v

stage-shader_rf-scan_flush: stage-shader_rf-finish stage-rf_slice-finish
	@$(RF_STAGE) run shader_rf/scan_flush --check --after shader_rf/finish rf_slice/finish \
	  --inputs scripts/scan_flush.py rtl/macros \
	  -- $(RF_PYTHON) scripts/scan_flush.py --top shader_rf $(RF_TOP_RESULTS)/6_final.v $(RF_SLICE_RESULTS)/6_final.v

stage-shader_rf-reset_check:
	@$(RF_STAGE) run shader_rf/reset_check --check \
	  --inputs scripts/reset_check.py rtl tb/cells \
	  -- $(RF_PYTHON) scripts/reset_check.py

stage-flat-timing: stage-cells stage-shader_rf-finish stage-rf_slice-finish
	@$(RF_STAGE) run flat/timing --check --after cells/list shader_rf/finish rf_slice/finish \
	  --inputs scripts/flat_timing.py scripts/flat_timing.tcl constraints/shader_rf.func.sdc \
	  -- $(RF_PYTHON) scripts/flat_timing.py

stage-flat-power: stage-cells stage-shader_rf-finish stage-rf_slice-finish
	@$(RF_STAGE) run flat/power --check --after cells/list shader_rf/finish rf_slice/finish \
	  --inputs scripts/idle_power.py rtl tb tests design.json \
	  -- $(RF_PYTHON) scripts/idle_power.py

# hand-off views of both levels
# Every step is a stage with the routed databases as its inputs, and fails
# when one is missing. Liberty and SDC are written one corner a session.
RF_HANDOFF = $(RF_BUILD)/handoff
RF_HANDOFF_THREADS ?= 4
RF_HANDOFF_JOBS ?= 2
RF_HANDOFF_SDCS = $(foreach level,rf_slice shader_rf,$(foreach mode,func shift,$(foreach corner,slow fast,$(level).$(mode).$(corner))))
RF_HANDOFF_STAGES = handoff/rf_slice handoff/shader_rf handoff/shader_rf_slow handoff/shader_rf_fast \
	$(foreach sdc,$(RF_HANDOFF_SDCS),handoff/sdc_$(subst .,_,$(sdc))) \
	handoff/vt_mix handoff/flat_timing handoff/ir handoff/decks handoff/power handoff/scan_chains handoff/bump_map
RF_HANDOFF_TARGETS = stage-handoff-rf_slice stage-handoff-shader_rf stage-handoff-shader_rf_slow stage-handoff-shader_rf_fast \
	$(addprefix stage-handoff-sdc-,$(RF_HANDOFF_SDCS)) \
	stage-handoff-vt_mix stage-handoff-flat_timing stage-handoff-ir stage-handoff-decks stage-handoff-power stage-handoff-scan_chains \
	stage-handoff-bump_map
RF_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
RF_STD_LIBS_slow = WC_NLDM_LIB_FILES
RF_STD_LIBS_fast = BC_NLDM_LIB_FILES
RF_STD_LIBS_typical = TC_NLDM_LIB_FILES
rf_std_libs = $$($(RF_SLICE_ORFS) print-$(RF_STD_LIBS_$(1)) | sed -n 's/^[A-Z_]*: //p')
rf_level_libs = $(call rf_std_libs,$(2)) \
	$(if $(filter rf_slice,$(1)),$(RF_MACRO_LIBS)/fakeregfile_128x64.lib,$(RF_MACRO_LIBS)/fakeram_256x128.lib $(RF_HANDOFF)/rf_slice_$(2).lib)
rf_results = $(if $(filter rf_slice,$(1)),$(RF_SLICE_RESULTS),$(RF_TOP_RESULTS))
RF_GROUPS_rf_slice = wb_alu_* wb_ld_* disp_* issue_* ctl_wake ctl_ckpt_valid inj_arm inj_disarm ctl_ckpt_warp* inj_* \
	restore_* ctl_release_* ctl_walk rst_n scan_en scan_in* scan_out* log_* err_* ckpt_done_* warp_busy*
RF_GROUPS_shader_rf = issue_* replay_* ckpt_req* wb_alu_* wb_ld_* disp_* rst_n scan_en scan_in* scan_out* safety_*
RF_PINS_shader_rf = u_slice*/ctl_wake u_slice*/ctl_ckpt_valid u_slice*/inj_arm u_slice*/rst_n u_slice*/issue_valid \
	u_slice*/restore_valid

.PHONY: stage-handoff-rf_slice stage-handoff-shader_rf stage-handoff-vt_mix stage-handoff-flat_timing
.PHONY: stage-handoff-ir stage-handoff-decks stage-handoff-power stage-handoff-scan_chains stage-handoff-bump_map

handoff:
	@status=0; \
	$(MAKE) -k -j $(RF_HANDOFF_JOBS) $(RF_HANDOFF_TARGETS) || status=1; \
	$(RF_STAGE) table --out $(RF_HANDOFF)/stages.txt $(RF_HANDOFF_STAGES) || status=1; \
	exit $$status

# layout, netlists, the slice's abstract and views
# ASAP7 has one extraction rule set, so the SPEF of every corner is the one
# extracted at the end of the flow.
stage-handoff-rf_slice: stage-rf_slice-views-typical
	@$(RF_STAGE) run handoff/rf_slice --after rf_slice/finish rf_slice/views_slow rf_slice/views_fast rf_slice/views_typical \
	  --inputs $(addprefix $(RF_SLICE_RESULTS)/,6_final.gds 6_final.v 6_final.spef rf_slice.lef rf_slice_slow.lib rf_slice_fast.lib rf_slice_typical.lib) \
	  --results $(addprefix $(RF_HANDOFF)/rf_slice,.gds .v .lef _slow.lib _fast.lib _typical.lib _slow.spef _fast.spef _typical.spef) \
	  -- mkdir -p $(RF_HANDOFF)/reports \
	  -- cp $(RF_SLICE_RESULTS)/6_final.gds $(RF_HANDOFF)/rf_slice.gds \
	  -- cp $(RF_SLICE_RESULTS)/6_final.v $(RF_HANDOFF)/rf_slice.v \
	  -- cp $(addprefix $(RF_SLICE_RESULTS)/,rf_slice.lef rf_slice_slow.lib rf_slice_fast.lib rf_slice_typical.lib) $(RF_HANDOFF)/ \
	  $(foreach corner,slow fast typical,-- cp $(RF_SLICE_RESULTS)/6_final.spef $(RF_HANDOFF)/rf_slice_$(corner).spef)

stage-handoff-shader_rf: stage-shader_rf-finish
	@$(RF_STAGE) run handoff/shader_rf --after shader_rf/finish \
	  --inputs $(addprefix $(RF_TOP_RESULTS)/,6_final.gds 6_final.v 6_final.spef) \
	  --results $(addprefix $(RF_HANDOFF)/shader_rf,.gds .v _slow.spef _fast.spef _typical.spef) \
	  -- mkdir -p $(RF_HANDOFF)/reports \
	  -- cp $(RF_TOP_RESULTS)/6_final.gds $(RF_HANDOFF)/shader_rf.gds \
	  -- cp $(RF_TOP_RESULTS)/6_final.v $(RF_HANDOFF)/shader_rf.v \
	  $(foreach corner,slow fast typical,-- cp $(RF_TOP_RESULTS)/6_final.spef $(RF_HANDOFF)/shader_rf_$(corner).spef)

# the top's bump map, which sign-off reads for the IR drop and the bump map
# check compares with the routed top
stage-handoff-bump_map: stage-shader_rf-bump_map
	@$(RF_STAGE) run handoff/bump_map --after shader_rf/bump_map \
	  --inputs signoff/shader_rf.bumps.toml \
	  --results $(RF_HANDOFF)/shader_rf.bumps.toml \
	  -- mkdir -p $(RF_HANDOFF) \
	  -- cp signoff/shader_rf.bumps.toml $(RF_HANDOFF)/shader_rf.bumps.toml

# the top's timing views at SS and FF, and its abstract for chip integration
stage-handoff-shader_rf_slow stage-handoff-shader_rf_fast: stage-handoff-rf_slice stage-handoff-shader_rf
stage-handoff-shader_rf_%:
	@$(RF_STAGE) run handoff/shader_rf_$* --after handoff/rf_slice \
	  --inputs flow/common/handoff_view.tcl constraints/shader_rf.func.sdc \
	  $(addprefix $(RF_TOP_RESULTS)/,6_final.odb 6_final.spef) \
	  --results $(RF_HANDOFF)/shader_rf_$*.lib $(if $(filter slow,$*),$(RF_HANDOFF)/shader_rf.lef) \
	  -- env RF_HANDOFF_CORNER=$* RF_HANDOFF_LIBS="$(call rf_level_libs,shader_rf,$*)" \
	  RF_HANDOFF_ODB=$(RF_TOP_RESULTS)/6_final.odb RF_HANDOFF_SPEF=$(RF_TOP_RESULTS)/6_final.spef \
	  RF_HANDOFF_MODE_SDC=constraints/shader_rf.func.sdc RF_HANDOFF_LIB=$(RF_HANDOFF)/shader_rf_$*.lib \
	  $(if $(filter slow,$*),RF_HANDOFF_LEF=$(RF_HANDOFF)/shader_rf.lef) \
	  openroad -no_splash -exit -threads $(RF_HANDOFF_THREADS) flow/common/handoff_view.tcl \
	  '>$(RF_HANDOFF)/reports/view_shader_rf_$*.log'

# constraints by mode and corner, with every port delay a number, each read
# back against the hand-off netlist and Liberty and timed with its SPEF
$(addprefix stage-handoff-sdc-,$(RF_HANDOFF_SDCS)): stage-handoff-rf_slice stage-handoff-shader_rf
stage-handoff-sdc-%: RF_SDC = $(subst ., ,$*)
stage-handoff-sdc-%: RF_SDC_NAME = $(subst .,_,$*)
stage-handoff-sdc-%:
	@$(RF_STAGE) run handoff/sdc_$(RF_SDC_NAME) --after handoff/rf_slice handoff/shader_rf \
	  --inputs flow/common/handoff_sdc.tcl flow/common/handoff_check.tcl scripts/handoff.py \
	  constraints/$(word 1,$(RF_SDC)).$(word 2,$(RF_SDC)).sdc \
	  $(addprefix $(call rf_results,$(word 1,$(RF_SDC)))/,6_final.odb 6_final.spef) \
	  --results $(RF_HANDOFF)/$(RF_SDC_NAME).sdc \
	  -- env RF_HANDOFF_LIBS="$(call rf_level_libs,$(word 1,$(RF_SDC)),$(word 3,$(RF_SDC)))" \
	  RF_HANDOFF_ODB=$(call rf_results,$(word 1,$(RF_SDC)))/6_final.odb \
	  RF_HANDOFF_SPEF=$(call rf_results,$(word 1,$(RF_SDC)))/6_final.spef \
	  RF_HANDOFF_MODE_SDC=constraints/$(word 1,$(RF_SDC)).$(word 2,$(RF_SDC)).sdc \
	  RF_HANDOFF_SDC=$(RF_HANDOFF)/$(RF_SDC_NAME).sdc \
	  openroad -no_splash -exit -threads $(RF_HANDOFF_THREADS) flow/common/handoff_sdc.tcl \
	  '>$(RF_HANDOFF)/reports/sdc_$(RF_SDC_NAME).log' \
	  -- env RF_HANDOFF_LIBS="$(call rf_level_libs,$(word 1,$(RF_SDC)),$(word 3,$(RF_SDC)))" \
	  RF_HANDOFF_NETLIST=$(RF_HANDOFF)/$(word 1,$(RF_SDC)).v RF_HANDOFF_DESIGN=$(word 1,$(RF_SDC)) \
	  RF_HANDOFF_SPEF=$(RF_HANDOFF)/$(word 1,$(RF_SDC))_$(word 3,$(RF_SDC)).spef \
	  RF_HANDOFF_SDC=$(RF_HANDOFF)/$(RF_SDC_NAME).sdc \
	  RF_HANDOFF_GROUPS="$(RF_GROUPS_$(word 1,$(RF_SDC)))" RF_HANDOFF_PINS="$(RF_PINS_$(word 1,$(RF_SDC)))" \
	  $(RF_STA) -no_splash -exit flow/common/handoff_check.tcl '>$(RF_HANDOFF)/reports/timing_$(RF_SDC_NAME).rpt' \
	  -- $(RF_PYTHON) scripts/handoff.py sdc $(RF_HANDOFF)/reports/sdc_$(RF_SDC_NAME).log \
	  $(RF_HANDOFF)/reports/timing_$(RF_SDC_NAME).rpt '>$(RF_HANDOFF)/reports/sdc_$(RF_SDC_NAME).txt'

# reports
stage-handoff-vt_mix: stage-cells stage-rf_slice-finish stage-shader_rf-finish
	@$(RF_STAGE) run handoff/vt_mix --check \
	  --inputs scripts/vt_mix.py scripts/approved_cells.py $(RF_CELLS)/removed.txt \
	  $(RF_SLICE_RESULTS)/6_final.odb $(RF_TOP_RESULTS)/6_final.odb \
	  -- $(RF_PYTHON) scripts/vt_mix.py --cells $(RF_CELLS)/removed.txt $(RF_SLICE_RESULTS)/6_final.odb \
	  '>$(RF_HANDOFF)/reports/vt_mix_rf_slice.txt' \
	  -- $(RF_PYTHON) scripts/vt_mix.py --cells $(RF_CELLS)/removed.txt $(RF_TOP_RESULTS)/6_final.odb \
	  '>$(RF_HANDOFF)/reports/vt_mix_shader_rf.txt'

stage-handoff-flat_timing: stage-cells stage-rf_slice-finish stage-shader_rf-finish
	@$(RF_STAGE) run handoff/flat_timing --check \
	  --inputs scripts/flat_timing.py scripts/flat_timing.tcl constraints/shader_rf.func.sdc $(RF_CELLS)/removed.txt \
	  $(addprefix $(RF_SLICE_RESULTS)/,6_final.v 6_final.spef) $(addprefix $(RF_TOP_RESULTS)/,6_final.v 6_final.spef) \
	  -- $(RF_PYTHON) scripts/flat_timing.py --out $(RF_HANDOFF)/reports/flat_timing \
	  '>$(RF_HANDOFF)/reports/flat_timing.txt'

stage-handoff-power: stage-cells stage-rf_slice-finish stage-shader_rf-finish
	@$(RF_STAGE) run handoff/power --check \
	  --inputs scripts/idle_power.py rtl tb tests design.json $(RF_CELLS)/removed.txt \
	  $(addprefix $(RF_SLICE_RESULTS)/,6_final.v 6_final.spef) $(addprefix $(RF_TOP_RESULTS)/,6_final.v 6_final.spef) \
	  -- $(RF_PYTHON) scripts/idle_power.py --out $(RF_HANDOFF)/reports/power '>$(RF_HANDOFF)/reports/power.txt'

# IR drop, DRC and LVS come from the sign-off stages on the same GDS
stage-handoff-ir: stage-rf_slice-signoff stage-shader_rf-signoff
	@$(RF_STAGE) run handoff/ir --check --after rf_slice/signoff shader_rf/signoff \
	  --inputs scripts/handoff.py $(RF_BUILD)/signoff/rf_slice/report.json $(RF_BUILD)/signoff/shader_rf/report.json \
	  -- $(RF_PYTHON) scripts/handoff.py ir $(RF_BUILD)/signoff/rf_slice $(RF_BUILD)/signoff/shader_rf \
	  '>$(RF_HANDOFF)/reports/ir.txt'

stage-handoff-decks: stage-rf_slice-signoff stage-shader_rf-signoff
	@$(RF_STAGE) run handoff/decks --check --after rf_slice/signoff shader_rf/signoff \
	  --inputs scripts/handoff.py $(RF_BUILD)/signoff/rf_slice/report.json $(RF_BUILD)/signoff/shader_rf/report.json \
	  -- $(RF_PYTHON) scripts/handoff.py decks $(RF_BUILD)/signoff/rf_slice $(RF_BUILD)/signoff/shader_rf \
	  '>$(RF_HANDOFF)/reports/drc_lvs.txt'

# scan chains for test integration, traced and flushed through both levels
stage-handoff-scan_chains: stage-handoff-rf_slice stage-handoff-shader_rf stage-handoff-sdc-shader_rf.func.slow
	@$(RF_STAGE) run handoff/scan_chains --check --after handoff/rf_slice handoff/shader_rf handoff/sdc_shader_rf_func_slow \
	  --inputs scripts/scan_flush.py scripts/handoff.py flow/common/handoff_scan.tcl rtl/macros \
	  -- $(RF_PYTHON) scripts/scan_flush.py --top shader_rf --work $(RF_HANDOFF)/reports/scan_flush \
	  $(RF_HANDOFF)/shader_rf.v $(RF_HANDOFF)/rf_slice.v '>$(RF_HANDOFF)/reports/scan_flush.txt' \
	  -- env RF_HANDOFF_LIBS="$(call rf_std_libs,slow) $(RF_MACRO_LIBS)/fakeregfile_128x64.lib $(RF_MACRO_LIBS)/fakeram_256x128.lib" \
	  RF_HANDOFF_NETLISTS="$(RF_HANDOFF)/rf_slice.v $(RF_HANDOFF)/shader_rf.v" RF_HANDOFF_SDC=$(RF_HANDOFF)/shader_rf_func_slow.sdc \
	  RF_HANDOFF_FLUSH=$(RF_HANDOFF)/reports/scan_flush.txt \
	  $(RF_STA) -no_splash -exit flow/common/handoff_scan.tcl '>$(RF_HANDOFF)/reports/scan_clocks.log' \
	  -- $(RF_PYTHON) scripts/handoff.py scan $(RF_HANDOFF)/reports/scan_flush.txt $(RF_HANDOFF)/reports/scan_clocks.log \
	  '>$(RF_HANDOFF)/reports/scan_chains.txt'

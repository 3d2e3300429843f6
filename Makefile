include flow/common/orfs.mk
-include murphi/model.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
LEVELS = rf_slice shader_rf

.PHONY: ci bench mutants coverage campaign place place-rf_slice place-shader_rf early check-floorplan signoff signoff-checks handoff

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

place-rf_slice: cell-list
	$(RF_SLICE_ORFS) place

place-shader_rf: cell-list
	$(RF_TOP_ORFS) place

# constraints and taps before routing
early:
	$(SIGNOFF) run signoff/rf_slice.toml --early $(RF_SLICE_RESULTS)/3_place.odb --out build/signoff/rf_slice.early -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/shader_rf.toml --early $(RF_TOP_RESULTS)/1_2_yosys.v --out build/signoff/shader_rf.early -j $(SIGNOFF_JOBS)

check-floorplan:
	$(RF_PYTHON) scripts/check_floorplan.py

# whole sign-off from a clean checkout
# Each level is built in a make of its own, so that the top finds the
# slice's views that the first one wrote.
signoff:
	$(MAKE) views-rf_slice
	$(MAKE) final-shader_rf
	$(MAKE) signoff-checks

# The sign-off command and the project's own checks all run, and the target
# fails at the end if any of them failed.
signoff-checks: SHELL := /bin/bash
signoff-checks:
	status=0; \
	$(SIGNOFF) run signoff/rf_slice.toml --out build/signoff/rf_slice -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/shader_rf.toml --out build/signoff/shader_rf -j $(SIGNOFF_JOBS) || status=1; \
	$(RF_PYTHON) scripts/vt_mix.py --cells $(RF_CELLS)/removed.txt $(RF_SLICE_RESULTS)/6_final.odb || status=1; \
	$(RF_PYTHON) scripts/vt_mix.py --cells $(RF_CELLS)/removed.txt $(RF_TOP_RESULTS)/6_final.odb || status=1; \
	$(RF_PYTHON) scripts/check_floorplan.py || status=1; \
	$(RF_PYTHON) scripts/check_top_floorplan.py $(RF_TOP_RESULTS)/6_final.odb || status=1; \
	$(RF_PYTHON) flow/scripts/top_bump_map.py $(RF_TOP_RESULTS)/6_final.odb --out build/shader_rf/bump_map.toml || status=1; \
	diff <(sed 1d signoff/shader_rf.bumps.toml) <(sed 1d build/shader_rf/bump_map.toml) || status=1; \
	$(RF_PYTHON) scripts/scan_flush.py --top rf_slice $(RF_SLICE_RESULTS)/6_final.v || status=1; \
	$(RF_PYTHON) scripts/scan_flush.py --top shader_rf $(RF_TOP_RESULTS)/6_final.v $(RF_SLICE_RESULTS)/6_final.v || status=1; \
	$(RF_PYTHON) scripts/reset_check.py || status=1; \
	$(RF_PYTHON) scripts/flat_timing.py || status=1; \
	$(RF_PYTHON) scripts/idle_power.py || status=1; \
	exit $$status

# hand-off views of both levels
RF_HANDOFF = build/handoff
handoff:
	mkdir -p $(RF_HANDOFF)
	cp $(RF_SLICE_RESULTS)/6_final.gds $(RF_HANDOFF)/rf_slice.gds
	cp $(RF_SLICE_RESULTS)/rf_slice.lef $(RF_SLICE_RESULTS)/rf_slice_slow.lib $(RF_SLICE_RESULTS)/rf_slice_fast.lib $(RF_SLICE_RESULTS)/rf_slice_typical.lib $(RF_HANDOFF)/
	cp $(RF_SLICE_RESULTS)/6_final.v $(RF_HANDOFF)/rf_slice.v
	cp $(RF_SLICE_RESULTS)/6_final.spef $(RF_HANDOFF)/rf_slice.spef
	cp constraints/rf_slice.func.sdc constraints/rf_slice.shift.sdc $(RF_HANDOFF)/
	cp $(RF_TOP_RESULTS)/6_final.gds $(RF_HANDOFF)/shader_rf.gds
	cp $(RF_TOP_RESULTS)/6_final.v $(RF_HANDOFF)/shader_rf.v
	cp $(RF_TOP_RESULTS)/6_final.spef $(RF_HANDOFF)/shader_rf.spef
	cp constraints/shader_rf.func.sdc constraints/shader_rf.shift.sdc $(RF_HANDOFF)/

include flow/common/orfs.mk
-include murphi/model.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
LEVELS = rf_slice shader_rf

.PHONY: ci bench mutants place place-rf_slice place-shader_rf early check-floorplan

# continuous integration
ci: bench mutants place-rf_slice synth-shader_rf early check-floorplan

# function at both levels
bench:
	$(SIGNOFF) run signoff/shader_rf.toml --only lock,design,bench --out build/signoff/shader_rf.bench -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/rf_slice.toml --only lock,design,bench --out build/signoff/rf_slice.bench -j $(SIGNOFF_JOBS)

mutants:
	$(SIGNOFF) run signoff/shader_rf.toml --only mutants --out build/signoff/shader_rf.mutants -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/rf_slice.toml --only mutants --out build/signoff/rf_slice.mutants -j $(SIGNOFF_JOBS)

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

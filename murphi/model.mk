MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD := build/murphi
MURPHI_MODELS := checkpoint_protocol slice_pipeline

MURPHI_SOURCES := $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.c)
MURPHI_VERIFIERS := $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.verifier)
MURPHI_LOGS := $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.log)

.PHONY: model
model: $(MURPHI_LOGS)

$(MURPHI_SOURCES): $(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	mkdir -p $(MURPHI_BUILD)
	rumur --threads 4 --pack-state off --output $@ $<

$(MURPHI_VERIFIERS): $(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a model that runs past five minutes fails, as does any error it reports
$(MURPHI_LOGS): $(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%.verifier
	timeout 300 $< > $@.run 2>&1 || { grep -A2 'error trace for' $@.run; tail -n 5 $@.run; exit 1; }
	mv $@.run $@
	sed -n '/^Status:/,$$p' $@

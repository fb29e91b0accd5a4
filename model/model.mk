# ============================================================================
# model.mk  Murphi models of the gather protocol
# ============================================================================

MODEL_ROOT    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_SOURCE  := $(MODEL_ROOT)/murphi
MODEL_BUILD   ?= $(MODEL_ROOT)/../build/model
MODEL_NAMES   := gather_messages gather_pipeline

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16 -pthread
MODEL_THREADS ?= 8
MODEL_SECONDS ?= 300

.PHONY: model model-rumur $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

# Tool
model-rumur:
	@command -v $(RUMUR) >/dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v $(RUMUR) >/dev/null

# Verifiers
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-rumur
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

# Runs, each failing on an error, a missing summary or the time limit
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%.bin
	bash -o pipefail -c "timeout $(MODEL_SECONDS) $< 2>&1 | grep -v '^	 ' | tee $(MODEL_BUILD)/$*.log"
	grep -q 'No error found' $(MODEL_BUILD)/$*.log

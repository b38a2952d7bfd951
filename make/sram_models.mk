# SRAM models against the kit's

SRAM_MODELS_DIR ?= build/sram_models
SRAM_MODELS_KIT ?= $(SRAM_REF)/verilog
SRAM_MODELS_CYCLES ?= 20000
SRAM_MODELS_SEED ?= 1
SRAM_MODELS_TIMEOUT ?= 600
SRAM_MODELS_MUTATIONS ?= mask hold

# Tools; tools/tools.mk names the simulator (SRAM_MODELS_SIM_EXE)
PYTHON ?= python3
SRAM_MODELS_RUN = $(PYTHON) tests/sram_models/run_sram_models.py --kit $(SRAM_MODELS_KIT) --models tb/macros \
    --macros $(SRAM_MASTERS) --simulator "$(SRAM_MODELS_SIM_EXE)" --cycles $(SRAM_MODELS_CYCLES) \
    --seed $(SRAM_MODELS_SEED) --timeout $(SRAM_MODELS_TIMEOUT)

.PHONY: sram-models sram-models-fail

# Compare each model with the kit's at every edge over random operations
sram-models:
	$(SRAM_MODELS_RUN) --work $(SRAM_MODELS_DIR)/compare

# Show that the comparison fails on copies of the models with one behaviour changed
sram-models-fail:
	$(SRAM_MODELS_RUN) --work $(SRAM_MODELS_DIR)/changed $(SRAM_MODELS_MUTATIONS:%=--mutate %)

# Lockstep of the current RTL with release 1.1

# Release 1.1's RTL, exactly as released ("Fold release 1.1 into the sources"); the low-power RTL must match it
# at every output in every cycle
LOCKSTEP_REFERENCE := 04ee071feed10616f72bb065391f5f67911c045b

LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_PERIOD_NS ?= 8.316
LOCKSTEP_TIMEOUT ?= 900

# Tools; tools/tools.mk names the simulator's commands (LOCKSTEP_SIM_EXE, or LOCKSTEP_BUILD_EXE and LOCKSTEP_RUN_EXE)
PYTHON ?= python3
LOCKSTEP_RUNS = $(PYTHON) tests/lockstep/run_lockstep.py --models $(CHECKS_KIT_MODELS) --define FUNCTIONAL \
    --plusarg +period_ns=$(LOCKSTEP_PERIOD_NS) --simulator "$(LOCKSTEP_SIM_EXE)" --build "$(LOCKSTEP_BUILD_EXE)" \
    --run "$(LOCKSTEP_RUN_EXE)" --timeout $(LOCKSTEP_TIMEOUT)

.PHONY: lockstep

# Run every bench run on both copies side by side, and fail on any output that differs
lockstep: checks-force
	@rm -rf $(LOCKSTEP_DIR)/sources
	$(PYTHON) tests/lockstep/build_sources.py --reference $(LOCKSTEP_REFERENCE) --out $(LOCKSTEP_DIR)/sources
	$(LOCKSTEP_RUNS) --sources $(LOCKSTEP_DIR)/sources/design.f --work $(LOCKSTEP_DIR)/runs


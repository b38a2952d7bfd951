# Lockstep of the current RTL with release 1.1

# Release 1.1's RTL, exactly as released ("Fold release 1.1 into the sources"); the low-power RTL must match it
# at every output in every cycle
LOCKSTEP_REFERENCE := 04ee071feed10616f72bb065391f5f67911c045b

LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_PERIOD_NS ?= 8.316
LOCKSTEP_TIMEOUT ?= 900
LOCKSTEP_FAIL_OUTPUTS ?= trg_valid ro_data[17] trg_busy

# Tools; tools/tools.mk names the simulator's commands (LOCKSTEP_SIM_EXE, or LOCKSTEP_BUILD_EXE and LOCKSTEP_RUN_EXE)
PYTHON ?= python3
LOCKSTEP_RUNS = $(PYTHON) tests/lockstep/run_lockstep.py --models $(CHECKS_KIT_MODELS) --define FUNCTIONAL \
    --plusarg +period_ns=$(LOCKSTEP_PERIOD_NS) --simulator "$(LOCKSTEP_SIM_EXE)" --build "$(LOCKSTEP_BUILD_EXE)" \
    --run "$(LOCKSTEP_RUN_EXE)" --timeout $(LOCKSTEP_TIMEOUT)

.PHONY: lockstep lockstep-fail

# Run every bench run on both copies side by side, and fail on any output that differs
lockstep: checks-force
	@rm -rf $(LOCKSTEP_DIR)/sources
	$(PYTHON) tests/lockstep/build_sources.py --reference $(LOCKSTEP_REFERENCE) --out $(LOCKSTEP_DIR)/sources
	$(LOCKSTEP_RUNS) --sources $(LOCKSTEP_DIR)/sources/design.f --work $(LOCKSTEP_DIR)/runs

# Show that the check fails on copies of the RTL with one output delayed by a cycle, and names that output
# trg_busy is among them because every bench run passes with it delayed.
lockstep-fail: checks-force
	@set -f; for output in $(LOCKSTEP_FAIL_OUTPUTS); do \
	    folder=$(LOCKSTEP_DIR)/fail_$$(echo "$$output" | tr -c 'a-z0-9_\n' '_'); \
	    echo "lockstep-fail: $$output delayed, in $$folder"; \
	    rm -rf $$folder/rtl $$folder/sources; \
	    $(PYTHON) tests/lockstep/delay_output.py --output "$$output" --out $$folder/rtl || exit 1; \
	    $(PYTHON) tests/lockstep/build_sources.py --reference $(LOCKSTEP_REFERENCE) --current $$folder/rtl \
	        --out $$folder/sources || exit 1; \
	    $(LOCKSTEP_RUNS) --sources $$folder/sources/design.f --work $$folder/runs --expect-mismatch "$$output" || exit 1; \
	done

# Lockstep of the current RTL with release 2.0

# Release 2.0's RTL, exactly as released (commit 798c367); the memory test's RTL must match it at every output but
# ring_dout, whose image now starts with the test's status, in every cycle of each run up to its first test start.
# One exception: release 2.0 lets a partner frame whose event has ended act on a later event, so the pairing run
# compares only up to its last two cases, which show that fault. The bench raises ended_event_cases at their start.
LOCKSTEP_REFERENCE := 798c36732ae162e2101e1a3cd342872be0bdcd55
LOCKSTEP_EXCLUDE := ring_dout

# Core-side pending copy of test_run, below the top; its first rise closes the window, and none compares to the end
LOCKSTEP_START ?= u_config_ring.test_run

# Bench flag whose first rise also closes the window, whichever comes first; none leaves only LOCKSTEP_START
LOCKSTEP_BENCH_START ?= trigger_summary_tb.ended_event_cases

LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_PERIOD_NS ?= 8.316
LOCKSTEP_TIMEOUT ?= 900
LOCKSTEP_FAIL_OUTPUTS ?= trg_valid ro_data[17] trg_busy ptx_valid

# Datapath reset of the top, which the late-release copy holds a cycle longer after a core reset
LOCKSTEP_DATAPATH_RESET ?= datapath_rst_n
LOCKSTEP_CORE_RESET ?= core_rst_n
LOCKSTEP_RESET_KEEP ?=

# Kit cell models and the project's SRAM models, which take the fault runs' plusargs
LOCKSTEP_MODELS ?= $(filter-out %_bm_bist.v,$(CHECKS_KIT_MODELS)) $(SRAM_MASTERS:%=tb/macros/%.v)

# Tools; tools/tools.mk names the simulator's commands (LOCKSTEP_SIM_EXE, or LOCKSTEP_BUILD_EXE and LOCKSTEP_RUN_EXE)
PYTHON ?= python3
LOCKSTEP_SOURCES = $(PYTHON) tests/lockstep/build_sources.py --reference $(LOCKSTEP_REFERENCE) \
    $(addprefix --exclude ,$(LOCKSTEP_EXCLUDE))
LOCKSTEP_RUNS = $(PYTHON) tests/lockstep/run_lockstep.py --models $(LOCKSTEP_MODELS) --define FUNCTIONAL \
    --plusarg +period_ns=$(LOCKSTEP_PERIOD_NS) --simulator "$(LOCKSTEP_SIM_EXE)" --build "$(LOCKSTEP_BUILD_EXE)" \
    --run "$(LOCKSTEP_RUN_EXE)" --timeout $(LOCKSTEP_TIMEOUT)
LOCKSTEP_DELAYED_START = $(if $(filter none,$(LOCKSTEP_START)),none,u_undelayed.$(LOCKSTEP_START))

.PHONY: lockstep lockstep-fail

# Run every bench run on both copies side by side, and fail on any compared output that differs in the window
lockstep: checks-force
	@rm -rf $(LOCKSTEP_DIR)/sources
	$(LOCKSTEP_SOURCES) --start $(LOCKSTEP_START) --start $(LOCKSTEP_BENCH_START) --out $(LOCKSTEP_DIR)/sources
	$(LOCKSTEP_RUNS) --sources $(LOCKSTEP_DIR)/sources/design.f --work $(LOCKSTEP_DIR)/runs

# Show that the check fails on copies of the RTL with one output delayed by a cycle, and names that output
# trg_busy is among them because the bench passes with it delayed in every run but the memory test's, and ptx_valid
# because the partner sender now leaves reset with the held datapath.
# The last copy releases the datapath a cycle late after each core reset, which only a window that stays open past
# the resets can see.
lockstep-fail: checks-force
	@mkdir -p $(LOCKSTEP_DIR); set -f; pids=""; for output in $(LOCKSTEP_FAIL_OUTPUTS); do \
	    folder=$(LOCKSTEP_DIR)/fail_$$(echo "$$output" | tr -c 'a-z0-9_\n' '_'); \
	    echo "lockstep-fail: $$output delayed, in $$folder, log in $$folder.log"; \
	    rm -rf $$folder/rtl $$folder/sources; \
	    ( $(PYTHON) tests/lockstep/delay_output.py --output "$$output" --out $$folder/rtl && \
	      $(LOCKSTEP_SOURCES) --start $(LOCKSTEP_DELAYED_START) --start $(LOCKSTEP_BENCH_START) --current $$folder/rtl \
	          --out $$folder/sources && \
	      $(LOCKSTEP_RUNS) --sources $$folder/sources/design.f --work $$folder/runs --expect-mismatch "$$output" \
	    ) > $$folder.log 2>&1 & pids="$$pids $$!"; \
	done; \
	folder=$(LOCKSTEP_DIR)/fail_late_release; \
	echo "lockstep-fail: datapath released a cycle late after each core reset, in $$folder, log in $$folder.log"; \
	rm -rf $$folder/rtl $$folder/sources; \
	( $(PYTHON) tests/lockstep/late_release.py --net $(LOCKSTEP_DATAPATH_RESET) --core-reset $(LOCKSTEP_CORE_RESET) \
	      $(addprefix --keep ,$(LOCKSTEP_RESET_KEEP)) --out $$folder/rtl && \
	  $(LOCKSTEP_SOURCES) --start $(LOCKSTEP_START) --start $(LOCKSTEP_BENCH_START) --current $$folder/rtl \
	      --out $$folder/sources && \
	  $(LOCKSTEP_RUNS) --sources $$folder/sources/design.f --work $$folder/runs --expect-mismatch any \
	) > $$folder.log 2>&1 & pids="$$pids $$!"; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for output in $(LOCKSTEP_FAIL_OUTPUTS) late_release; do \
	    log=$(LOCKSTEP_DIR)/fail_$$(echo "$$output" | tr -c 'a-z0-9_\n' '_').log; \
	    grep -E "^lockstep" $$log | tail -n 14; \
	done; \
	if [ $$status -ne 0 ]; then echo "lockstep-fail: FAIL, a broken copy was not caught or could not run"; exit 1; fi; \
	echo "lockstep-fail: PASS, every broken copy caught"

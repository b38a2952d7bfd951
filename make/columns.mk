# Bench at the other engine width

# The release runs at 16 columns, so the 24-column logic (the gearbox's carry of the previous word) is switched
# off in every other run. This check runs the locked bench on a copy of the RTL at 24 columns.
COLUMNS_OTHER ?= 24
COLUMNS_DIR ?= build/columns
COLUMNS_LISTED ?= tests/columns/listed_misses.txt
COLUMNS_JOBS ?= 3
COLUMNS_PERIOD_NS ?= 8.316
COLUMNS_TIMEOUT ?= 600
COLUMNS_MODELS ?= $(filter-out %_bm_bist.v,$(CHECKS_KIT_MODELS)) $(SRAM_MASTERS:%=tb/macros/%.v)

# Tools; tools/tools.mk names the simulator (SIM_EXE)
COLUMNS_RUNS = $(PYTHON) tests/columns/run_columns.py --columns $(COLUMNS_OTHER) --models $(COLUMNS_MODELS) \
    --define FUNCTIONAL --plusarg +period_ns=$(COLUMNS_PERIOD_NS) --simulator "$(SIM_EXE)" --jobs $(COLUMNS_JOBS) \
    --timeout $(COLUMNS_TIMEOUT)

.PHONY: check-columns check-columns-fail

# Pass when every run passes, or fails on listed misses alone, and every listed miss is seen
check-columns: checks-force
	$(COLUMNS_RUNS) --listed $(COLUMNS_LISTED) --work $(COLUMNS_DIR)/current

# Show that the check fails on a lost reset of the previous word, with no listed miss, and with a listed miss
# that no run shows
check-columns-fail: checks-force
	@mkdir -p $(COLUMNS_DIR)
	@printf '%s\n' "" > $(COLUMNS_DIR)/no_listed_misses.txt
	@{ cat $(COLUMNS_LISTED); printf '%s\t%s\n' "latency 22 cycles on the own_last path, above its 20" "not seen"; } \
	    > $(COLUMNS_DIR)/unseen_listed_miss.txt
	@pids=""; \
	$(COLUMNS_RUNS) --listed $(COLUMNS_LISTED) --work $(COLUMNS_DIR)/fail_lost_reset --expect-fail \
	    --replace patch_engine.sv 197 'if (!rst_n) begin' 'if (!(!rst_n)) begin' \
	    > $(COLUMNS_DIR)/fail_lost_reset.log 2>&1 & pids="$$pids $$!"; \
	$(COLUMNS_RUNS) --listed $(COLUMNS_DIR)/no_listed_misses.txt --work $(COLUMNS_DIR)/fail_no_listed --expect-fail \
	    > $(COLUMNS_DIR)/fail_no_listed.log 2>&1 & pids="$$pids $$!"; \
	$(COLUMNS_RUNS) --listed $(COLUMNS_DIR)/unseen_listed_miss.txt --work $(COLUMNS_DIR)/fail_unseen --expect-fail \
	    > $(COLUMNS_DIR)/fail_unseen.log 2>&1 & pids="$$pids $$!"; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for name in lost_reset no_listed unseen; do \
	    echo "check-columns-fail: $$name, log in $(COLUMNS_DIR)/fail_$$name.log"; \
	    grep -E "^columns-fail: ([0-9]+ passed|listed miss|[0-9]+ listed misses not seen|.*changed to|PASS|FAIL)" $(COLUMNS_DIR)/fail_$$name.log | sed 's/^/  /'; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-columns-fail: FAIL, a bad input was not caught or could not run"; exit 1; fi; \
	echo "check-columns-fail: PASS, every bad input caught"

# Tools for a metal-only change on the final database

ECO_TOOLS_DIR ?= build/eco
ECO_TOOLS_THREADS ?= 4

# Final database, and the registers or points (x,y in um) whose nearest free spares are reported
SPARE_SEARCH_DB ?= $(FLOW_DIR)/final.odb
SPARE_SEARCH_AT ?= u_readout_sequencer.skid_data[20] u_config_ring.cfg_pending[1] 1500,900

.PHONY: spare-search spare-search-fail

# Run layout script $(2) on the final database, keeping its log, and pass only on its line "$(3): PASS"
define spare_script
	@test -n "$(PNR)" || { echo "$(1): tools/tools.mk names no place-and-route command (PNR_EXE)"; exit 1; }
	@test -f $(SPARE_SEARCH_DB) || { echo "$(1): FAIL, missing $(SPARE_SEARCH_DB)"; exit 1; }
	@mkdir -p $(ECO_TOOLS_DIR)
	@SPARE_SEARCH_DB=$(SPARE_SEARCH_DB) SPARE_SEARCH_AT="$(SPARE_SEARCH_AT)" SPARE_SEARCH_REPORT=$(ECO_TOOLS_DIR)/spare_search.rpt \
	    NUM_CORES=$(ECO_TOOLS_THREADS) $(PNR) -exit flow/$(2).tcl > $(ECO_TOOLS_DIR)/$(2).log 2>&1; status=$$?; \
	    grep -E "^($(3): |  ok |  FAIL |[0-9]+ passed)" $(ECO_TOOLS_DIR)/$(2).log; \
	    test $$status -eq 0 && grep -q "^$(3): PASS" $(ECO_TOOLS_DIR)/$(2).log \
	    || { echo "$(1): FAIL, exit $$status, log in $(ECO_TOOLS_DIR)/$(2).log"; tail -n 5 $(ECO_TOOLS_DIR)/$(2).log; exit 1; }
endef

# Nearest free spare group of each kind for each register or point
spare-search: checks-force
	$(call spare_script,spare-search,spare_report,spare_search)

# Show that the search passes over used spares and spares behind logic, and follows buffered tie nets
spare-search-fail: checks-force
	$(call spare_script,spare-search-fail,spare_search_bad_inputs,spare_search_bad_inputs)

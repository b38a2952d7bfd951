# Tools for a metal-only change on the final database

ECO_TOOLS_DIR ?= $(LEVEL_BUILD)/eco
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

# Changed DEF to refill, and the filled GDS of the layout it started from
REFILL_DEF ?= $(FLOW_DIR)/$(DESIGN).final.def
REFILL_BASE_GDS ?= $(FLOW_DIR)/$(DESIGN).final.gds
REFILL_GDS ?= $(ECO_TOOLS_DIR)/$(DESIGN).refilled.gds
REFILL_MARGIN ?= 5.0
REFILL_COMMAND = $(PYTHON) flow/eco_gds.py --top $(DESIGN) --lyt $(PLATFORM_DIR)/sg13g2.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
    $(foreach gds,$(GDS_CELLS),--gds $(gds)) --threads $(ECO_TOOLS_THREADS)

.PHONY: refill refill-fail

# Merge the changed DEF, carry the base GDS's fill over and refill metal within the margin of changed wires
refill: checks-force
	@mkdir -p $(ECO_TOOLS_DIR)
	@echo "refill: $(REFILL_DEF) on the fill of $(REFILL_BASE_GDS), log in $(ECO_TOOLS_DIR)/refill.log"
	@/usr/bin/time -f "refill: %e s, %M kB" -o $(ECO_TOOLS_DIR)/refill.time $(REFILL_COMMAND) --margin $(REFILL_MARGIN) \
	    --def $(REFILL_DEF) --base-gds $(REFILL_BASE_GDS) --out $(REFILL_GDS) --report $(ECO_TOOLS_DIR)/refill.rpt \
	    > $(ECO_TOOLS_DIR)/refill.log 2>&1 || { tail -n 30 $(ECO_TOOLS_DIR)/refill.log; exit 1; }
	@cat $(ECO_TOOLS_DIR)/refill.time $(ECO_TOOLS_DIR)/refill.rpt

# Show that the refill stops on moved cells and an unreadable base, keeps an unchanged layout's fill, and refills
# only around an added wire
refill-fail: checks-force
	$(PYTHON) flow/eco_gds_bad_inputs.py --command "$(REFILL_COMMAND)" --margin $(REFILL_MARGIN) \
	    --def $(FLOW_DIR)/$(DESIGN).final.def --base-gds $(FLOW_DIR)/$(DESIGN).final.gds --work $(ECO_TOOLS_DIR)/refill_bad_inputs

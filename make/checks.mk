# Design checks outside sign-off

# Inputs: the final layout of the flow
FLOW_DIR ?= build/flow
CHECKS_DIR ?= $(LEVEL_BUILD)/checks
CHECKS_DEF ?= $(FLOW_DIR)/route.def
CHECKS_GDS ?= $(FLOW_DIR)/trigger_summary.final.gds
CHECKS_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
CHECKS_NETLIST ?= $(CHECKS_DIR)/final.v
CHECKS_SPEF ?= $(FLOW_DIR)/final_slow.spef
CHECKS_SYNTH_NETLIST ?= build/synth/trigger_summary.v
CHECKS_SDC ?= constraints/func.sdc
CHECKS_SETTINGS ?= $(FLOW_SETTINGS)
CHECKS_RTL ?= $(sort $(wildcard rtl/*.sv))
CHECKS_THREADS ?= 4
PATHS_SPEF_DIR ?= build/signoff/$(LEVEL)/parasitics
CHECKS_TIMEOUT ?= 900

# Tools; tools/tools.mk names the simulator for RTL (SIM_EXE) and netlists (SIM_NETLIST_EXE)
PYTHON ?= python3
OPENROAD ?= openroad
LAYOUT_PYTHON ?= $(PYTHON_EXE)

# Kit views
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_CELL_LIB := $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHECKS_CELL_LEF := $(CHECKS_PLATFORM)/lef/sg13g2_stdcell.lef
CHECKS_LAYER_MAP := $(CHECKS_PLATFORM)/sg13g2.map
CHECKS_KIT_MODELS := \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: checks check-netlist check-scan check-xprop check-xprop-netlist check-density check-decap check-spares check-clocks \
    check-equivalence checks-fail checks-force

checks: check-scan check-xprop check-density check-fill-rules check-decap check-spares check-clocks check-equivalence check-taps

# Write the final netlist from the final DEF
# The DEF is not a prerequisite, so that a check never starts a flow stage; the netlist is renewed when it is older.
check-netlist: checks-force
	@mkdir -p $(dir $(CHECKS_NETLIST))
	@test -f $(CHECKS_DEF) || { echo "check-netlist: FAIL, missing $(CHECKS_DEF)"; exit 1; }
	@if [ ! -f $(CHECKS_NETLIST) ] || [ $(CHECKS_DEF) -nt $(CHECKS_NETLIST) ] || [ scripts/write_netlist.tcl -nt $(CHECKS_NETLIST) ]; then \
	    echo "check-netlist: writing $(CHECKS_NETLIST) from $(CHECKS_DEF)"; \
	    NETLIST_DEF=$(CHECKS_DEF) NETLIST_VERILOG=$(CHECKS_NETLIST) $(OPENROAD) -no_init -exit scripts/write_netlist.tcl \
	        > $(CHECKS_NETLIST).log 2>&1 || { tail -n 20 $(CHECKS_NETLIST).log; rm -f $(CHECKS_NETLIST); exit 1; }; \
	    grep "^netlist:" $(CHECKS_NETLIST).log; \
	fi

# Scan shift through every chain of the final netlist
check-scan: check-netlist
	$(PYTHON) scripts/scan_shift.py --def $(CHECKS_DEF) --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS) \
	    --liberty $(CHECKS_CELL_LIB) --lef $(CHECKS_CELL_LEF) --bench tests/scan_shift/scan_shift_tb.sv \
	    --simulator "$(SIM_NETLIST_EXE)" --work $(CHECKS_DIR)/scan_shift --timeout $(CHECKS_TIMEOUT)

# No unknown control output after reset, on the RTL
check-xprop: checks-force
	@mkdir -p $(CHECKS_DIR)/xprop
	@{ echo "+define+FUNCTIONAL"; for file in $(CHECKS_KIT_MODELS) $(CHECKS_RTL) tests/xprop/xprop_tb.sv; do \
	    echo "$$(realpath -m $$file)"; done; } > $(CHECKS_DIR)/xprop/rtl.f
	$(PYTHON) scripts/run_bench.py --simulator "$(SIM_EXE)" --files $(CHECKS_DIR)/xprop/rtl.f --top xprop_tb \
	    --log $(CHECKS_DIR)/xprop/rtl.log --timeout $(CHECKS_TIMEOUT)

# The same on the synthesized netlist
check-xprop-netlist: checks-force
	@mkdir -p $(CHECKS_DIR)/xprop
	@{ echo "+define+FUNCTIONAL"; for file in $(CHECKS_KIT_MODELS) $(CHECKS_SYNTH_NETLIST) tests/xprop/xprop_tb.sv; do \
	    echo "$$(realpath -m $$file)"; done; } > $(CHECKS_DIR)/xprop/netlist.f
	$(PYTHON) scripts/run_bench.py --simulator "$(SIM_NETLIST_EXE)" --files $(CHECKS_DIR)/xprop/netlist.f \
	    --top xprop_tb --log $(CHECKS_DIR)/xprop/netlist.log --timeout $(CHECKS_TIMEOUT)

# Density steps between neighbouring windows of the filled GDS, on a 20 um step on every level
CHECKS_DENSITY_STEP ?= 20
check-density: checks-force
	@mkdir -p $(CHECKS_DIR)/density
	$(LAYOUT_PYTHON) scripts/density_gradient.py --gds $(CHECKS_GDS) --def $(CHECKS_DEF) \
	    --layer-map $(CHECKS_LAYER_MAP) --step $(CHECKS_DENSITY_STEP) --threads $(CHECKS_THREADS) \
	    --report $(CHECKS_DIR)/density/windows.csv

# Fill width, space and TRANS rules of the kit's extra deck, which sign-off leaves out at a release of this size
# The deck runs on the fill layers, TRANS and PWell:block cut out of the GDS, which is all that those rules read,
# since the whole deck takes hours on this die.
CHECKS_EXTRA_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
.PHONY: check-fill-rules check-fill-rules-fail
check-fill-rules: checks-force
	$(LAYOUT_PYTHON) scripts/fill_rules.py --gds $(CHECKS_GDS) --top $(DESIGN) --deck $(CHECKS_EXTRA_DECK) \
	    --out $(CHECKS_DIR)/fill_rules --threads $(CHECKS_THREADS)

# Show that the fill rule check fails on planted narrow, close and corner-touching pieces on every metal
check-fill-rules-fail: checks-force
	$(LAYOUT_PYTHON) scripts/fill_rules_bad_inputs.py --deck $(CHECKS_EXTRA_DECK) --work $(CHECKS_DIR)/fill_rules_bad_inputs

# Decap share and decap in every window of rows
check-decap: checks-force
	$(PYTHON) scripts/decap_windows.py --def $(CHECKS_DEF) --settings $(CHECKS_SETTINGS)

# Spare flops and gates among the instances
check-spares: checks-force
	$(PYTHON) scripts/spare_share.py --def $(CHECKS_DEF) --settings $(CHECKS_SETTINGS)

# Utilization, clock skew and insertion delay at the slow corner
check-clocks: checks-force
	@mkdir -p $(CHECKS_DIR)/clocks
	CLOCK_DEF=$(CHECKS_DEF) CLOCK_SPEF=$(CHECKS_SPEF) CLOCK_SDC=$(CHECKS_SDC) CLOCK_REPORT=$(CHECKS_DIR)/clocks/timer.rpt \
	    $(OPENROAD) -no_init -threads $(CHECKS_THREADS) -exit scripts/clock_report.tcl \
	    > $(CHECKS_DIR)/clocks/clock_report.log 2>&1; status=$$?; \
	    grep -E "^(clock_report|  )" $(CHECKS_DIR)/clocks/clock_report.log; \
	    grep -q "^clock_report: PASS" $(CHECKS_DIR)/clocks/clock_report.log && test $$status -eq 0

# Five worst setup paths at the slow corner and hold paths at the fast one, on the sign-off's parasitics
.PHONY: worst-paths
worst-paths: checks-force
	@mkdir -p $(CHECKS_DIR)/paths
	@for run in "max slow_1p08V_125C setup" "min fast_1p32V_m40C hold"; do set -- $$run; \
	    PATHS_CHECK=$$1 PATHS_CORNER=$$2 PATHS_DEF=$(CHECKS_DEF) PATHS_SDC=$(CHECKS_SDC) PATHS_SPEF=$(PATHS_SPEF_DIR)/$$2.spef \
	        $(OPENROAD) -no_init -threads $(CHECKS_THREADS) -exit scripts/worst_paths.tcl > $(CHECKS_DIR)/paths/$$3.log 2>&1; \
	    sed -n '/^worst_paths:/,$$p' $(CHECKS_DIR)/paths/$$3.log > $(CHECKS_DIR)/paths/$$3.rpt; cat $(CHECKS_DIR)/paths/$$3.rpt; \
	    grep -q "^worst_paths: PASS" $(CHECKS_DIR)/paths/$$3.rpt || exit 1; done

# Prove the final netlist equal to the RTL
# Sign-off's comparison leaves the median unit's count registers to random cycles, so this proof must cover them.
check-equivalence: check-netlist
	@$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(CHECKS_NETLIST) EQUIVALENCE_DIR=$(CHECKS_DIR)/equivalence \
	    && echo "check-equivalence: PASS, $$(cat $(CHECKS_DIR)/equivalence/result)" \
	    || { echo "check-equivalence: FAIL, $$(cat $(CHECKS_DIR)/equivalence/result 2>/dev/null || echo no result)"; exit 1; }

# Show that each check fails on a broken input
checks-fail: checks-force
	$(LAYOUT_PYTHON) scripts/checks_bad_inputs.py --make "$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))" \
	    --def $(CHECKS_DEF) --gds $(CHECKS_GDS) --chains $(CHECKS_CHAINS) --sdc $(CHECKS_SDC) \
	    --rtl "$(CHECKS_RTL)" --netlist $(CHECKS_NETLIST) --density-step $(CHECKS_DENSITY_STEP) --work $(CHECKS_DIR)/bad_inputs

checks-force:

# Base layers of a metal-only change, and per-layer GDS checksums
BASE_LAYERS_REFERENCE ?=
BASE_LAYERS_GDS ?=
BASE_LAYERS_BAD_GDS ?= $(CHECKS_GDS)
GDS_CHECKSUMS_GDS ?= $(CHECKS_GDS)
GDS_CHECKSUMS_OUT ?= $(CHECKS_DIR)/gds_checksums.txt
GDS_CHECKSUMS_TABLE ?=
GDS_CHECKSUMS_LAYERS ?= all

.PHONY: check-base-layers check-base-layers-fail gds-checksums check-gds-checksums

# Compare every layer below Metal1 with the reference GDS
check-base-layers: checks-force
	@test -n "$(BASE_LAYERS_REFERENCE)" || { echo "check-base-layers: FAIL, set BASE_LAYERS_REFERENCE to the released GDS"; exit 1; }
	@test -n "$(BASE_LAYERS_GDS)" || { echo "check-base-layers: FAIL, set BASE_LAYERS_GDS to the GDS to check"; exit 1; }
	$(LAYOUT_PYTHON) scripts/base_layers.py $(BASE_LAYERS_REFERENCE) $(BASE_LAYERS_GDS) --threads $(CHECKS_THREADS)

# Show that both checks fail on broken copies of a GDS
check-base-layers-fail: checks-force
	$(LAYOUT_PYTHON) scripts/base_layers_bad_inputs.py --gds $(BASE_LAYERS_BAD_GDS) --work $(CHECKS_DIR)/base_layers_bad_inputs \
	    --threads $(CHECKS_THREADS)

# Write the checksum table of a GDS
gds-checksums: checks-force
	@mkdir -p $(dir $(GDS_CHECKSUMS_OUT))
	$(LAYOUT_PYTHON) scripts/gds_layers.py write $(GDS_CHECKSUMS_GDS) --out $(GDS_CHECKSUMS_OUT) --threads $(CHECKS_THREADS)

# Compare a GDS with a committed checksum table
check-gds-checksums: checks-force
	@test -n "$(GDS_CHECKSUMS_TABLE)" || { echo "check-gds-checksums: FAIL, set GDS_CHECKSUMS_TABLE to the committed table"; exit 1; }
	$(LAYOUT_PYTHON) scripts/gds_layers.py compare $(GDS_CHECKSUMS_GDS) --table $(GDS_CHECKSUMS_TABLE) \
	    --layers $(GDS_CHECKSUMS_LAYERS) --threads $(CHECKS_THREADS)

# Supply taps of a final layout against the level's abstract
TAPS_ABSTRACT ?= $(LEVEL_ABSTRACT)
TAPS_DEF ?= $(CHECKS_DEF)

.PHONY: check-taps check-taps-fail

# Compare every tap in rail, layer, place and size
# The sign-off's frozen check leaves supply pins out, so the taps of a drop-in respin are compared here.
check-taps: checks-force
	$(PYTHON) scripts/check_taps.py --def $(TAPS_DEF) --abstract $(TAPS_ABSTRACT)

# Show that the tap check fails on copies with one tap moved, on another layer, widened, removed or added
check-taps-fail: checks-force
	$(PYTHON) scripts/taps_bad_inputs.py --def $(TAPS_DEF) --abstract $(TAPS_ABSTRACT) --work $(CHECKS_DIR)/taps_bad_inputs

# Power breakdown of a sign-off run
POWER_SIGNOFF ?= build/signoff/$(LEVEL)
POWER_DIR ?= $(CHECKS_DIR)/power_breakdown
# Clock pin cost of a flop at clk's rate, from release 1.1's spare flops (run r11), which were clocked then
POWER_CLOCK_PIN_UW ?= 5.037

.PHONY: power-breakdown power-breakdown-fail

# Split the power of the sign-off run by cell kind, unit, clock and register group
power-breakdown: checks-force
	$(PYTHON) scripts/power_breakdown.py $(POWER_SIGNOFF) --out $(POWER_DIR) --clock-pin-uw $(POWER_CLOCK_PIN_UW)

# Show that the breakdown fails on broken copies of the sign-off folder
power-breakdown-fail: checks-force
	$(PYTHON) scripts/power_breakdown_bad_inputs.py --signoff $(POWER_SIGNOFF) --work $(POWER_DIR)/bad_inputs

# Setup slack into the SRAM interface registers at placement, by group
.PHONY: bank-register-slack
bank-register-slack: checks-force
	@mkdir -p $(CHECKS_DIR)/paths
	SLACK_DEF=$(FLOW_DIR)/place.def SLACK_SDC=$(CHECKS_SDC) \
	    $(OPENROAD) -no_init -threads $(CHECKS_THREADS) -exit scripts/bank_register_slack.tcl \
	    > $(CHECKS_DIR)/paths/bank_register_slack.log 2>&1; status=$$?; \
	    grep -E "^(bank_register_slack|  )" $(CHECKS_DIR)/paths/bank_register_slack.log; \
	    grep -q "^bank_register_slack: PASS" $(CHECKS_DIR)/paths/bank_register_slack.log && test $$status -eq 0

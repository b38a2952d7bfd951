# Synthesis and equivalence rules

# Tool commands
PNR_EXE ?= laypnr
# Hooks that hold the router's own commands, sourced by the flow's stages
export FLOW_HOOKS := tools/hooks
FLOW_HOOK_FILES := $(wildcard tools/hooks/*.tcl)

# Settings
ENGINE_COLUMNS ?= 16
SYNTH_THREADS ?= 4
SYNTH_GATE_BITS ?= 4:16
SYNTH_DIR ?= build/synth
EQUIVALENCE_DIR ?= build/eqcheck
EQUIVALENCE_NETLIST ?= $(SYNTH_DIR)/trigger_summary.v
EQCHECK_DIR ?= $(EQUIVALENCE_DIR)
EQCHECK_NETLIST ?= $(EQUIVALENCE_NETLIST)
EQCHECK_STAGES ?= $(SYNTH_DIR)/stages
EQCHECK_RTL ?= $(SYNTH_DIR)/rtl
EQCHECK_THREADS ?= 4

# Inputs
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SYNTH_VIEWS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
    $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/synth.sdc /opt/signoff/sdc.tcl $(SYNTH_VIEWS)
EQCHECK_INPUTS := $(RTL_FILES) $(EQCHECK_NETLIST) tools/eqcheck.sh tools/eqcheck.yaml tools/remove_port.py

.PHONY: synth eqcheck equivalence tools-force

synth: $(SYNTH_DIR)/trigger_summary.v

eqcheck: $(EQCHECK_DIR)/pass

# Tool-neutral name for the equivalence proof
equivalence: eqcheck

# Renew a stamp only when the content of its inputs or the settings change
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ renewed"; fi
endef

$(SYNTH_DIR)/inputs.sha256: tools-force
	$(call content_stamp,$(SYNTH_INPUTS),ENGINE_COLUMNS=$(ENGINE_COLUMNS) SYNTH_GATE_BITS=$(SYNTH_GATE_BITS) $(shell gatesyn --version))

$(EQCHECK_DIR)/inputs.sha256: tools-force
	$(call content_stamp,$(EQCHECK_INPUTS),ENGINE_COLUMNS=$(ENGINE_COLUMNS) $(shell eqcheck --version))

# Synthesize a copy of the RTL at the slow corner
# The copy stays beside the netlist, so that the equivalence check reads the same text.
$(SYNTH_DIR)/trigger_summary.v: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: ENGINE_COLUMNS=$(ENGINE_COLUMNS), log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/rtl
	@mkdir -p $(SYNTH_DIR)/rtl
	@cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	@/usr/bin/time -f "synth: %e s, %M kB" gatesyn tools/synth.tcl $(SYNTH_DIR) $(ENGINE_COLUMNS) $(SYNTH_THREADS) $(SYNTH_DIR)/rtl $(SYNTH_GATE_BITS) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "^(synth:|Note: \[(FLOW-04|SEQ-011)|Warning)" $(SYNTH_DIR)/synth.log

# Prove the netlist equal to the RTL
$(EQCHECK_DIR)/pass: $(EQCHECK_DIR)/inputs.sha256 $(EQCHECK_NETLIST)
	@rm -f $@
	EQCHECK_THREADS=$(EQCHECK_THREADS) sh tools/eqcheck.sh $(EQCHECK_NETLIST) $(EQCHECK_STAGES) $(EQCHECK_DIR) $(ENGINE_COLUMNS) $(EQCHECK_RTL)
	@cp $(EQCHECK_DIR)/result $@

# Simulator for the own checks
SIM_EXE ?= poppy sim --threads 4
SIM_NETLIST_EXE ?= poppy sim --threads 4 -nospecify

# Simulator of the lockstep check: one command compiles and runs each bench run, or, with LOCKSTEP_SIM=verilator,
# Verilator builds once in {work}, the check's work folder, and its binary runs each
LOCKSTEP_SIM ?=
LOCKSTEP_SIM_EXE ?= $(SIM_EXE)
LOCKSTEP_BUILD_EXE ?=
LOCKSTEP_RUN_EXE ?=
ifeq ($(LOCKSTEP_SIM),verilator)
LOCKSTEP_SIM_EXE :=
LOCKSTEP_BUILD_EXE := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir {work}/verilator -o lockstep_sim
LOCKSTEP_RUN_EXE := {work}/verilator/lockstep_sim
endif

# Simulator of the SRAM model check
SRAM_MODELS_SIM_EXE ?= $(SIM_EXE)

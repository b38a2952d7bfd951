# Hand-off views for chip integration

HANDOFF_DIR ?= $(LEVEL_BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_DEF ?= $(FLOW_DIR)/$(DESIGN).final.def
HANDOFF_GDS ?= $(FLOW_DIR)/$(DESIGN).final.gds
HANDOFF_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
HANDOFF_OTHER_FILES ?= changes.txt

# Views
HANDOFF_MODES := func shift
HANDOFF_ABSTRACT := $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_physical.v \
    $(HANDOFF_WORK)/$(DESIGN).named.def
HANDOFF_TIMING := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_$(mode)_%.lib))
HANDOFF_TABLES := $(HANDOFF_DIR)/$(DESIGN)_pins.txt $(HANDOFF_DIR)/$(DESIGN)_spares.txt $(HANDOFF_DIR)/$(DESIGN)_scan.txt
HANDOFF_COPIES := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_MODES:%=$(HANDOFF_DIR)/%.sdc)
HANDOFF_SDC := $(HANDOFF_MODES:%=$(HANDOFF_WORK)/%_views.sdc)

# Stage inputs
# The SRAMs have no -40 C view, so the fast corner takes their -55 C one.
HANDOFF_KIT := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_MASTERS:%=$(SRAM_REF)/lef/%.lef)
HANDOFF_LIBS := $(HANDOFF_CORNERS:%=$(PLATFORM_DIR)/lib/sg13g2_stdcell_%.lib) \
    $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(SRAM_MASTERS:%=$(SRAM_REF)/lib/%_$(corner).lib))
HANDOFF_ABSTRACT_INPUTS := flow/settings/common.tcl flow/handoff_abstract.tcl scripts/write_netlist.tcl $(HANDOFF_KIT) $(HANDOFF_DEF)
HANDOFF_TABLES_INPUTS := flow/settings/common.tcl flow/handoff_tables.tcl constraints/shift.sdc $(HANDOFF_KIT) $(HANDOFF_DEF)
HANDOFF_TIMING_INPUTS := flow/settings/common.tcl flow/settings/eco.tcl flow/rc_rules.tcl flow/handoff.tcl flow/constraints.tcl $(PLATFORM_DIR)/setRC.tcl \
    $(PLATFORM_DIR)/IHP_rcx_patterns.rules /opt/signoff/sdc.tcl $(HANDOFF_KIT) $(HANDOFF_LIBS) $(HANDOFF_SDC) \
    $(HANDOFF_WORK)/$(DESIGN).named.def

# Checks of the views against the routed design and their sources
HANDOFF_CHECK = $(PYTHON) flow/handoff_check.py --def $(HANDOFF_WORK)/$(DESIGN).named.def --final-def $(HANDOFF_DEF) \
    --design $(DESIGN) --views $(HANDOFF_DIR) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
    --lef $(HANDOFF_KIT) --pinorder pinorder/north.txt --chains $(HANDOFF_CHAINS) --shift-sdc constraints/shift.sdc \
    --settings flow/settings/grid.tcl --copy $(HANDOFF_GDS) $(HANDOFF_DIR)/$(DESIGN).gds \
    $(foreach mode,$(HANDOFF_MODES),--copy constraints/$(mode).sdc $(HANDOFF_DIR)/$(mode).sdc) \
    $(foreach name,$(HANDOFF_OTHER_FILES),--other $(HANDOFF_DIR)/$(name))

.PHONY: handoff handoff-views handoff-check handoff-check-fail handoff-force

# Views of every level in turn
HANDOFF_LEVELS ?= $(LEVELS)
.PHONY: handoff-level
handoff:
	@status=0; for level in $(HANDOFF_LEVELS); do \
	    echo "handoff: level $$level"; \
	    $(MAKE) --no-print-directory handoff-level LEVEL=$$level || status=1; \
	done; exit $$status

# Views of one level, then their comparison with the views before
# The comparison reads the views, so make -j takes the two in turn.
.NOTPARALLEL: handoff-level
handoff-level: handoff-views handoff-compare

# Views of one release, checked against its layout
handoff-views: $(HANDOFF_ABSTRACT) $(HANDOFF_TIMING) $(HANDOFF_TABLES) $(HANDOFF_COPIES) handoff-reports
	@$(HANDOFF_CHECK)
	@$(MAKE) --no-print-directory handoff-reports-check
	@ls -l $(HANDOFF_ABSTRACT) $(HANDOFF_TIMING) $(HANDOFF_TABLES) $(HANDOFF_COPIES) | sed 's/^/handoff: /'

# Renew a stamp only when its inputs' content changes
define handoff_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo "threads $(HANDOFF_THREADS)"; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ renewed"; fi
endef

$(HANDOFF_WORK)/abstract.sha256: handoff-force $(HANDOFF_DEF)
	$(call handoff_stamp,$(HANDOFF_ABSTRACT_INPUTS))

$(HANDOFF_WORK)/timing.sha256: handoff-force $(HANDOFF_SDC) $(HANDOFF_WORK)/$(DESIGN).named.def
	$(call handoff_stamp,$(HANDOFF_TIMING_INPUTS))

$(HANDOFF_WORK)/tables.sha256: handoff-force $(HANDOFF_DEF)
	$(call handoff_stamp,$(HANDOFF_TABLES_INPUTS))

# Abstract and netlists, with the renamed design for the timing sessions
$(HANDOFF_ABSTRACT) &: $(HANDOFF_WORK)/abstract.sha256
	@test -n "$(PNR)" || { echo "handoff: tools/tools.mk names no place-and-route command (PNR_EXE)"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)
	@echo "handoff: abstract and netlists from $(HANDOFF_DEF), log in $(HANDOFF_WORK)/abstract.log"
	@HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) NUM_CORES=$(HANDOFF_THREADS) \
	    /usr/bin/time -f "handoff abstract: %e s, %M kB" -o $(HANDOFF_WORK)/abstract.time $(PNR) -exit flow/handoff_abstract.tcl \
	    > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -n 30 $(HANDOFF_WORK)/abstract.log; exit 1; }
	@grep -E "^(netlist|handoff):" $(HANDOFF_WORK)/abstract.log
	@cat $(HANDOFF_WORK)/abstract.time

# Constraints of each mode without port drivers, for the timing models
$(HANDOFF_SDC): $(HANDOFF_WORK)/%_views.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@{ echo "# Copy of $< without set_driving_cell, written by make/handoff.mk"; \
	    sed '/^[[:space:]]*set_driving_cell/d' $<; } > $@
	@echo "handoff: wrote $@ without the $$(grep -c '^[[:space:]]*set_driving_cell' $<) set_driving_cell lines of $<"

# Timing session of one corner and mode
define handoff_timing
	@test -n "$(PNR)" || { echo "handoff: tools/tools.mk names no place-and-route command (PNR_EXE)"; exit 1; }
	@echo "handoff: $(1) mode at the $(2) corner, log in $(HANDOFF_WORK)/$(1)_$(2).log"
	@HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) HANDOFF_SDC=$(HANDOFF_WORK)/$(1)_views.sdc HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_WORK=$(HANDOFF_WORK) NUM_CORES=$(HANDOFF_THREADS) \
	    /usr/bin/time -f "handoff $(1) $(2): %e s, %M kB" -o $(HANDOFF_WORK)/$(1)_$(2).time $(PNR) -exit flow/handoff.tcl \
	    > $(HANDOFF_WORK)/$(1)_$(2).log 2>&1 || { tail -n 30 $(HANDOFF_WORK)/$(1)_$(2).log; exit 1; }
	@grep -E "^(handoff:|worst slack)" $(HANDOFF_WORK)/$(1)_$(2).log
	@cat $(HANDOFF_WORK)/$(1)_$(2).time
endef

# Parasitics and functional model of one corner
$(HANDOFF_DIR)/$(DESIGN)_func_%.lib $(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_WORK)/timing.sha256
	$(call handoff_timing,func,$*)

# Shift model of one corner, on that corner's parasitics
$(HANDOFF_DIR)/$(DESIGN)_shift_%.lib: $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_WORK)/timing.sha256
	$(call handoff_timing,shift,$*)

# Take each mode's corners in turn, so that no more than two timing sessions run side by side
define handoff_order
$(if $(word 2,$(2)),$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(word 2,$(2)).lib: | $(HANDOFF_DIR)/$(DESIGN)_$(1)_$(word 1,$(2)).lib
$(call handoff_order,$(1),$(wordlist 2,$(words $(2)),$(2))))
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_order,$(mode),$(HANDOFF_CORNERS))))

# Port table, spare groups and scan chains
$(HANDOFF_TABLES) &: $(HANDOFF_WORK)/tables.sha256
	@test -n "$(PNR)" || { echo "handoff: tools/tools.mk names no place-and-route command (PNR_EXE)"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)
	@echo "handoff: port, spare and scan tables from $(HANDOFF_DEF), log in $(HANDOFF_WORK)/tables.log"
	@HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SHIFT_SDC=constraints/shift.sdc NUM_CORES=$(HANDOFF_THREADS) \
	    /usr/bin/time -f "handoff tables: %e s, %M kB" -o $(HANDOFF_WORK)/tables.time $(PNR) -exit flow/handoff_tables.tcl \
	    > $(HANDOFF_WORK)/tables.log 2>&1 || { tail -n 30 $(HANDOFF_WORK)/tables.log; exit 1; }
	@grep -E "^handoff:" $(HANDOFF_WORK)/tables.log
	@cat $(HANDOFF_WORK)/tables.time

# Filled layout and constraints, copied
$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	@cp $< $@
	@echo "handoff: copied $< to $@"

$(HANDOFF_MODES:%=$(HANDOFF_DIR)/%.sdc): $(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@cp $< $@
	@echo "handoff: copied $< to $@"

# Check the views without building them
handoff-check:
	$(HANDOFF_CHECK)

# Show that the checks and the comparison fail on each kind of broken view
handoff-check-fail: handoff-reports-check-fail handoff-compare-fail
	$(PYTHON) flow/handoff_bad_inputs.py --make "$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))" \
	    --views $(HANDOFF_DIR) --work $(HANDOFF_WORK) --design $(DESIGN) --corner $(firstword $(HANDOFF_CORNERS))

# IR drop and density reports
HANDOFF_REPORTS_DIR := $(HANDOFF_DIR)/reports
include make/handoff_reports.mk

# Views of release 2.1 of the same level, as committed, which this release's LEF and pin table must equal
# Both levels keep their outline, pins and supply taps, so neither abstract may change.
HANDOFF_BASE_DIR ?= releases/2.1/$(LEVEL)
HANDOFF_BASE_NAME ?= 2.1
HANDOFF_NAME ?= 3.1
HANDOFF_CHANGES ?= $(HANDOFF_DIR)/changes.txt
HANDOFF_COMPARED ?= lef pins liberty
HANDOFF_UNCHANGED ?= lef pins
HANDOFF_COMPARE_PYTHON ?= $(PYTHON_EXE)
HANDOFF_COMPARE = $(HANDOFF_COMPARE_PYTHON) flow/handoff_compare.py --design $(DESIGN) \
    --base-name $(HANDOFF_BASE_NAME) --name $(HANDOFF_NAME) \
    --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --layer-map $(HANDOFF_REPORTS_LAYER_MAP)

.PHONY: handoff-compare handoff-compare-fail

# List the changes from the earlier release, and fail where a view that must stay identical changed
handoff-compare:
	$(HANDOFF_COMPARE) --base $(HANDOFF_BASE_DIR) --views $(HANDOFF_DIR) --only $(HANDOFF_COMPARED) \
	    $(if $(HANDOFF_UNCHANGED),--unchanged $(HANDOFF_UNCHANGED)) --report $(HANDOFF_CHANGES)

# Show that the comparison fails on a view it cannot read or a held view that changed, and finds the changes put into a copy
handoff-compare-fail:
	$(HANDOFF_COMPARE_PYTHON) flow/handoff_compare_bad_inputs.py --compare "$(HANDOFF_COMPARE)" \
	    --views $(HANDOFF_DIR) --work $(HANDOFF_WORK)/compare_bad_inputs --design $(DESIGN) \
	    --corner $(firstword $(HANDOFF_CORNERS))

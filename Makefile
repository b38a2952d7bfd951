# trigger_summary build

include tools/tools.mk

# Level: trigger_summary (release 2.0) or trigger_summary_compact (the compact derivative), both from the same
# synthesized netlist, each with its own settings over the common ones and its own build folder
LEVELS := trigger_summary trigger_summary_compact
LEVEL ?= trigger_summary
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL $(LEVEL) is none of $(LEVELS))
endif
LEVEL_BUILD := $(if $(filter trigger_summary,$(LEVEL)),build,build/$(LEVEL))
# A candidate of a level's field, in a folder of its own settings, for comparing floorplans
FLOW_FIELD ?=
LEVEL_SETTINGS_DIRS := $(wildcard flow/settings/$(LEVEL)) $(if $(FLOW_FIELD),flow/settings/$(LEVEL)/$(FLOW_FIELD))
FLOW_SETTINGS := $(subst $(eval) ,:,$(strip flow/settings $(LEVEL_SETTINGS_DIRS)))
LEVEL_SETTINGS_FILES := $(foreach dir,$(LEVEL_SETTINGS_DIRS),$(wildcard $(dir)/*.tcl))
export FLOW_SETTINGS
# Layout abstract that holds the level's supply taps: release 1.1's for trigger_summary, its own for a derivative
LEVEL_ABSTRACT := $(if $(filter trigger_summary,$(LEVEL)),signoff/release_1.1_abstract.def,signoff/$(LEVEL)_abstract.def)

# Flow settings
FLOW_DIR ?= $(LEVEL_BUILD)/flow$(if $(FLOW_FIELD),_$(FLOW_FIELD))
FLOW_NETLIST ?= build/synth/trigger_summary.v
FLOW_SDC ?= constraints/func.sdc
FLOW_REPAIR_SDC ?= constraints/flow.sdc
FLOW_THREADS ?= 8
PNR ?= $(PNR_EXE)
OPENROAD ?= openroad
PYTHON ?= python3
export FLOW_NETLIST FLOW_SDC FLOW_REPAIR_SDC
export FLOW_RESULTS = $(FLOW_DIR)
export FLOW_PINORDER = pinorder/north.txt
export NUM_CORES = $(FLOW_THREADS)

# Small copy of the picture for the documents, from a level's own flow folder only, named after a derivative
DOC_PREFIX := $(if $(filter trigger_summary,$(LEVEL)),,$(LEVEL)_)
DOC_PICTURE := $(if $(filter $(LEVEL_BUILD)/flow,$(FLOW_DIR)),doc/images/$(DOC_PREFIX)placed.png)

# Views for the GDS
DESIGN := trigger_summary
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_MASTERS:%=$(SRAM_REF)/lef/%.lef)
GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_MASTERS:%=$(SRAM_REF)/gds/%.gds)

# Stage inputs
FLOW_COMMON := flow/settings/common.tcl flow/common.tcl flow/level.tcl $(LEVEL_SETTINGS_FILES) $(FLOW_HOOK_FILES)
FLOORPLAN_INPUTS := $(FLOW_COMMON) flow/settings/floorplan.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl \
    $(FLOW_PINORDER) $(FLOW_NETLIST)
GRID_INPUTS := $(FLOW_COMMON) flow/settings/grid.tcl flow/grid.tcl flow/spares.tcl $(FLOW_DIR)/floorplan.def
PLACE_INPUTS := $(FLOW_COMMON) flow/settings/place.tcl flow/place.tcl flow/select_region.tcl flow/bank_registers.tcl flow/constraints.tcl $(FLOW_SDC) $(FLOW_DIR)/grid.def
STITCH_INPUTS := $(FLOW_COMMON) flow/settings/place.tcl flow/stitch.tcl flow/constraints.tcl $(FLOW_SDC) $(FLOW_DIR)/place.def
CTS_INPUTS := $(FLOW_COMMON) flow/settings/cts.tcl flow/cts.tcl flow/summary.tcl flow/constraints.tcl $(FLOW_REPAIR_SDC) \
    $(PLATFORM_DIR)/rcx_patterns.rules $(FLOW_DIR)/stitched.def
GDS_INPUTS := flow/gds.py $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map $(GDS_LEFS) $(GDS_CELLS) $(FLOW_DIR)/$(DESIGN).final.def
ROUTE_INPUTS := $(FLOW_COMMON) flow/settings/cts.tcl flow/settings/route.tcl flow/route.tcl flow/summary.tcl flow/constraints.tcl \
    $(FLOW_REPAIR_SDC) $(FLOW_DIR)/cts.def
ECO_INPUTS := $(FLOW_COMMON) flow/settings/cts.tcl flow/settings/route.tcl flow/settings/eco.tcl flow/rc_rules.tcl flow/eco.tcl flow/summary.tcl flow/constraints.tcl \
    $(FLOW_REPAIR_SDC) $(PLATFORM_DIR)/rcx_patterns.rules $(FLOW_DIR)/route.def
FINAL_INPUTS := $(FLOW_COMMON) flow/settings/cts.tcl flow/settings/route.tcl flow/settings/eco.tcl flow/rc_rules.tcl flow/final.tcl flow/summary.tcl flow/constraints.tcl \
    $(FLOW_SDC) $(PLATFORM_DIR)/rcx_patterns.rules $(FLOW_DIR)/eco.def

.PHONY: flow layout floorplan grid place stitched cts route timing-eco final gds picture flow-checks flow-checks-fail pinorder flow-force

flow: stitched picture $(DOC_PICTURE) flow-checks
layout: gds

floorplan: $(FLOW_DIR)/floorplan.def
grid: $(FLOW_DIR)/grid.def
place: $(FLOW_DIR)/place.def
stitched: $(FLOW_DIR)/stitched.def
cts: $(FLOW_DIR)/cts.def
route: $(FLOW_DIR)/route.def
timing-eco: $(FLOW_DIR)/eco.def
final: $(FLOW_DIR)/$(DESIGN).final.def
gds: $(FLOW_DIR)/$(DESIGN).final.gds

# Renew a stage's stamp only when its inputs' content changes
define flow_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "threads $(FLOW_THREADS)"; echo "settings $(FLOW_SETTINGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ renewed"; fi
endef

# Run one stage, keeping its log and time
define flow_stage
	@test -n "$(PNR)" || { echo "flow: tools/tools.mk names no place-and-route command (PNR_EXE)"; exit 1; }
	@echo "$(1): log in $(FLOW_DIR)/$(1).log"
	@/usr/bin/time -f "$(1): %e s, %M kB" -o $(FLOW_DIR)/$(1).time $(PNR) -exit flow/$(1).tcl \
	    > $(FLOW_DIR)/$(1).log 2>&1 || { tail -n 30 $(FLOW_DIR)/$(1).log; exit 1; }
	@cat $(FLOW_DIR)/$(1).time
endef

$(FLOW_DIR)/floorplan.sha256: flow-force $(FLOW_NETLIST) $(FLOW_PINORDER)
	$(call flow_stamp,$(FLOORPLAN_INPUTS))
$(FLOW_DIR)/grid.sha256: flow-force $(FLOW_DIR)/floorplan.def
	$(call flow_stamp,$(GRID_INPUTS))
$(FLOW_DIR)/place.sha256: flow-force $(FLOW_DIR)/grid.def
	$(call flow_stamp,$(PLACE_INPUTS))
$(FLOW_DIR)/stitch.sha256: flow-force $(FLOW_DIR)/place.def
	$(call flow_stamp,$(STITCH_INPUTS))
$(FLOW_DIR)/cts.sha256: flow-force $(FLOW_DIR)/stitched.def
	$(call flow_stamp,$(CTS_INPUTS))
$(FLOW_DIR)/route.sha256: flow-force $(FLOW_DIR)/cts.def
	$(call flow_stamp,$(ROUTE_INPUTS))
$(FLOW_DIR)/eco.sha256: flow-force $(FLOW_DIR)/route.def
	$(call flow_stamp,$(ECO_INPUTS))
$(FLOW_DIR)/final.sha256: flow-force $(FLOW_DIR)/eco.def
	$(call flow_stamp,$(FINAL_INPUTS))
$(FLOW_DIR)/gds.sha256: flow-force $(FLOW_DIR)/$(DESIGN).final.def
	$(call flow_stamp,$(GDS_INPUTS))

# Pin order
pinorder: pinorder/north.txt
pinorder/north.txt: pinorder/make_north.py
	$(PYTHON) pinorder/make_north.py $@

# Floorplan: scan swap, outline, SRAMs and pins
$(FLOW_DIR)/floorplan.def: $(FLOW_DIR)/floorplan.sha256
	$(call flow_stage,floorplan)
	@grep -E "^(Scan swap|Area|Outline|SRAM field|North pins|West pins)" $(FLOW_DIR)/floorplan.log

# Grid: power grid, supply taps and spares
$(FLOW_DIR)/grid.def: $(FLOW_DIR)/grid.sha256
	$(call flow_stage,grid)
	@grep -E "^(Taps|Spares)" $(FLOW_DIR)/grid.log

# Place: timing-driven placement, repair and legal placement
$(FLOW_DIR)/place.def: $(FLOW_DIR)/place.sha256
	$(call flow_stage,place)
	@grep -E "^(Constraints|worst slack|tns)" $(FLOW_DIR)/place.log

# Stitched: scan chains by location, repair, reports and congestion
$(FLOW_DIR)/stitched.def: $(FLOW_DIR)/stitch.sha256
	$(call flow_stage,stitch)
	@grep -E "^(Chain|Constraints|worst slack|tns|Setup target|Design area)|GRT-9011" $(FLOW_DIR)/stitch.log

# Clock tree: trees, setup and hold repair
$(FLOW_DIR)/cts.def: $(FLOW_DIR)/cts.sha256
	$(call flow_stage,cts)
	@grep -E "^(Constraints|worst slack|tns|Design area)|CTS-0901" $(FLOW_DIR)/cts.log

# Route: global routing, repair, antennas, decap and detailed routing
$(FLOW_DIR)/route.def: $(FLOW_DIR)/route.sha256
	$(call flow_stage,route)
	@grep -E "^(Constraints|worst slack|tns|Hold cells|Decap|Antenna|Router)|GRT-9016|GRT-9011" $(FLOW_DIR)/route.log

# ECO: setup and hold repair on the sign-off's parasitics, with incremental routing
$(FLOW_DIR)/eco.def: $(FLOW_DIR)/eco.sha256
	$(call flow_stage,eco)
	@grep -E "^(Constraints|ECO|Port buffers|SRAM output|Antenna|Router|worst slack|tns)" $(FLOW_DIR)/eco.log

# Final: fill cells, final database and timing on the sign-off's parasitics
$(FLOW_DIR)/$(DESIGN).final.def: $(FLOW_DIR)/final.sha256
	$(call flow_stage,final)
	@grep -E "^(Constraints|worst slack|tns|Antenna)" $(FLOW_DIR)/final.log

# GDS: cell layouts merged into the final DEF, and metal fill
$(FLOW_DIR)/$(DESIGN).final.gds: $(FLOW_DIR)/gds.sha256
	@echo "gds: log in $(FLOW_DIR)/gds.log"
	@/usr/bin/time -f "gds: %e s, %M kB" -o $(FLOW_DIR)/gds.time $(PYTHON) flow/gds.py --def $(FLOW_DIR)/$(DESIGN).final.def \
	    --top $(DESIGN) --lyt $(PLATFORM_DIR)/sg13g2.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	    --threads $(FLOW_THREADS) --out $@ --report $(FLOW_DIR)/fill.rpt > $(FLOW_DIR)/gds.log 2>&1 || { tail -n 30 $(FLOW_DIR)/gds.log; exit 1; }
	@cat $(FLOW_DIR)/gds.time
	@cat $(FLOW_DIR)/fill.rpt

# Picture of the placed design
picture: $(FLOW_DIR)/placed.png
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/stitched.def flow/picture.tcl flow/settings/common.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=1.0 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }


# Documents' copy of the picture
doc/images/$(DOC_PREFIX)placed.png: $(LEVEL_BUILD)/flow/placed.png
	@mkdir -p $(@D)
	convert $< -resize 960x -colors 64 $@

# Map of global routing overflow over the SRAM field, from the stitch stage or, with CONGESTION_STAGE=route, the
# route stage
CONGESTION_STAGE ?= stitch
CONGESTION_REPORT := $(FLOW_DIR)/$(if $(filter route,$(CONGESTION_STAGE)),route_congestion,congestion).rpt
CONGESTION_DEF := $(FLOW_DIR)/$(if $(filter route,$(CONGESTION_STAGE)),cts,stitched).def
.PHONY: congestion-map
congestion-map:
	$(PYTHON) scripts/congestion_map.py --def $(CONGESTION_DEF) --settings $(FLOW_SETTINGS) --congestion $(CONGESTION_REPORT) \
	    --png $(FLOW_DIR)/congestion_$(CONGESTION_STAGE).png

# Floorplan, scan and spare checks on the placed design
FLOW_CHECK_ARGS := --def $(FLOW_DIR)/stitched.def --settings $(FLOW_SETTINGS) --outline $(FLOW_DIR)/outline.txt \
    --pinorder $(FLOW_PINORDER) --chains $(FLOW_DIR)/scan_chains.txt
flow-checks: $(FLOW_DIR)/stitched.def
	$(PYTHON) scripts/check_floorplan.py $(FLOW_CHECK_ARGS)
	$(PYTHON) scripts/spare_distance.py --def $(FLOW_DIR)/stitched.def --settings $(FLOW_SETTINGS)

# Show that each check fails on a broken copy of the design
flow-checks-fail: $(FLOW_DIR)/stitched.def
	$(PYTHON) scripts/check_bad_inputs.py $(FLOW_CHECK_ARGS)

# Own checks of what sign-off does not measure, on the final layout
CHECKS_DEF ?= $(FLOW_DIR)/$(DESIGN).final.def
CHECKS_GDS ?= $(FLOW_DIR)/$(DESIGN).final.gds
include make/checks.mk

# Lockstep of the current RTL with release 2.0
include make/lockstep.mk

# Bench at the other engine width
include make/columns.mk

# SRAM models against the kit's
include make/sram_models.mk

# Spare search and refill for a metal-only change
include make/metal_eco.mk

# Earlier releases
include make/releases.mk

# Pending list
include make/pending.mk

# Continuous integration
include make/ci.mk

# Sign-off of one level: the whole build from synthesis to GDS, the project's own checks, then the sign-off command
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
OWN_CHECKS ?= power-sources flow-checks checks
SIGNOFF_LEVELS ?= $(LEVELS)
.PHONY: signoff signoff-level own-checks power-sources

# Sign off every level in turn, and pass only when each passes
signoff:
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	    echo "signoff: level $$level"; \
	    $(MAKE) --no-print-directory signoff-level LEVEL=$$level || status=1; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
	    $(MAKE) --no-print-directory signoff-verdict LEVEL=$$level || status=1; \
	done; exit $$status

# Run the own checks once the layout is built, then sign-off even where they failed, and pass only when both pass
# The sign-off command stands on a line of its own, so that make -n prints it and does not start it.
signoff-level: layout
	@$(MAKE) --no-print-directory -k own-checks; echo $$? > $(FLOW_DIR)/own_checks.status
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > $(FLOW_DIR)/signoff.status
	@$(MAKE) --no-print-directory worst-paths PATHS_SPEF_DIR=$(SIGNOFF_OUT)/parasitics
	@$(MAKE) --no-print-directory signoff-verdict

# Verdict of one level
.PHONY: signoff-verdict
signoff-verdict:
	@echo "signoff: level $(LEVEL)"
	@$(PYTHON) scripts/signoff_verdicts.py $(FLOW_DIR) $(SIGNOFF_OUT)

own-checks: $(OWN_CHECKS)

# Check that the sign-off configuration feeds the grid at the taps that the grid stage built
power-sources: $(FLOW_DIR)/grid.def
	$(PYTHON) scripts/check_power_sources.py --built $(FLOW_DIR)/power_sources.toml --config $(SIGNOFF_CONFIG)

# Outline, rows and pins of release 1.1's final layout, the start of the frozen check
# Final DEF of the release to abstract, given on the command line
ABSTRACT_DEF ?=
ABSTRACT_RELEASE ?= 1.1
ABSTRACT_OUT ?= $(if $(filter trigger_summary,$(LEVEL)),signoff/release_$(ABSTRACT_RELEASE)_abstract.def,$(LEVEL_ABSTRACT))
.PHONY: abstract
abstract:
	@test -n "$(ABSTRACT_DEF)" || { echo "abstract: give ABSTRACT_DEF, the final DEF of release $(ABSTRACT_RELEASE)"; exit 1; }
	$(PYTHON) scripts/layout_abstract.py --def $(ABSTRACT_DEF) --release $(ABSTRACT_RELEASE) --out $(ABSTRACT_OUT)

# Hand-off views
include make/handoff.mk

# Picture of the routed design, and its small copy for the documents
.PHONY: picture-routed
picture-routed: doc/images/$(DOC_PREFIX)routed.png
$(FLOW_DIR)/routed.png: $(FLOW_DIR)/trigger_summary.final.def flow/picture.tcl flow/settings/common.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=1.0 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture_routed.log 2>&1 || { tail -n 20 $(FLOW_DIR)/picture_routed.log; exit 1; }
doc/images/$(DOC_PREFIX)routed.png: $(LEVEL_BUILD)/flow/routed.png
	@mkdir -p $(@D)
	convert $< -resize 960x -colors 64 $@

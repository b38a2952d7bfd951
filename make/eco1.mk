# Release 1.1: the readout header's leader bit, as a metal-only ECO on release 1.0

ECO_DIR ?= build/eco1
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/*.py tests/cases/*))
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))

.PHONY: eco-source eco-synth eco-force

eco-source: $(ECO_SOURCE)/applied

$(ECO_DIR)/source.sha256: eco-force
	$(call content_stamp,$(ECO_PATCHES) $(ECO_SOURCE_FILES),)

# Copy the frozen sources and apply the patches to the copy
$(ECO_SOURCE)/applied: $(ECO_DIR)/source.sha256
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@tar cf - $(ECO_SOURCE_FILES) | tar xf - -C $(ECO_SOURCE)
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@touch $@

# Synthesize the patched RTL for the equivalence checks
eco-synth: $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)"

# ECO layout on release 1.0's final database
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_START := $(FLOW_DIR)/final.odb
ECO_LAYOUT_INPUTS := $(FLOW_COMMON) flow/settings/cts.tcl flow/settings/route.tcl flow/settings/eco.tcl flow/settings/grid.tcl flow/settings/header_eco.tcl \
    flow/rc_rules.tcl flow/header_eco.tcl flow/summary.tcl flow/constraints.tcl $(FLOW_SDC) $(PLATFORM_DIR)/rcx_patterns.rules \
    $(FLOW_DIR)/$(DESIGN).final.def
ECO_RELEASE_GDS_TABLE := eco/release_1.0_gds_layers.txt
ECO_GDS_INPUTS := $(ECO_RELEASE_GDS_TABLE) scripts/gds_layers.py flow/gds.py flow/eco_gds.py flow/settings/header_eco.tcl $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
    $(GDS_LEFS) $(GDS_CELLS) $(FLOW_DIR)/$(DESIGN).final.gds $(ECO_FLOW_DIR)/$(DESIGN).final.def
ECO_FILL_MARGIN = $(shell sed -n 's/^set eco_fill_margin //p' flow/settings/header_eco.tcl)

.PHONY: eco eco-layout eco-gds

eco: eco-gds

eco-layout: $(ECO_FLOW_DIR)/$(DESIGN).final.def
eco-gds: $(ECO_FLOW_DIR)/$(DESIGN).final.gds

$(ECO_FLOW_DIR)/header_eco.sha256: flow-force $(FLOW_DIR)/$(DESIGN).final.def
	$(call flow_stamp,$(ECO_LAYOUT_INPUTS))

$(ECO_FLOW_DIR)/gds.sha256: flow-force $(FLOW_DIR)/$(DESIGN).final.gds $(ECO_FLOW_DIR)/$(DESIGN).final.def
	$(call flow_stamp,$(ECO_GDS_INPUTS))

# Rewire spare gates and route the touched nets again
$(ECO_FLOW_DIR)/$(DESIGN).final.def: $(ECO_FLOW_DIR)/header_eco.sha256
	@test -n "$(PNR)" || { echo "eco: tools/tools.mk names no place-and-route command (PNR_EXE)"; exit 1; }
	@echo "eco: log in $(ECO_FLOW_DIR)/header_eco.log"
	@FLOW_RESULTS=$(ECO_FLOW_DIR) ECO_START=$(ECO_START) /usr/bin/time -f "eco: %e s, %M kB" -o $(ECO_FLOW_DIR)/header_eco.time \
	    $(PNR) -exit flow/header_eco.tcl > $(ECO_FLOW_DIR)/header_eco.log 2>&1 || { tail -n 30 $(ECO_FLOW_DIR)/header_eco.log; exit 1; }
	@cat $(ECO_FLOW_DIR)/header_eco.time
	@grep -E "^(Constraints|ECO|Router|Antenna|worst slack|tns)" $(ECO_FLOW_DIR)/header_eco.log

# GDS: the release's fill carried over, metal refilled where wires changed
# Stop first unless the rebuilt release GDS is the one on record, since the change reuses its base masks.
$(ECO_FLOW_DIR)/$(DESIGN).final.gds: $(ECO_FLOW_DIR)/gds.sha256
	@$(PYTHON) scripts/gds_layers.py compare $(FLOW_DIR)/$(DESIGN).final.gds --table $(ECO_RELEASE_GDS_TABLE) --layers file \
	    || { echo "eco gds: the rebuilt release GDS is not the one on record in $(ECO_RELEASE_GDS_TABLE)"; exit 1; }
	@echo "eco gds: log in $(ECO_FLOW_DIR)/gds.log"
	@/usr/bin/time -f "eco gds: %e s, %M kB" -o $(ECO_FLOW_DIR)/gds.time $(PYTHON) flow/eco_gds.py \
	    --def $(ECO_FLOW_DIR)/$(DESIGN).final.def --base-gds $(FLOW_DIR)/$(DESIGN).final.gds --margin $(ECO_FILL_MARGIN) \
	    --top $(DESIGN) --lyt $(PLATFORM_DIR)/sg13g2.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	    --threads $(FLOW_THREADS) --out $@ --report $(ECO_FLOW_DIR)/fill.rpt > $(ECO_FLOW_DIR)/gds.log 2>&1 || { tail -n 30 $(ECO_FLOW_DIR)/gds.log; exit 1; }
	@cat $(ECO_FLOW_DIR)/gds.time
	@cat $(ECO_FLOW_DIR)/fill.rpt

# Own checks of the ECO's layout, and of the release's GDS it stands on
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_DEF := $(ECO_FLOW_DIR)/$(DESIGN).final.def
ECO_GDS := $(ECO_FLOW_DIR)/$(DESIGN).final.gds
ECO_CHECK_VARS = CHECKS_DIR=$(ECO_CHECKS_DIR) CHECKS_DEF=$(ECO_DEF) CHECKS_GDS=$(ECO_GDS) \
    CHECKS_SPEF=$(ECO_FLOW_DIR)/header_eco_slow.spef CHECKS_SYNTH_NETLIST=$(ECO_DIR)/synth/trigger_summary.v \
    CHECKS_RTL="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)"
.PHONY: eco-own-checks eco-power-sources eco-flow-checks eco-checks eco-release-gds eco-base-layers eco-worst-paths

eco-own-checks: eco-power-sources eco-flow-checks eco-checks eco-release-gds eco-base-layers

# Check that the ECO's sign-off configuration feeds the grid at the grid stage's taps
eco-power-sources: checks-force
	@$(MAKE) --no-print-directory power-sources SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG)

# Scan, four-state, density, decap, spares, clocks and equivalence on the ECO's layout and patched RTL
eco-checks: eco-source
	@$(MAKE) --no-print-directory eco-synth
	@$(MAKE) --no-print-directory -k checks $(ECO_CHECK_VARS)

# The release GDS under the ECO is the one on record
eco-release-gds: checks-force
	@$(MAKE) --no-print-directory check-gds-checksums GDS_CHECKSUMS_GDS=$(FLOW_DIR)/$(DESIGN).final.gds \
	    GDS_CHECKSUMS_TABLE=$(ECO_RELEASE_GDS_TABLE) GDS_CHECKSUMS_LAYERS=file

# Every layer below Metal1 and every cell placement as in the release
eco-base-layers: checks-force
	@$(MAKE) --no-print-directory check-base-layers BASE_LAYERS_REFERENCE=$(FLOW_DIR)/$(DESIGN).final.gds BASE_LAYERS_GDS=$(ECO_GDS)

# Floorplan, scan and spare targets on the ECO's layout
eco-flow-checks: checks-force
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_DEF) --settings flow/settings --outline $(FLOW_DIR)/outline.txt \
	    --pinorder $(FLOW_PINORDER) --chains $(FLOW_DIR)/scan_chains.txt
	$(PYTHON) scripts/spare_distance.py --def $(ECO_DEF) --settings flow/settings --share 0

# Worst paths of the ECO on its sign-off's parasitics
eco-worst-paths: checks-force
	@$(MAKE) --no-print-directory worst-paths $(ECO_CHECK_VARS) PATHS_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics

# Close-up of the changed area, with only the ECO's nets wired
.PHONY: eco-picture
eco-picture: doc/images/eco_closeup.png
$(ECO_FLOW_DIR)/eco_closeup.png: $(ECO_DEF) flow/picture_eco.tcl flow/settings/common.tcl
	PICTURE_DEF=$(ECO_DEF) PICTURE_NETS=$(ECO_FLOW_DIR)/header_eco_nets.rpt PICTURE_PNG=$@ PICTURE_RESOLUTION=0.1 PICTURE_MARGIN=15 \
	    PICTURE_FRAME_NETS="eco_phase_upper_zero eco_leader_header0 eco_header_bit_n eco_header_bit" QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit flow/picture_eco.tcl > $(ECO_FLOW_DIR)/picture.log 2>&1 || { tail -n 20 $(ECO_FLOW_DIR)/picture.log; exit 1; }
	@grep "^picture:" $(ECO_FLOW_DIR)/picture.log
doc/images/eco_closeup.png: build/eco1/flow/eco_closeup.png
	@mkdir -p $(@D)
	convert $< -resize 960x -colors 64 $@

# Show that the 1.1 bench fails on release 1.0's RTL and on two mutants of the header's leader term
ECO_FAIL_DIR := $(ECO_DIR)/bench_fail
ECO_FAIL_JOBS ?= 4
ECO_LEADER_TERM := 3'd0, count_leader, bits
ECO_FAIL_LINE := BENCH FAIL header word 0 bit 20

.PHONY: eco-bench-fail

# Run the bench alone on the RTL in folder $(2), and fail unless a run fails on the header's bit 20
# The scratch design file keeps the patched bench and names the RTL in $(2).
define eco_fail_run
	@mkdir -p $(1)
	@sed -e 's#"build/eco1/source/rtl/#"$(2)/#' -e 's#"build/eco1/source/#"$(ECO_SOURCE)/#' eco/design.json > $(1)/design.json
	@test "$$(grep -c '"$(2)/[a-z_0-9]*\.sv"' $(1)/design.json)" = "$(words $(wildcard rtl/*.sv))" \
	    || { echo "eco: $(1)/design.json does not name the RTL in $(2)"; exit 1; }
	@sed -e 's#^design = .*#design = "$(1)/design.json"#' signoff/trigger_summary_eco1.toml > $(1)/trigger_summary_eco1.toml
	@echo "eco: bench on $(3)"
	-signoff run $(1)/trigger_summary_eco1.toml --only bench --out $(1)/signoff -j $(ECO_FAIL_JOBS) > $(1)/signoff.log 2>&1
	@grep -E '^ +fail run/.*$(ECO_FAIL_LINE)' $(1)/signoff.log | sed 's/, after:.*//' | tee $(1)/failing.txt
	@test -s $(1)/failing.txt || { echo "eco: $(3) did not fail the bench on the header's bit 20"; tail -5 $(1)/signoff.log; exit 1; }
endef

# Copy the patched RTL to $(1)/rtl with the leader term replaced by $(2)
define eco_fail_mutant
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r $(ECO_SOURCE)/rtl $(1)/rtl
	@sed -i "s/$(ECO_LEADER_TERM)/3'd0, $(2), bits/" $(1)/rtl/readout_sequencer.sv
	@grep -q "3'd0, $(2), bits" $(1)/rtl/readout_sequencer.sv || { echo "eco: leader term not found in readout_sequencer.sv"; exit 1; }
endef

eco-bench-fail: $(ECO_SOURCE)/applied
	@rm -rf $(ECO_FAIL_DIR)
	$(call eco_fail_run,$(ECO_FAIL_DIR)/release_1_0,rtl,release 1.0 RTL)
	$(call eco_fail_mutant,$(ECO_FAIL_DIR)/leader_zero,1'b0)
	$(call eco_fail_run,$(ECO_FAIL_DIR)/leader_zero,$(ECO_FAIL_DIR)/leader_zero/rtl,leader term stuck at 0)
	$(call eco_fail_mutant,$(ECO_FAIL_DIR)/leader_inverted,~count_leader)
	$(call eco_fail_run,$(ECO_FAIL_DIR)/leader_inverted,$(ECO_FAIL_DIR)/leader_inverted/rtl,leader term inverted)
	@echo "eco: the bench fails on release 1.0 and on both mutants of the leader term"

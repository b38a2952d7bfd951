# IR drop and density reports for the hand-off

HANDOFF_REPORTS_DIR ?= $(HANDOFF_DIR)/reports
HANDOFF_REPORTS_THREADS ?= 2
HANDOFF_REPORTS_GDS ?= $(FLOW_DIR)/$(DESIGN).final.gds
HANDOFF_REPORTS_DEF ?= $(FLOW_DIR)/$(DESIGN).final.def
HANDOFF_REPORTS_SETTINGS ?= $(FLOW_SETTINGS)
HANDOFF_REPORTS_CONFIG ?= $(SIGNOFF_CONFIG)
HANDOFF_REPORTS_LAYER_MAP ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# Sign-off run whose IR results are reported, and the name of that run: release 3.1's release run
HANDOFF_REPORTS_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_REPORTS_RUN ?= r18

# Documents' copy of the drop map, left empty for a release that the documents do not show
HANDOFF_REPORTS_DOC_PICTURE ?= doc/images/$(DOC_PREFIX)ir_drop.png

# Targets
HANDOFF_IR_TARGET_MV ?= 24
HANDOFF_IR_SCALE ?= 1.25
HANDOFF_DENSITY_STEP ?= 25
HANDOFF_DECAP_PCT ?= 5
HANDOFF_SPARE_UM ?= 150
HANDOFF_SPARE_PCT ?= 1

HANDOFF_REPORTS_PYTHON ?= python3
HANDOFF_REPORTS_LAYOUT_PYTHON ?= $(PYTHON_EXE)
HANDOFF_IR_FILES := $(addprefix $(HANDOFF_REPORTS_DIR)/,ir_drop.rpt ir_drop.json ir_drop.png)
HANDOFF_DENSITY_FILES := $(addprefix $(HANDOFF_REPORTS_DIR)/,density.rpt density.json)
HANDOFF_DENSITY_LOGS := $(addprefix $(HANDOFF_REPORTS_DIR)/density/,density_gradient.log decap_windows.log \
    spare_distance.log spare_share.log)
HANDOFF_IR_INPUTS := $(foreach rail,VDD VSS,$(addprefix $(HANDOFF_REPORTS_SIGNOFF)/ir/$(rail).,voltage.csv current.csv log)) \
    $(HANDOFF_REPORTS_SIGNOFF)/report.json $(HANDOFF_REPORTS_CONFIG) $(HANDOFF_REPORTS_DEF) scripts/ir_report.py
HANDOFF_DENSITY_INPUTS := $(HANDOFF_REPORTS_GDS) $(HANDOFF_REPORTS_DEF) $(foreach dir,$(subst :, ,$(HANDOFF_REPORTS_SETTINGS)),$(wildcard $(dir)/*.tcl)) \
    scripts/density_gradient.py scripts/decap_windows.py scripts/spare_distance.py scripts/spare_share.py scripts/def_reader.py
HANDOFF_REPORTS_CHECK := $(HANDOFF_REPORTS_PYTHON) scripts/handoff_reports_check.py \
    --target-mv $(HANDOFF_IR_TARGET_MV) --scale $(HANDOFF_IR_SCALE) --step-limit $(HANDOFF_DENSITY_STEP) \
    --decap-pct $(HANDOFF_DECAP_PCT) --spare-um $(HANDOFF_SPARE_UM) --spare-pct $(HANDOFF_SPARE_PCT)

.PHONY: handoff-reports handoff-reports-check handoff-reports-check-fail handoff-reports-force

handoff-reports: $(HANDOFF_IR_FILES) $(HANDOFF_DENSITY_FILES) $(HANDOFF_REPORTS_DOC_PICTURE)
	@grep -h -E "^(ir_report|density_report): " $(HANDOFF_REPORTS_DIR)/ir_drop.rpt $(HANDOFF_REPORTS_DIR)/density.rpt

# Renew a stamp only when its inputs' content or the targets change
# A missing input leaves sha256sum's message in the stamp, so that the report runs and names it.
define handoff_reports_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) 2>&1; echo "run $(HANDOFF_REPORTS_RUN) threads $(HANDOFF_REPORTS_THREADS) targets $(HANDOFF_IR_TARGET_MV)" \
	    "$(HANDOFF_IR_SCALE) $(HANDOFF_DENSITY_STEP) $(HANDOFF_DECAP_PCT) $(HANDOFF_SPARE_UM) $(HANDOFF_SPARE_PCT)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ renewed"; fi
endef

$(HANDOFF_REPORTS_DIR)/ir_drop.sha256: handoff-reports-force
	$(call handoff_reports_stamp,$(HANDOFF_IR_INPUTS))

$(HANDOFF_REPORTS_DIR)/density/inputs.sha256: handoff-reports-force
	$(call handoff_reports_stamp,$(HANDOFF_DENSITY_INPUTS))

# IR drop report and drop map from the sign-off run's static IR results
# A failed report drops its stamp, so that the next make runs it again rather than keep its outputs.
$(HANDOFF_IR_FILES) &: $(HANDOFF_REPORTS_DIR)/ir_drop.sha256
	$(HANDOFF_REPORTS_PYTHON) scripts/ir_report.py --signoff $(HANDOFF_REPORTS_SIGNOFF) --run $(HANDOFF_REPORTS_RUN) \
	    --config $(HANDOFF_REPORTS_CONFIG) --def $(HANDOFF_REPORTS_DEF) --target-mv $(HANDOFF_IR_TARGET_MV) \
	    --scale $(HANDOFF_IR_SCALE) --report $(HANDOFF_REPORTS_DIR)/ir_drop.rpt --json $(HANDOFF_REPORTS_DIR)/ir_drop.json \
	    --picture $(HANDOFF_REPORTS_DIR)/ir_drop.png \
	    || { rm -f $(HANDOFF_REPORTS_DIR)/ir_drop.sha256; exit 1; }

# Documents' copy of the drop map
ifneq ($(HANDOFF_REPORTS_DOC_PICTURE),)
$(HANDOFF_REPORTS_DOC_PICTURE): $(HANDOFF_REPORTS_DIR)/ir_drop.png
	@mkdir -p $(@D)
	convert $< -resize 960x -colors 64 -strip $@
endif

# Run the project's own density, decap and spare checks on the final layout, keeping each log
# Each check's verdict is read by the report, so a failing check still leaves its log.
# The spare distance script also judges a share that counts fill and decap, which is meant for the placed DEF,
# so its share bar is set to 0 here and the share comes from the spare share script.
$(HANDOFF_DENSITY_LOGS) &: $(HANDOFF_REPORTS_DIR)/density/inputs.sha256
	@echo "handoff-reports: density of $(HANDOFF_REPORTS_GDS) on $(HANDOFF_REPORTS_THREADS) threads"
	@$(HANDOFF_REPORTS_LAYOUT_PYTHON) scripts/density_gradient.py --gds $(HANDOFF_REPORTS_GDS) --def $(HANDOFF_REPORTS_DEF) \
	    --layer-map $(HANDOFF_REPORTS_LAYER_MAP) --limit $(HANDOFF_DENSITY_STEP) --step $(CHECKS_DENSITY_STEP) \
	    --threads $(HANDOFF_REPORTS_THREADS) \
	    --report $(HANDOFF_REPORTS_DIR)/density/windows.csv > $(HANDOFF_REPORTS_DIR)/density/density_gradient.log 2>&1; \
	    tail -n 1 $(HANDOFF_REPORTS_DIR)/density/density_gradient.log
	@$(HANDOFF_REPORTS_PYTHON) scripts/decap_windows.py --def $(HANDOFF_REPORTS_DEF) --settings $(HANDOFF_REPORTS_SETTINGS) \
	    --share $(HANDOFF_DECAP_PCT) > $(HANDOFF_REPORTS_DIR)/density/decap_windows.log 2>&1; \
	    tail -n 1 $(HANDOFF_REPORTS_DIR)/density/decap_windows.log
	@$(HANDOFF_REPORTS_PYTHON) scripts/spare_distance.py --def $(HANDOFF_REPORTS_DEF) --settings $(HANDOFF_REPORTS_SETTINGS) \
	    --limit $(HANDOFF_SPARE_UM) --share 0 > $(HANDOFF_REPORTS_DIR)/density/spare_distance.log 2>&1; \
	    tail -n 1 $(HANDOFF_REPORTS_DIR)/density/spare_distance.log
	@$(HANDOFF_REPORTS_PYTHON) scripts/spare_share.py --def $(HANDOFF_REPORTS_DEF) --settings $(HANDOFF_REPORTS_SETTINGS) \
	    --share $(HANDOFF_SPARE_PCT) > $(HANDOFF_REPORTS_DIR)/density/spare_share.log 2>&1; \
	    tail -n 1 $(HANDOFF_REPORTS_DIR)/density/spare_share.log

# Density report from those logs
$(HANDOFF_DENSITY_FILES) &: $(HANDOFF_DENSITY_LOGS) scripts/density_report.py
	$(HANDOFF_REPORTS_PYTHON) scripts/density_report.py --gds $(HANDOFF_REPORTS_GDS) --def $(HANDOFF_REPORTS_DEF) \
	    --logs $(HANDOFF_REPORTS_DIR)/density --report $(HANDOFF_REPORTS_DIR)/density.rpt \
	    --json $(HANDOFF_REPORTS_DIR)/density.json \
	    || { rm -f $(HANDOFF_REPORTS_DIR)/density/inputs.sha256; exit 1; }

# Check the reports without building them
handoff-reports-check:
	$(HANDOFF_REPORTS_CHECK) --ir $(HANDOFF_REPORTS_DIR)/ir_drop.json --density $(HANDOFF_REPORTS_DIR)/density.json \
	    --doc-picture $(HANDOFF_REPORTS_DOC_PICTURE)

# Show that the reports and their check fail on broken inputs
handoff-reports-check-fail:
	$(HANDOFF_REPORTS_PYTHON) scripts/handoff_reports_bad_inputs.py --reports $(HANDOFF_REPORTS_DIR) \
	    --work $(HANDOFF_REPORTS_DIR)/bad_inputs --signoff $(HANDOFF_REPORTS_SIGNOFF) --run $(HANDOFF_REPORTS_RUN) \
	    --config $(HANDOFF_REPORTS_CONFIG) --def $(HANDOFF_REPORTS_DEF) --gds $(HANDOFF_REPORTS_GDS) \
	    --check "$(HANDOFF_REPORTS_CHECK)"

handoff-reports-force:

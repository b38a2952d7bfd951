# IR drop report for the hand-off

HANDOFF_REPORTS_DIR ?= build/handoff
HANDOFF_REPORTS_DEF ?= build/flow/trigger_summary.final.def
HANDOFF_REPORTS_CONFIG ?= signoff/trigger_summary.toml

# Sign-off run whose IR results are reported, and the name of that run
HANDOFF_REPORTS_SIGNOFF ?= build/signoff/trigger_summary
HANDOFF_REPORTS_RUN ?= r06

# Targets
HANDOFF_IR_TARGET_MV ?= 24
HANDOFF_IR_SCALE ?= 1.25

HANDOFF_REPORTS_PYTHON ?= python3
HANDOFF_IR_FILES := $(addprefix $(HANDOFF_REPORTS_DIR)/,ir_drop.rpt ir_drop.json ir_drop.png)
HANDOFF_IR_INPUTS := $(foreach rail,VDD VSS,$(addprefix $(HANDOFF_REPORTS_SIGNOFF)/ir/$(rail).,voltage.csv current.csv log)) \
    $(HANDOFF_REPORTS_SIGNOFF)/report.json $(HANDOFF_REPORTS_CONFIG) $(HANDOFF_REPORTS_DEF) scripts/ir_report.py

.PHONY: handoff-reports handoff-reports-force

handoff-reports: $(HANDOFF_IR_FILES) doc/images/ir_drop.png
	@grep -h -E "^ir_report: " $(HANDOFF_REPORTS_DIR)/ir_drop.rpt

# Renew a stamp only when its inputs' content or the targets change
# A missing input leaves sha256sum's message in the stamp, so that the report runs and names it.
define handoff_reports_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) 2>&1; echo "run $(HANDOFF_REPORTS_RUN) targets $(HANDOFF_IR_TARGET_MV) $(HANDOFF_IR_SCALE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ renewed"; fi
endef

$(HANDOFF_REPORTS_DIR)/ir_drop.sha256: handoff-reports-force
	$(call handoff_reports_stamp,$(HANDOFF_IR_INPUTS))

# IR drop report and drop map from the sign-off run's static IR results
# A failed report drops its stamp, so that the next make runs it again rather than keep its outputs.
$(HANDOFF_IR_FILES) &: $(HANDOFF_REPORTS_DIR)/ir_drop.sha256
	$(HANDOFF_REPORTS_PYTHON) scripts/ir_report.py --signoff $(HANDOFF_REPORTS_SIGNOFF) --run $(HANDOFF_REPORTS_RUN) \
	    --config $(HANDOFF_REPORTS_CONFIG) --def $(HANDOFF_REPORTS_DEF) --target-mv $(HANDOFF_IR_TARGET_MV) \
	    --scale $(HANDOFF_IR_SCALE) --report $(HANDOFF_REPORTS_DIR)/ir_drop.rpt --json $(HANDOFF_REPORTS_DIR)/ir_drop.json \
	    --picture $(HANDOFF_REPORTS_DIR)/ir_drop.png \
	    || { rm -f $(HANDOFF_REPORTS_DIR)/ir_drop.sha256; exit 1; }

# Documents' copy of the drop map
doc/images/ir_drop.png: $(HANDOFF_REPORTS_DIR)/ir_drop.png
	@mkdir -p $(@D)
	convert $< -resize 960x -colors 64 -strip $@

handoff-reports-force:

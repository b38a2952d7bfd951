# Hand-off views of release 1.1

HANDOFF_ECO1_DIR ?= $(ECO_DIR)/handoff
HANDOFF_ECO1_FLOW ?= $(ECO_FLOW_DIR)
HANDOFF_ECO1_CONFIG ?= $(ECO_SIGNOFF_CONFIG)
HANDOFF_ECO1_SIGNOFF ?= $(ECO_SIGNOFF_OUT)
HANDOFF_ECO1_RUN ?= r11
HANDOFF_CHANGES ?= $(HANDOFF_ECO1_DIR)/changes.txt
HANDOFF_COMPARE_PYTHON ?= $(PYTHON_EXE)

# Release 1.0's rules on the ECO's layout and sign-off run
# The scan chains are held to release 1.0's stitching, which a metal-only change must keep.
HANDOFF_ECO1_VARIABLES = HANDOFF_DIR=$(HANDOFF_ECO1_DIR) HANDOFF_WORK=$(HANDOFF_ECO1_DIR)/work \
    HANDOFF_DEF=$(HANDOFF_ECO1_FLOW)/$(DESIGN).final.def HANDOFF_GDS=$(HANDOFF_ECO1_FLOW)/$(DESIGN).final.gds \
    HANDOFF_CHAINS=$(FLOW_DIR)/scan_chains.txt HANDOFF_OTHER_FILES=$(notdir $(HANDOFF_CHANGES)) \
    HANDOFF_REPORTS_DEF=$(HANDOFF_ECO1_FLOW)/$(DESIGN).final.def HANDOFF_REPORTS_GDS=$(HANDOFF_ECO1_FLOW)/$(DESIGN).final.gds \
    HANDOFF_REPORTS_CONFIG=$(HANDOFF_ECO1_CONFIG) HANDOFF_REPORTS_SIGNOFF=$(HANDOFF_ECO1_SIGNOFF) \
    HANDOFF_REPORTS_RUN=$(HANDOFF_ECO1_RUN) HANDOFF_REPORTS_DOC_PICTURE=

HANDOFF_COMPARE = $(HANDOFF_COMPARE_PYTHON) flow/handoff_compare.py --design $(DESIGN) \
    --base $(HANDOFF_DIR) --views $(HANDOFF_ECO1_DIR) --base-name 1.0 --name 1.1 \
    --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --layer-map $(HANDOFF_REPORTS_LAYER_MAP)

.PHONY: handoff-eco1 handoff-eco1-check handoff-compare handoff-compare-fail

# Take the releases one after the other under make -j, so that no more timing sessions run side by side than
# one release starts, and compare them once both are built
.NOTPARALLEL: handoff

handoff-eco1:
	@$(MAKE) --no-print-directory handoff-views $(HANDOFF_ECO1_VARIABLES)

# Check the views and reports of release 1.1 without building them
handoff-eco1-check:
	@$(MAKE) --no-print-directory handoff-check handoff-reports-check $(HANDOFF_ECO1_VARIABLES)

# Compare the built views of both releases
handoff-compare:
	$(HANDOFF_COMPARE) --report $(HANDOFF_CHANGES)

# Show that the comparison fails on a view it cannot read, and finds the changes put into a copy
handoff-compare-fail:
	$(HANDOFF_COMPARE_PYTHON) flow/handoff_compare_bad_inputs.py --compare "$(HANDOFF_COMPARE)" \
	    --views $(HANDOFF_ECO1_DIR) --work $(HANDOFF_ECO1_DIR)/work/compare_bad_inputs --design $(DESIGN) \
	    --corner $(firstword $(HANDOFF_CORNERS))

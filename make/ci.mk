# Continuous integration

CI_JOBS ?= 8
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
CI_PLACED_DEF ?= $(FLOW_DIR)/stitched.def
CI_PLACED_NETLIST ?= $(FLOW_DIR)/stitched.v

CI_DERIVATIVE ?= trigger_summary_compact
CI_DERIVATIVE_LOG ?= build/ci_$(CI_DERIVATIVE).log

.PHONY: ci ci-pending ci-function ci-lockstep ci-columns ci-sram-models ci-model ci-flow ci-equivalence ci-early ci-checks ci-level ci-function-derivative

# The derivative's layout steps run beside the function checks, and release 2.0's level after them
.NOTPARALLEL: ci
ci: ci-pending ci-function-derivative ci-lockstep ci-columns ci-sram-models ci-model ci-flow ci-equivalence ci-early ci-checks
	@echo "ci: all steps passed"

# Function checks, with the derivative's placement, proof, early sign-off and floorplan checks in the background
ci-function-derivative:
	@$(MAKE) --no-print-directory synth
	@mkdir -p $(dir $(CI_DERIVATIVE_LOG))
	@echo "ci: $(CI_DERIVATIVE) layout steps in the background, log in $(CI_DERIVATIVE_LOG)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-level LEVEL=$(CI_DERIVATIVE) > $(CI_DERIVATIVE_LOG) 2>&1 & derivative=$$!; \
	$(MAKE) --no-print-directory ci-function; status=$$?; \
	wait $$derivative; derivative_status=$$?; \
	grep -E "^(ci:|check_floorplan:|spare_distance:|stitch:|place:|SIGNOFF|  FAIL)" $(CI_DERIVATIVE_LOG); \
	echo "ci: $(CI_DERIVATIVE) layout steps exit $$derivative_status, function checks exit $$status, $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 -a $$derivative_status -eq 0

# Placement, placed-netlist proof, early sign-off and floorplan checks of one level
ci-level: ci-flow ci-equivalence ci-early
	@echo "ci: floorplan and scan checks of $(LEVEL)"
	$(MAKE) flow-checks flow-checks-fail

# Pending rows, of which none may stand under the checks that must pass, and the rule's bad lists
# A row there would turn a failing --only run below into an exit 0.
ci-pending:
	@echo "ci: pending list"
	$(MAKE) check-pending check-pending-fail

# Bench, mutants and coverage through sign-off
ci-function:
	@echo "ci: sign-off checks $(CI_SIGNOFF_CHECKS)"
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out build/signoff/ci_function -j $(CI_JOBS)

# Outputs equal to release 2.0's in every cycle up to each run's first test start, and the check's broken copies
ci-lockstep:
	@echo "ci: lockstep with release 2.0"
	$(MAKE) lockstep lockstep-fail

# Bench at 24 columns, and the check's bad inputs
ci-columns:
	@echo "ci: bench at the other engine width"
	$(MAKE) check-columns check-columns-fail

# SRAM models against the kit's, and the check's changed copies
ci-sram-models:
	@echo "ci: SRAM models against the kit's"
	$(MAKE) sram-models sram-models-fail

# Unit tests of the reference model
ci-model:
	@echo "ci: reference model tests"
	$(PYTHON) -m pytest -q model

# Synthesis and the flow through placement and scan stitching
ci-flow:
	@echo "ci: synthesis and placement of $(LEVEL)"
	$(MAKE) synth
	$(MAKE) stitched

# Equivalence of the placed, stitched netlist with the RTL
ci-equivalence: ci-flow
	@echo "ci: equivalence of $(CI_PLACED_NETLIST)"
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(CI_PLACED_NETLIST) EQUIVALENCE_DIR=$(LEVEL_BUILD)/equivalence_placed

# Constraints and taps on the placed design
ci-early: ci-flow
	@echo "ci: early sign-off on $(CI_PLACED_DEF)"
	signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED_DEF) --out build/signoff/ci_early_$(LEVEL) -j $(CI_JOBS)

# Floorplan, scan and spare targets, the checks' own failures, four-state outputs, and the fill rule check's planted faults
ci-checks: ci-flow
	@echo "ci: floorplan and scan checks"
	$(MAKE) flow-checks flow-checks-fail
	$(MAKE) check-xprop
	$(MAKE) check-fill-rules-fail

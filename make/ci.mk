# Continuous integration

CI_JOBS ?= 8
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
CI_PLACED_DEF ?= $(FLOW_DIR)/stitched.def
CI_PLACED_NETLIST ?= $(FLOW_DIR)/stitched.v

.PHONY: ci ci-pending ci-function ci-lockstep ci-model ci-flow ci-equivalence ci-early ci-checks

ci: ci-pending ci-function ci-lockstep ci-model ci-flow ci-equivalence ci-early ci-checks
	@echo "ci: all steps passed"

# Pending rows, of which none may stand under the checks that must pass, and the rule's bad lists
# A row there would turn a failing --only run below into an exit 0.
ci-pending:
	@echo "ci: pending list"
	$(MAKE) check-pending check-pending-fail

# Bench, mutants and coverage through sign-off
ci-function:
	@echo "ci: sign-off checks $(CI_SIGNOFF_CHECKS)"
	signoff run signoff/trigger_summary.toml --only $(CI_SIGNOFF_CHECKS) --out build/signoff/ci_function -j $(CI_JOBS)

# Outputs equal to release 1.1's in every cycle, and the check's delayed copies
ci-lockstep:
	@echo "ci: lockstep with release 1.1"
	$(MAKE) lockstep lockstep-fail

# Unit tests of the reference model
ci-model:
	@echo "ci: reference model tests"
	$(PYTHON) -m pytest -q model

# Synthesis and the flow through placement and scan stitching
ci-flow:
	@echo "ci: synthesis and placement"
	$(MAKE) synth
	$(MAKE) stitched

# Equivalence of the placed, stitched netlist with the RTL
ci-equivalence: ci-flow
	@echo "ci: equivalence of $(CI_PLACED_NETLIST)"
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(CI_PLACED_NETLIST) EQUIVALENCE_DIR=build/equivalence_placed

# Constraints and taps on the placed design
ci-early: ci-flow
	@echo "ci: early sign-off on $(CI_PLACED_DEF)"
	signoff run signoff/trigger_summary.toml --early $(CI_PLACED_DEF) --out build/signoff/ci_early -j $(CI_JOBS)

# Floorplan, scan and spare targets, the checks' own failures, and four-state outputs
ci-checks: ci-flow
	@echo "ci: floorplan and scan checks"
	$(MAKE) flow-checks flow-checks-fail
	$(MAKE) check-xprop

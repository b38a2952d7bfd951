# Earlier releases, rebuilt from their commits

# Release 2.1's commit builds both levels: release 2.0's trigger_summary and the compact derivative
RELEASE_COMMIT ?= 2654083
RELEASE_2_0_SHA256 ?= 38dd8a01610d87b9c44ef99f296dcc304e49ce88499ecd8276c9e2254590942f
RELEASE_2_1_SHA256 ?= e6320dbc37adc6be2990e3c6653b8de2a830fe349c6aec4bd22f9c84aec46115
RELEASE_TREE ?= build/releases/$(RELEASE_COMMIT)
RELEASE_LEVELS ?= trigger_summary trigger_summary_compact
RELEASE_GOAL ?= signoff
RELEASE_JOBS ?= 8

# The commit's signoff goal goes over every level itself, and any other goal (gds) is run once for each level
RELEASE_RUNS := $(if $(filter signoff,$(RELEASE_GOAL)),all,$(RELEASE_LEVELS))

.PHONY: release-rebuild release-rebuild-check

# Check the commit out beside the build and run its own goal there
# The worktree has no lock folder beside it, so its lock check reads N/A.
release-rebuild:
	@git cat-file -e $(RELEASE_COMMIT)^{commit} || { echo "release-rebuild: commit $(RELEASE_COMMIT) is not in this clone"; exit 1; }
	@mkdir -p $(dir $(RELEASE_TREE))
	@if [ ! -e $(RELEASE_TREE)/.git ]; then git worktree add --detach $(RELEASE_TREE) $(RELEASE_COMMIT); fi
	@test "$$(git -C $(RELEASE_TREE) rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_COMMIT)^{commit})" || \
	    { echo "release-rebuild: $(RELEASE_TREE) is not at $(RELEASE_COMMIT)"; exit 1; }
	@echo "release-rebuild: log in $(RELEASE_TREE).log"
	@: > $(RELEASE_TREE).log; status=0; \
	for run in $(RELEASE_RUNS); do \
	    level=$$(test $$run = all || echo LEVEL=$$run); \
	    echo "release-rebuild: make $(RELEASE_GOAL) $$level in $(RELEASE_TREE)" | tee -a $(RELEASE_TREE).log; \
	    $(MAKE) -C $(RELEASE_TREE) --no-print-directory $(RELEASE_GOAL) $$level FLOW_THREADS=$(FLOW_THREADS) \
	        SIGNOFF_JOBS=$(RELEASE_JOBS) >> $(RELEASE_TREE).log 2>&1; \
	    code=$$?; echo "release-rebuild: make $(RELEASE_GOAL) $$level exit $$code"; \
	    test $$code -eq 0 || status=$$code; \
	done; \
	$(MAKE) --no-print-directory release-rebuild-check && exit $$status

# Compare both rebuilt GDS files with the ones on record
release-rebuild-check:
	@status=0; \
	for entry in "2.0 trigger_summary $(RELEASE_TREE)/build/flow/$(DESIGN).final.gds $(RELEASE_2_0_SHA256)" \
	             "2.1 trigger_summary_compact $(RELEASE_TREE)/build/trigger_summary_compact/flow/$(DESIGN).final.gds $(RELEASE_2_1_SHA256)"; do \
	    set -- $$entry; \
	    if [ ! -f $$3 ]; then echo "release-rebuild: $$1 $$2 FAIL, no $$3"; status=1; continue; fi; \
	    sum=$$(sha256sum $$3 | cut -d' ' -f1); \
	    if [ "$$sum" = "$$4" ]; then echo "release-rebuild: $$1 $$2 PASS, sha256 $$sum"; \
	    else echo "release-rebuild: $$1 $$2 FAIL, sha256 $$sum, on record $$4"; status=1; fi; \
	done; exit $$status

# Release 2.0's GDS in the rebuilt worktree against its checksum, a goal of its own
# The level's own checks leave it out, since release 3.0 lays trigger_summary out afresh.
RELEASE_2_0_GDS ?= $(RELEASE_TREE)/build/flow/$(DESIGN).final.gds

.PHONY: check-release-2.0 check-release-2.0-fail

check-release-2.0:
	@test -f $(RELEASE_2_0_GDS) || { echo "check-release-2.0: FAIL, no $(RELEASE_2_0_GDS)"; exit 1; }
	@sum=$$(sha256sum $(RELEASE_2_0_GDS) | cut -d' ' -f1); \
	if [ "$$sum" = "$(RELEASE_2_0_SHA256)" ]; then echo "check-release-2.0: PASS, $(RELEASE_2_0_GDS) sha256 $$sum"; \
	else echo "check-release-2.0: FAIL, $(RELEASE_2_0_GDS) sha256 $$sum, release 2.0 on record $(RELEASE_2_0_SHA256)"; exit 1; fi

# Show that the check fails on a copy with one byte changed, and on a missing GDS
check-release-2.0-fail:
	@mkdir -p build/checks/release_2_0_bad_inputs
	@cp $(RELEASE_2_0_GDS) build/checks/release_2_0_bad_inputs/changed.gds
	@printf '\001' | dd of=build/checks/release_2_0_bad_inputs/changed.gds bs=1 seek=4096 conv=notrunc status=none
	@for gds in build/checks/release_2_0_bad_inputs/changed.gds build/checks/release_2_0_bad_inputs/missing.gds; do \
	    if $(MAKE) --no-print-directory check-release-2.0 RELEASE_2_0_GDS=$$gds; then \
	        echo "check-release-2.0-fail: FAIL, the check passed $$gds"; exit 1; fi; \
	done; echo "check-release-2.0-fail: PASS, the check failed on a changed and on a missing GDS"

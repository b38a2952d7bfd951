# Earlier releases, rebuilt from their commits

# Release 1.1's commit builds release 1.0 (with the fill fix) and then the header ECO on its database.
RELEASE_COMMIT ?= ca96839
RELEASE_1_0_SHA256 ?= 30bea6fe3acbd01ec88116103b1b7b4ff02e90a069482a166d127787df514a45
RELEASE_1_1_SHA256 ?= f040cc1c715c5b663c24c4c0f4430c382054e1c598b5496c884d023fa11f1627
RELEASE_TREE ?= build/releases/$(RELEASE_COMMIT)
RELEASE_GOAL ?= signoff
RELEASE_JOBS ?= 8

.PHONY: release-rebuild release-rebuild-check

# Check the commit out beside the build and run its own sign-off there
# The worktree has no lock folder beside it, so its lock check reads N/A.
release-rebuild:
	@git cat-file -e $(RELEASE_COMMIT)^{commit} || { echo "release-rebuild: commit $(RELEASE_COMMIT) is not in this clone"; exit 1; }
	@mkdir -p $(dir $(RELEASE_TREE))
	@if [ ! -e $(RELEASE_TREE)/.git ]; then git worktree add --detach $(RELEASE_TREE) $(RELEASE_COMMIT); fi
	@test "$$(git -C $(RELEASE_TREE) rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_COMMIT)^{commit})" || \
	    { echo "release-rebuild: $(RELEASE_TREE) is not at $(RELEASE_COMMIT)"; exit 1; }
	@echo "release-rebuild: make $(RELEASE_GOAL) in $(RELEASE_TREE), log in $(RELEASE_TREE).log"
	@$(MAKE) -C $(RELEASE_TREE) --no-print-directory $(RELEASE_GOAL) SIGNOFF_JOBS=$(RELEASE_JOBS) > $(RELEASE_TREE).log 2>&1; \
	    status=$$?; echo "release-rebuild: make $(RELEASE_GOAL) exit $$status"; \
	    $(MAKE) --no-print-directory release-rebuild-check && exit $$status

# Compare both rebuilt GDS files with the ones on record
release-rebuild-check:
	@status=0; \
	for pair in "1.0 $(RELEASE_TREE)/build/flow/$(DESIGN).final.gds $(RELEASE_1_0_SHA256)" \
	            "1.1 $(RELEASE_TREE)/build/eco1/flow/$(DESIGN).final.gds $(RELEASE_1_1_SHA256)"; do \
	    set -- $$pair; \
	    if [ ! -f $$2 ]; then echo "release-rebuild: $$1 FAIL, no $$2"; status=1; continue; fi; \
	    sum=$$(sha256sum $$2 | cut -d' ' -f1); \
	    if [ "$$sum" = "$$3" ]; then echo "release-rebuild: $$1 PASS, sha256 $$sum"; \
	    else echo "release-rebuild: $$1 FAIL, sha256 $$sum, on record $$3"; status=1; fi; \
	done; exit $$status

# Release 2.0's GDS, rebuilt by this commit, against its checksum
RELEASE_2_0_SHA256 ?= 38dd8a01610d87b9c44ef99f296dcc304e49ce88499ecd8276c9e2254590942f
RELEASE_2_0_GDS ?= build/flow/$(DESIGN).final.gds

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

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

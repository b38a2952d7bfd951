# Rule on the project's pending list

PENDING_BAD_DIR ?= build/checks/pending_bad

.PHONY: check-pending check-pending-fail

check-pending:
	$(PYTHON) scripts/check_pending.py --root .

# Each bad list must fail, and an allowed row must pass
check-pending-fail:
	@rm -rf $(PENDING_BAD_DIR)
	@set -e; \
	make_case() { mkdir -p $(PENDING_BAD_DIR)/$$1/signoff; printf '%s\n' "$$2" > $(PENDING_BAD_DIR)/$$1/signoff/pending; }; \
	make_case mutants "trigger_summary:mutants two survivors"; \
	make_case wildcard "trigger_summary:* everything open"; \
	make_case group "*:function bench not ready"; \
	make_case item "trigger_summary:bench:test=workload slow"; \
	make_case unreasoned "trigger_summary:goals:power_mw"; \
	make_case both "trigger_summary:goals:power_mw over budget"; \
	mkdir -p $(PENDING_BAD_DIR)/both/tb; printf '%s\n' "trigger_summary:drc:* deck" > $(PENDING_BAD_DIR)/both/tb/pending; \
	make_case allowed "trigger_summary:goals:power_mw 3 mW over the goal"; \
	for name in mutants wildcard group item unreasoned both; do \
	    if $(PYTHON) scripts/check_pending.py --root $(PENDING_BAD_DIR)/$$name; then \
	        echo "check-pending-fail: the $$name list passed"; exit 1; fi; \
	    echo "check-pending-fail: the $$name list failed, as it must"; \
	done; \
	$(PYTHON) scripts/check_pending.py --root $(PENDING_BAD_DIR)/allowed || { echo "check-pending-fail: the allowed list failed"; exit 1; }; \
	echo "check-pending-fail: PASS"

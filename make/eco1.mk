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

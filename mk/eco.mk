# ==============================================================================
# eco.mk : patched sources of the late change
# ==============================================================================
ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_TREES    := rtl tb
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_FILES     = $(sort $(shell find $(ECO_TREES) -type f))
ECO_STAMP    := $(ECO_DIR)/sources.sha256

.PHONY: eco-sources eco-function eco-poison-faults

eco-sources: $(ECO_DIR)/applied

# ------------------------------------------------------------------------------
# Stamp
# ------------------------------------------------------------------------------
# The copy is made again when a patch, the patch tool or any file of the
# copied trees changes in content.
$(ECO_STAMP): FORCE
	@mkdir -p $(@D)
	@{ patch --version | head -1; echo "$(ECO_PATCHES)"; sha256sum $(ECO_PATCHES) $(ECO_FILES); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# Every hunk must apply without fuzz. The old copy is removed first and the
# new one is moved in only when every patch has applied, so a failed patch
# leaves no tree that a check could read.
$(ECO_DIR)/applied: $(ECO_STAMP)
	@rm -rf $@ $(ECO_SRC) $(ECO_SRC).new
	@test -n "$(ECO_PATCHES)" || { echo "Error: no patch in eco/"; exit 1; }
	@mkdir -p $(ECO_SRC).new
	@cp -R $(ECO_TREES) $(ECO_SRC).new/
	@for file in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -d $(ECO_SRC).new -i $(CURDIR)/$$file > $(ECO_DIR)/$$(basename $$file).log 2>&1 \
	        || { cat $(ECO_DIR)/$$(basename $$file).log; echo "Error: $$file does not apply to the committed sources"; exit 1; }; \
	    echo "$$file applied"; \
	done
	@mv $(ECO_SRC).new $(ECO_SRC)
	@touch $@

# ------------------------------------------------------------------------------
# Function checks of the late change
# ------------------------------------------------------------------------------
ECO_SIGNOFF_OUT := build/signoff-eco
ECO_CORES       ?= 2

eco-function: eco-sources
	signoff run signoff/cauca_slice_eco.toml --only lock,design,bench,mutants -j $(ECO_CORES) --out $(ECO_SIGNOFF_OUT)/cauca_slice_eco_function
	signoff run signoff/cauca_mshr_eco.toml --only lock,design,bench,mutants -j $(ECO_CORES) --out $(ECO_SIGNOFF_OUT)/cauca_mshr_eco_function

# ------------------------------------------------------------------------------
# Line poison runs on planted faults
# ------------------------------------------------------------------------------
eco-poison-faults: eco-sources
	bash scripts/poison_faults.sh

# ==============================================================================
# project.mk : verification, model and CI targets
# ==============================================================================
SIGNOFF_OUT := build/signoff-ci
CI_CORES    := 4

.PHONY: ci ci-function ci-slice-function ci-top-function ci-slice-eco-function ci-top-eco-function
.PHONY: ci-slice-flow ci-top-early xcheck xcheck-eco model

# ------------------------------------------------------------------------------
# Protocol models (outside CI)
# ------------------------------------------------------------------------------
model:
	bash model/run.sh
	bash model/run.sh LINE_POISON=1
	python3 model/bank_schedule.py
	@if python3 model/bank_schedule.py --no-page-offset; then \
	    echo "bank schedule search passed a scheduler without page offsets"; exit 1; fi

# ------------------------------------------------------------------------------
# Function: lock, design, bench and mutants at both levels
# ------------------------------------------------------------------------------
ci-slice-function:
	signoff run signoff/cauca_slice.toml --only lock,design,bench,mutants -j $(CI_CORES) --out $(SIGNOFF_OUT)/cauca_slice_function

ci-top-function:
	signoff run signoff/cauca_mshr.toml --only lock,design,bench,mutants -j $(CI_CORES) --out $(SIGNOFF_OUT)/cauca_mshr_function

ci-function: ci-slice-function ci-top-function

# The line poison change, on the patched copy of the sources
ci-slice-eco-function: eco-sources
	signoff run signoff/cauca_slice_eco.toml --only lock,design,bench,mutants -j $(CI_CORES) --out $(SIGNOFF_OUT)/cauca_slice_eco_function

ci-top-eco-function: eco-sources
	signoff run signoff/cauca_mshr_eco.toml --only lock,design,bench,mutants -j $(CI_CORES) --out $(SIGNOFF_OUT)/cauca_mshr_eco_function

# ------------------------------------------------------------------------------
# Flow: slice through placement, early sign-off at both levels
# ------------------------------------------------------------------------------
# Each level names its own sources, since the parent make exports RTL_FILES.
ci-slice-flow:
	$(MAKE) place LEVEL=cauca_slice RTL_FILES="$(RTL_cauca_slice)"
	signoff run signoff/cauca_slice.toml --early build/cauca_slice/3_place.odb -j $(CI_CORES) --out $(SIGNOFF_OUT)/cauca_slice_early
	$(MAKE) check-floorplan check-floorplan-faults

ci-top-early:
	$(MAKE) synth LEVEL=cauca_mshr RTL_FILES="$(RTL_cauca_mshr)"
	signoff run signoff/cauca_mshr.toml --early build/cauca_mshr/1_synth.v -j $(CI_CORES) --out $(SIGNOFF_OUT)/cauca_mshr_early

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------
xcheck:
	bash scripts/xcheck.sh

xcheck-eco: eco-sources
	XCHECK_TREE=$(ECO_SRC) XCHECK_BUILD=$(ECO_DIR)/xcheck bash scripts/xcheck.sh

# ------------------------------------------------------------------------------
# Everything CI runs
# ------------------------------------------------------------------------------
# The patches are applied first, so that one that no longer applies stops
# CI at once instead of after the parts already running. The longest parts
# come first in the list, since make starts them in this order.
CI_PARTS := ci-top-function ci-top-eco-function ci-slice-flow ci-slice-function ci-slice-eco-function \
            ci-top-early xcheck xcheck-eco

ci:
	$(MAKE) eco-sources
	$(MAKE) -j 4 --output-sync=target $(CI_PARTS)
	@echo "ci: $(words $(CI_PARTS)) passed, 0 failed"

# ------------------------------------------------------------------------------
# Floorplan check and its planted faults
# ------------------------------------------------------------------------------
check-floorplan:
	openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

check-floorplan-faults:
	@if FAULTS=tests/cases/floorplan_faults.tcl openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl > build/floorplan_faults.log 2>&1; then \
	    echo "floorplan check passed a layout with planted faults"; exit 1; fi
	@for item in pins/side pins/layers macros/orientation scan/chains; do \
	    grep -q "^FAIL  $$item" build/floorplan_faults.log || { echo "planted fault not seen: $$item"; exit 1; }; done
	@echo "floorplan check caught every planted fault"

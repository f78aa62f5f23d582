# ==============================================================================
# top.mk : slice views and the top level's own stage scripts
# ==============================================================================

# ------------------------------------------------------------------------------
# Slice views
# ------------------------------------------------------------------------------
# The views follow the latest slice database, so the top can start on the
# placed slice and move to the routed one.
VIEW_DIR      := build/cauca_slice/views
VIEW_DB       ?= $(firstword $(wildcard $(addprefix build/cauca_slice/, \
                     6_final.odb 5_2_route.odb 5_1_global_route.odb 4_cts.odb 3_place.odb)))
VIEW_NAMES    := cauca_slice.lef cauca_slice_SS.lib cauca_slice_TT.lib cauca_slice_FF.lib
VIEW_FILES    := $(addprefix $(VIEW_DIR)/,$(VIEW_NAMES))
VIEW_INPUTS    = flow/slice_views.tcl flow/platform.tcl constraints/cauca_slice.sdc $(VIEW_DB)

.PHONY: views
views: $(VIEW_FILES)

$(VIEW_DIR)/views.sha256: FORCE
	@test -n "$(VIEW_DB)" || { echo "Error: no placed slice database in build/cauca_slice"; exit 1; }
	@mkdir -p $(@D)
	@{ $(openroad_tool); echo "$(VIEW_DB)"; sha256sum $(VIEW_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEW_DIR)/cauca_slice.lef: $(VIEW_DIR)/views.sha256
	VIEW=lef VIEW_DB=$(VIEW_DB) $(RUN_OPENROAD) flow/slice_views.tcl 2>&1 \
	    | tee $(VIEW_DIR)/lef.log | { grep -E '^(Abstract|Error)' || true; }

$(VIEW_DIR)/cauca_slice_%.lib: $(VIEW_DIR)/views.sha256
	VIEW=$* VIEW_DB=$(VIEW_DB) $(RUN_OPENROAD) flow/slice_views.tcl 2>&1 \
	    | tee $(VIEW_DIR)/$*.log | { grep -E '^(Timing model|Error)' || true; }

# ------------------------------------------------------------------------------
# Top level stage scripts
# ------------------------------------------------------------------------------
# The generic stage scripts hand the top to its own, which join the stage
# inputs here.
ifeq ($(LEVEL),cauca_mshr)
floorplan_inputs += flow/top_floorplan.tcl $(VIEW_FILES)
pdn_inputs       += flow/top_pdn.tcl
cts_inputs       += flow/top_cts.tcl

# The views are brought up to date with the slice database first.
$(STAMP)/floorplan.sha256: $(VIEW_FILES)
endif

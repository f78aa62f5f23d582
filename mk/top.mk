# ==============================================================================
# top.mk : slice views and the top level's own stage scripts
# ==============================================================================

# ------------------------------------------------------------------------------
# Slice views
# ------------------------------------------------------------------------------
# The views come from the slice database of VIEW_STAGE, or else from an
# earlier one, so the top can start on the placed slice. New views rebuild
# the top from its floorplan, so a top run keeps its stage until it ends.
VIEW_DIR      := build/cauca_slice/views
VIEW_STAGE    ?= 6_final
VIEW_DB       ?= $(firstword $(wildcard $(addprefix build/cauca_slice/, \
                     $(addsuffix .odb,$(VIEW_STAGE) 4_cts 3_place))))
VIEW_NAMES    := cauca_slice.lef cauca_slice_SS.lib cauca_slice_TT.lib cauca_slice_FF.lib
VIEW_FILES    := $(addprefix $(VIEW_DIR)/,$(VIEW_NAMES))
VIEW_INPUTS    = flow/slice_views.tcl flow/platform.tcl constraints/cauca_slice.sdc $(VIEW_DB)

.PHONY: views
views: $(VIEW_FILES)

$(VIEW_DIR)/views.sha256: FORCE
	+@test -n "$(VIEW_DB)" || { echo "Error: no placed slice database in build/cauca_slice"; exit 1; }
	+@mkdir -p $(@D)
	+@{ $(openroad_tool); echo "$(VIEW_DB)"; sha256sum $(VIEW_INPUTS); } | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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

# The spine's boundary registers are placed ahead of the rest of the spine
global_place_script := flow/top_global_place.tcl
global_place_inputs := $(global_place_script) flow/top_boundary.tcl flow/scan_stitch.tcl $(SESSION_SCRIPTS) $(SDC) $(BUILD)/2_3_pdn.odb

# Hold repair after global routing times the clock as the tree stage did
global_route_script := flow/top_global_route.tcl
global_route_inputs := $(global_route_script) $(SESSION_SCRIPTS) $(SDC) $(BUILD)/4_cts.odb

# The ECO stage also repairs hold into the slices by flat timing of both
# levels' netlists, with the slice's final netlist and parasitics.
eco_script    := flow/top_eco.tcl
eco_retry_script := flow/top_eco_route.tcl
eco_inputs    := $(eco_script) $(eco_retry_script) flow/top_eco_finish.tcl scripts/flat_timing.tcl $(SESSION_SCRIPTS) $(SDC) $(BUILD)/5_2_route.odb \
                 build/cauca_slice/6_final.v build/cauca_slice/6_final.spef \
                 signoff/cauca_slice.toml signoff/cauca_slice.limits.toml
eco_settings  += Flat_hold

# The views are brought up to date with the slice database first. Every
# later stage reads the ones that the settings name, through open.tcl.
$(STAMP)/floorplan.sha256: $(VIEW_FILES)
LEVEL_VIEWS := $(filter-out %_TT.lib,$(VIEW_FILES))

# In the first top run one spacing violation stayed from the router's 11th
# pass to its 27th, about three minutes a pass, so the top stops earlier and
# leaves what remains to the DRC report.
export ROUTE_END_ITERATION ?= 24
endif

# ------------------------------------------------------------------------------
# Top level GDS
# ------------------------------------------------------------------------------
# The four slices are merged from the slice's own GDS, and the top stops
# without it. SLICE_GDS_EMPTY=1 lets a development run leave the slice cell
# empty instead. This recipe replaces the generic one for the top.
ifeq ($(LEVEL),cauca_mshr)
SLICE_GDS       := build/cauca_slice/6_final.gds
SLICE_GDS_FOUND := $(wildcard $(SLICE_GDS))

$(BUILD)/klayout.lyt: $(VIEW_DIR)/cauca_slice.lef
$(BUILD)/klayout.lyt: GDS_LEFS += $(VIEW_DIR)/cauca_slice.lef

$(BUILD)/6_final.gds: $(SLICE_GDS_FOUND)
	@test -n "$(SLICE_GDS_FOUND)" || test "$(SLICE_GDS_EMPTY)" = 1 || \
	    { echo "Error: $(SLICE_GDS) is missing (SLICE_GDS_EMPTY=1 leaves the slices empty)"; exit 1; }
	GDS_ALLOW_EMPTY='fakeram.*$(if $(SLICE_GDS_FOUND),,|cauca_slice)' klayout -zz -rd design_name=$(LEVEL) \
	    -rd in_def=$(BUILD)/6_final.def -rd in_files="$(GDS_CELLS) $(SLICE_GDS_FOUND)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG)/6_gds.log | { grep -E 'ERROR' || true; }
endif

# ------------------------------------------------------------------------------
# Routed picture
# ------------------------------------------------------------------------------
.PHONY: route-image
route-image: $(BUILD)/6_final.odb
	@mkdir -p doc/images
	IMAGE_WIDTH=400 IMAGE_FILE=doc/images/$(LEVEL)_route.png \
	    $(RUN_OPENROAD) flow/top_image.tcl 2>&1 | tee $(LOG)/route_image.log | grep -E '^(Image|Error)'

# ------------------------------------------------------------------------------
# Picture of the merged GDS
# ------------------------------------------------------------------------------
# M2 to M7 of every level, with the SRAMs outlined from their LEFs, drawn
# from the GDS that the flow last wrote. The target does not rebuild it.
GDS_IMAGE_LAYERS := 20 30 40 50 60 70
GDS_IMAGE_WIDTH  ?= 360
GDS_IMAGE_HEIGHT ?= 460

.PHONY: gds-image
gds-image:
	@test -f $(BUILD)/6_final.gds || { echo "Error: $(BUILD)/6_final.gds is missing"; exit 1; }
	@mkdir -p doc/images
	klayout -zz -rd gds=$(BUILD)/6_final.gds -rd lefs="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeram7_64x28.lef)" \
	    -rd image=doc/images/$(LEVEL)_gds.png -rd width=$(GDS_IMAGE_WIDTH) -rd height=$(GDS_IMAGE_HEIGHT) \
	    -rd layers="$(GDS_IMAGE_LAYERS)" -r scripts/gds_image.py 2>&1 | grep -E '^(Image|ERROR)'

# ==============================================================================
# Makefile : Cauca-MSHR implementation flow
# ==============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

LEVEL         ?= cauca_slice
BUILD         := build/$(LEVEL)
STAMP         := $(BUILD)/stamps
LOG           := $(BUILD)/logs

YOSYS         ?= yosys
OPENROAD      ?= openroad

export LEVEL
export BUILD_DIR := $(BUILD)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
RTL_COMMON        := rtl/cauca_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
RTL_cauca_slice   := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
RTL_cauca_mshr    := $(RTL_cauca_slice) $(sort $(wildcard rtl/spine/*.sv))
RTL_FILES         ?= $(RTL_$(LEVEL))
export RTL_FILES

SDC               := constraints/$(LEVEL).sdc
SESSION_SCRIPTS   := flow/open.tcl flow/checks.tcl flow/platform.tcl

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------
# A stage reruns when the tool version, the RTL list, the content of its
# files, the settings sections that it reads or its environment changes.
synth_inputs           := flow/synth.tcl flow/platform.tcl $(RTL_FILES)
floorplan_inputs       := flow/floorplan.tcl $(SESSION_SCRIPTS) $(SDC) $(BUILD)/1_synth.v
scan_inputs            := flow/scan_insert.tcl $(SESSION_SCRIPTS) $(BUILD)/2_1_floorplan.odb
pdn_inputs             := flow/pdn.tcl $(SESSION_SCRIPTS) $(BUILD)/2_2_scan.odb
global_place_script    := flow/global_place.tcl
global_place_inputs    := $(global_place_script) flow/scan_stitch.tcl $(SESSION_SCRIPTS) $(SDC) $(BUILD)/2_3_pdn.odb
place_inputs           := flow/place.tcl $(SESSION_SCRIPTS) $(SDC) $(BUILD)/3_1_global_place.odb
cts_inputs             := flow/cts.tcl $(SESSION_SCRIPTS) $(SDC) $(BUILD)/3_place.odb
global_route_script    := flow/global_route.tcl
global_route_inputs    := $(global_route_script) $(SESSION_SCRIPTS) $(SDC) $(BUILD)/4_cts.odb
route_inputs           := flow/route.tcl $(SESSION_SCRIPTS) $(BUILD)/5_1_global_route.odb
eco_script             := flow/eco.tcl
eco_retry_script       :=
eco_inputs             := $(eco_script) $(SESSION_SCRIPTS) $(SDC) $(BUILD)/5_2_route.odb
final_inputs           := flow/final.tcl $(if $(filter cauca_slice,$(LEVEL)),flow/final_vt.tcl) $(SESSION_SCRIPTS) $(SDC) $(BUILD)/5_3_eco.odb

# Sections of flow/$(LEVEL).tcl that each stage reads, the top's own stage
# scripts included. Beyond its own section, the floorplan reads synth_top
# and the M6 and M7 straps that pins keep clear of, the top's clock tree
# stage places port buffers (io_buffer), global routing and the ECO stage
# repair hold (hold_margin), and report_cells reads slvt_share_max in place,
# clock tree, global route and final.
synth_settings         := Synthesis
floorplan_settings     := Synthesis Floorplan Pins Taps Power_grid
scan_settings          :=
pdn_settings           := Power_grid
global_place_settings  := Placement Scan
place_settings         := Placement
cts_settings           := Placement Clock_tree Pins
global_route_settings  := Placement Clock_tree Global_route Routing
route_settings         := Routing
eco_settings           := Placement Clock_tree Routing
final_settings         := Placement

# Every OpenROAD stage reads the timing views through open.tcl, and with
# them the files that they name (LEVEL_VIEWS, the slice views at the top).
session_settings       := Timing_views_beyond_the_kit
LEVEL_VIEWS            :=

route_environment      := ROUTE_END_ITERATION

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------
# A stamp lists the hash of every input of its stage and is rewritten only
# when that list changes, so a stage runs after a change of content and
# never for a date. The stamp recipes also run under make -n, which then
# shows the command of a stage only where its own inputs changed, and
# rewrites that stage's stamp.
STAGES := synth floorplan scan pdn global_place place cts global_route route eco final

synth_tool     := $(YOSYS) -V
openroad_tool  := $(OPENROAD) -version

stage_tool     = $(if $(filter synth,$1),$(synth_tool),$(openroad_tool))
stage_sections = $($1_settings) $(if $(filter synth,$1),,$(session_settings))
stage_views    = $(if $(filter synth,$1),,$(LEVEL_VIEWS))
known_sections = $(sort $(foreach stage,$(STAGES),$($(stage)_settings)) $(session_settings))

# Text of the named sections, comment lines left out. A ruled section that
# no stage names stops the stamp, so that a new or renamed section is given
# its place in the list above.
section_text = awk -v want=' $2 ' -v known=' $(known_sections) ' \
    '/^\# -+$$/ { ruled = !ruled; next } \
     ruled { title = substr($$0, 3); gsub(/ /, "_", title); \
             if (!index(known, " " title " ")) { print FILENAME ": no stage reads section " title > "/dev/stderr"; exit 1 } \
             next } \
     /^[ \t]*(\#|$$)/ { next } \
     title == "" || index(want, " " title " ") { print }' $1

# Stamps written before the stages hashed their own sections hold a single
# hash over the stage's files and the whole settings file. Where that hash
# still matches, the stage is up to date, and its stamp is rewritten as a
# list that keeps the old date, so nothing reruns. Otherwise the stage
# reruns, as after any change. The slice views of the later top stages and
# ROUTE_END_ITERATION were not in that hash and are taken as they were when
# the stage ran.
earlier_inputs = $(patsubst flow/platform.tcl,flow/platform.tcl flow/$(LEVEL).tcl,$($1_inputs))
earlier_stamp  = { $(call stage_tool,$1); echo "$(RTL_FILES)"; sha256sum $(call earlier_inputs,$1); } 2> /dev/null \
                 | sha256sum | cmp -s - $@

$(STAGES:%=$(STAMP)/%.sha256): $(STAMP)/%.sha256: FORCE
	+@mkdir -p $(@D) $(LOG)
	+@{ $(call stage_tool,$*) && echo "$(RTL_FILES)" && sha256sum $($*_inputs) $(call stage_views,$*) && \
	    $(call section_text,flow/$(LEVEL).tcl,$(call stage_sections,$*)) \
	        | sha256sum | sed 's|-$$|flow/$(LEVEL).tcl: $(strip $(call stage_sections,$*))|' && \
	    $(foreach name,$($*_environment),echo "$(name)=$($(name))" &&) true; } > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; \
	 elif $(call earlier_stamp,$*); then touch -r $@ $@.new && mv $@.new $@; \
	 else mv $@.new $@; fi

$(STAMP)/floorplan.sha256:    | $(BUILD)/1_synth.v
$(STAMP)/scan.sha256:         | $(BUILD)/2_1_floorplan.odb
$(STAMP)/pdn.sha256:          | $(BUILD)/2_2_scan.odb
$(STAMP)/global_place.sha256: | $(BUILD)/2_3_pdn.odb
$(STAMP)/place.sha256:        | $(BUILD)/3_1_global_place.odb
$(STAMP)/cts.sha256:          | $(BUILD)/3_place.odb
$(STAMP)/global_route.sha256: | $(BUILD)/4_cts.odb
$(STAMP)/route.sha256:        | $(BUILD)/5_1_global_route.odb
$(STAMP)/eco.sha256:          | $(BUILD)/5_2_route.odb
$(STAMP)/final.sha256:        | $(BUILD)/5_3_eco.odb

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
RUN_OPENROAD = $(OPENROAD) -no_init -exit

$(BUILD)/1_synth.v: $(STAMP)/synth.sha256
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOG)/1_synth.log > /dev/null
	@cat $(BUILD)/reports/synth_cells.txt

$(BUILD)/2_1_floorplan.odb: $(STAMP)/floorplan.sha256
	$(RUN_OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG)/2_1_floorplan.log | { grep -E '^(Outline|Macros|Error)' || true; }

$(BUILD)/2_2_scan.odb: $(STAMP)/scan.sha256
	$(RUN_OPENROAD) flow/scan_insert.tcl 2>&1 | tee $(LOG)/2_2_scan.log | { grep -E '^(Scan|Error)' || true; }

$(BUILD)/2_3_pdn.odb: $(STAMP)/pdn.sha256
	$(RUN_OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG)/2_3_pdn.log | { grep -E '^(Supply|Error)|PSM-0040' || true; }

$(BUILD)/3_1_global_place.odb: $(STAMP)/global_place.sha256
	$(RUN_OPENROAD) $(global_place_script) 2>&1 | tee $(LOG)/3_1_global_place.log | { grep -E '^(Scan|Error)' || true; }

$(BUILD)/3_place.odb: $(STAMP)/place.sha256
	$(RUN_OPENROAD) flow/place.tcl 2>&1 | tee $(LOG)/3_place.log | { grep -E '^(total|area|utilization|Error)' || true; }
	@head -3 $(BUILD)/reports/place_timing.txt

$(BUILD)/4_cts.odb: $(STAMP)/cts.sha256
	$(RUN_OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG)/4_cts.log | { grep -E '^(total|area|utilization|Error)' || true; }
	@head -4 $(BUILD)/reports/cts_timing.txt

$(BUILD)/5_1_global_route.odb: $(STAMP)/global_route.sha256
	$(RUN_OPENROAD) $(global_route_script) 2>&1 | tee $(LOG)/5_1_global_route.log | { grep -E '^(total|area|utilization|Error)' || true; }
	@head -4 $(BUILD)/reports/global_route_timing.txt

$(BUILD)/5_2_route.odb: $(STAMP)/route.sha256
	$(RUN_OPENROAD) flow/route.tcl 2>&1 | tee $(LOG)/5_2_route.log | { grep -E 'DRT-0199|Error' || true; }

# A stage with a retry script (the top's) may leave 5_3_eco_retry.txt for a
# route in a fresh session, at most twice.
$(BUILD)/5_3_eco.odb: $(STAMP)/eco.sha256
	@rm -f $@ $(BUILD)/5_3_eco_retry.txt
	$(RUN_OPENROAD) $(eco_script) 2>&1 | tee $(LOG)/5_3_eco.log | { grep -E '^(ECO|worst|tns|Error)|DRT-0199' || true; }
	$(if $(eco_retry_script),+@for try in 2 3; do test -f $(BUILD)/5_3_eco_retry.txt || break; \
	    ECO_TRY=$$try $(RUN_OPENROAD) $(eco_retry_script) 2>&1 | tee $(LOG)/5_3_eco_route$$try.log \
	        | { grep -E '^(ECO|worst|tns|Error)|DRT-0199' || true; } || exit 1; done)
	@test -f $@ || { echo "Error: the ECO stage wrote no $@"; exit 1; }

$(BUILD)/6_final.odb: $(STAMP)/final.sha256
	$(RUN_OPENROAD) flow/final.tcl 2>&1 | tee $(LOG)/6_final.log | { grep -E '^(total|area|utilization|Error)' || true; }
	$(if $(filter cauca_slice,$(LEVEL)),$(RUN_OPENROAD) flow/final_vt.tcl 2>&1 | tee $(LOG)/6_final_vt.log | { grep -E '^(Threshold|Error)' || true; })
	@head -4 $(BUILD)/reports/final_timing.txt

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# KLayout takes the DEF with the kit's cell layouts. Its technology file names
# the LEFs relative to the DEF's folder, so a run-time copy is made for the
# build folder. The SRAMs have no layout and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
GDS_CELLS    := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(GDS_LEFS) --reference-dir $(BUILD)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(LEVEL) \
	    -rd in_def=$(BUILD)/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG)/6_gds.log | { grep -E 'ERROR' || true; }

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: synth floorplan scan pdn global_place place cts global_route route eco final gds ci-place image clean-level

synth:        $(BUILD)/1_synth.v
floorplan:    $(BUILD)/2_1_floorplan.odb
scan:         $(BUILD)/2_2_scan.odb
pdn:          $(BUILD)/2_3_pdn.odb
global_place: $(BUILD)/3_1_global_place.odb
place:        $(BUILD)/3_place.odb
cts:          $(BUILD)/4_cts.odb
global_route: $(BUILD)/5_1_global_route.odb
route:        $(BUILD)/5_2_route.odb
eco:          $(BUILD)/5_3_eco.odb
final:        $(BUILD)/6_final.odb
gds:          $(BUILD)/6_final.gds

# The slice through global placement, with every check of the flow
ci-place: global_place

# Placed layout for the documents, flops coloured by unit
image: $(BUILD)/3_place.odb
	@mkdir -p doc/images
	IMAGE_WIDTH=430 IMAGE_FILE=doc/images/$(LEVEL)_place.png \
	    $(RUN_OPENROAD) flow/layout_image.tcl 2>&1 | tee $(LOG)/image.log | grep -E 'rgb|Error'

clean-level:
	rm -rf $(BUILD)

-include mk/*.mk

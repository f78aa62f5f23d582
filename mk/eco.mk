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

# ------------------------------------------------------------------------------
# Slice with the late change
# ------------------------------------------------------------------------------
# The patched RTL is synthesized by the flow's own script. The ECO stage
# then patches the frozen slice's routed database, and its outline, pins
# and macros stay. The files of the frozen slice are brought up to date
# first, by the release run's build.
ECO_SLICE       := build/cauca_slice_eco
ECO_START       ?= build/cauca_slice/6_final.odb
# The stage's routes, and so its result, depend on the thread count, so
# the stage runs on 6 threads, the thread count of its trials on the slice
# of a285d05, and the fix passes on 8. At those counts the stage repeats
# its result: two runs in two build folders wrote the same routed database
# (run record "Repeatable late change").
ECO_THREADS       ?= 8
ECO_STAGE_THREADS ?= 6
ECO_RTL         := $(addprefix $(ECO_SRC)/,$(RTL_cauca_slice))
ECO_SLICE_VIEWS := $(addprefix $(ECO_SLICE)/views/,cauca_slice.lef cauca_slice_SS.lib cauca_slice_TT.lib cauca_slice_FF.lib)

.PHONY: eco-slice eco-slice-files

# The frozen files enter through a stamp of their content, so that this
# part never rebuilds them and reruns only when they changed.
ECO_FROZEN  = $(ECO_START) build/cauca_slice/1_synth.v build/cauca_slice/scan_chains.txt $(VIEW_DIR)/cauca_slice.lef

$(ECO_SLICE)/frozen.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(ECO_FROZEN); do test -f $$file || { echo "Error: $$file is missing"; exit 1; }; done
	@sha256sum $(ECO_FROZEN) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-slice: eco-sources
	@$(build_slice)
	@$(build_views)
	@$(release_make) eco-slice-files

eco-slice-files: $(ECO_SLICE)/6_final.gds $(ECO_SLICE_VIEWS)

$(ECO_SLICE)/1_synth.v: $(ECO_DIR)/applied flow/synth.tcl flow/platform.tcl flow/cauca_slice.tcl
	@mkdir -p $(ECO_SLICE)/logs
	LEVEL=cauca_slice BUILD_DIR=$(ECO_SLICE) RTL_FILES="$(ECO_RTL)" \
	    $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(ECO_SLICE)/logs/1_synth.log > /dev/null
	@tail -1 $(ECO_SLICE)/reports/synth_cells.txt

$(ECO_SLICE)/netlist_frozen.odb: $(ECO_SLICE)/frozen.sha256 flow/eco_netlist.tcl
$(ECO_SLICE)/netlist_patched.odb: $(ECO_SLICE)/1_synth.v flow/eco_netlist.tcl
$(ECO_SLICE)/netlist_frozen.odb $(ECO_SLICE)/netlist_patched.odb:
	@mkdir -p $(ECO_SLICE)/logs
	ECO_TOP=cauca_slice ECO_NETLIST=$(if $(findstring frozen,$@),build/cauca_slice/1_synth.v,$(ECO_SLICE)/1_synth.v) ECO_NETLIST_DB=$@ \
	    $(RUN_OPENROAD) flow/eco_netlist.tcl 2>&1 | tee $(@:%.odb=%.log) | { grep -E '^(Netlist|Error)' || true; }

# The stage's scripts and settings enter through a stamp of their content
# too, so that a new date alone reruns nothing. The fix stage and the
# finishing session have a stamp of their own, so that a change to them
# alone does not rerun the ECO stage.
ECO_STAGE_INPUTS := flow/eco_change.tcl flow/eco_change_route.tcl flow/eco_route.tcl flow/eco_state.tcl eco/ties.tcl eco/rewires.tcl $(SESSION_SCRIPTS) \
                    flow/cauca_slice.tcl constraints/cauca_slice.sdc
ECO_FIX_INPUTS   := flow/eco_fix.tcl flow/eco_finish.tcl flow/eco_route.tcl flow/eco_state.tcl $(SESSION_SCRIPTS) \
                    flow/cauca_slice.tcl constraints/cauca_slice.sdc

$(ECO_SLICE)/stage.sha256 $(ECO_SLICE)/fix.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(if $(findstring fix,$(@F)),$(ECO_FIX_INPUTS),$(ECO_STAGE_INPUTS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The stage's own report is kept apart (eco_change_stage.txt), and the fix
# and finishing sessions append to a fresh copy of it. A first round that
# stopped with DRT-1231 leaves eco_change_retry.txt for a route in a fresh
# session (flow/eco_change_route.tcl), at most twice.
$(ECO_SLICE)/eco_change_routed.odb: $(ECO_SLICE)/frozen.sha256 $(ECO_SLICE)/netlist_frozen.odb $(ECO_SLICE)/netlist_patched.odb \
                                    $(ECO_SLICE)/stage.sha256
	@rm -f $@ $(ECO_SLICE)/eco_fix_routed.odb $(ECO_SLICE)/6_final.odb $(ECO_SLICE)/reports/eco_change_stage.txt \
	    $(ECO_SLICE)/eco_change_retry.txt
	LEVEL=cauca_slice BUILD_DIR=$(ECO_SLICE) FLOW_THREADS=$(ECO_STAGE_THREADS) ECO_START=$(ECO_START) \
	ECO_FROZEN_NETLIST=build/cauca_slice/1_synth.v ECO_PATCHED_NETLIST=$(ECO_SLICE)/1_synth.v \
	ECO_FROZEN_NETLIST_DB=$(ECO_SLICE)/netlist_frozen.odb ECO_PATCHED_NETLIST_DB=$(ECO_SLICE)/netlist_patched.odb \
	ECO_FROZEN_CHAINS=build/cauca_slice/scan_chains.txt ECO_FROZEN_LEF=$(VIEW_DIR)/cauca_slice.lef \
	    $(RUN_OPENROAD) flow/eco_change.tcl 2>&1 | tee $(ECO_SLICE)/logs/6_eco_change.log | { grep -E '^(ECO|Error)' || true; }
	@for try in 2 3; do test -f $(ECO_SLICE)/eco_change_retry.txt || break; \
	    LEVEL=cauca_slice BUILD_DIR=$(ECO_SLICE) FLOW_THREADS=$(ECO_STAGE_THREADS) ECO_START=$(ECO_START) ECO_TRY=$$try \
	    ECO_FROZEN_LEF=$(VIEW_DIR)/cauca_slice.lef \
	        $(RUN_OPENROAD) flow/eco_change_route.tcl 2>&1 | tee $(ECO_SLICE)/logs/6_eco_change_route$$try.log \
	        | { grep -E '^(ECO|Error)' || true; } || exit 1; done
	@test -f $@ || { echo "Error: the ECO stage wrote no routed database"; exit 1; }
	@cp $(ECO_SLICE)/reports/eco_change.txt $(ECO_SLICE)/reports/eco_change_stage.txt

# The fix stage runs in five sessions (ECO_FIX_PASSES), each on the one
# before's result (flow/eco_fix.tcl, ECO_FIX_PASS), and each pass is a
# target of its own, so that a pass added later runs on the kept result of
# the ones before. A pass takes the stage's report as the pass before it
# left it (reports/eco_change_NAME.txt) and appends its own lines. A pass
# whose route stopped with DRT-1231 leaves eco_change_retry.txt and is
# routed again in a fresh session (ECO_FIX_TRY), at most twice.
ECO_FIX_PASSES ?= 5
eco_fix_name    = $(if $(filter 1,$1),eco_fix,eco_fix$1)
ECO_FIX_LAST   := $(ECO_SLICE)/$(call eco_fix_name,$(ECO_FIX_PASSES))_routed.odb

# $1: pass, $2: its start, $3: its name
eco_fix_session = LEVEL=cauca_slice BUILD_DIR=$(ECO_SLICE) FLOW_THREADS=$(ECO_THREADS) ECO_START=$(ECO_START) ECO_FIX_PASS=$1 \
	ECO_FIX_DB=$2 ECO_FROZEN_LEF=$(VIEW_DIR)/cauca_slice.lef
define eco_fix_pass
	@rm -f $(ECO_SLICE)/$3_routed.odb $(ECO_SLICE)/eco_change_retry.txt $(ECO_SLICE)/6_final.odb
	@cp $(ECO_SLICE)/reports/$(if $(filter 1,$1),eco_change_stage,eco_change_$(call eco_fix_name,$(shell echo $$(($1 - 1))))).txt \
	    $(ECO_SLICE)/reports/eco_change.txt
	$(call eco_fix_session,$1,$2) $(RUN_OPENROAD) flow/eco_fix.tcl 2>&1 | tee $(ECO_SLICE)/logs/6_$3.log | { grep -E '^(ECO|Error)' || true; }
	@for try in 2 3; do test -f $(ECO_SLICE)/eco_change_retry.txt || break; \
	    $(call eco_fix_session,$1,$2) ECO_FIX_TRY=$$try $(RUN_OPENROAD) flow/eco_fix.tcl 2>&1 \
	        | tee $(ECO_SLICE)/logs/6_$3_route$$try.log | { grep -E '^(ECO|Error)' || true; }; done
	@test -f $(ECO_SLICE)/$3_routed.odb || { echo "Error: fix pass $1 wrote no routed database"; exit 1; }
	@cp $(ECO_SLICE)/reports/eco_change.txt $(ECO_SLICE)/reports/eco_change_$3.txt
endef

$(ECO_SLICE)/eco_fix_routed.odb: $(ECO_SLICE)/eco_change_routed.odb $(ECO_SLICE)/fix.sha256
	$(call eco_fix_pass,1,$<,eco_fix)

# Pass N of 2 and more, on the result of pass N-1
define eco_fix_rule
$$(ECO_SLICE)/eco_fix$1_routed.odb: $$(ECO_SLICE)/$$(call eco_fix_name,$2)_routed.odb
	$$(call eco_fix_pass,$1,$$<,eco_fix$1)
endef
$(foreach pass,$(shell seq 2 $(ECO_FIX_PASSES)),$(eval $(call eco_fix_rule,$(pass),$(shell echo $$(($(pass) - 1))))))

$(ECO_SLICE)/6_final.odb: $(ECO_FIX_LAST) $(ECO_SLICE)/fix.sha256
	@rm -f $@
	@cp $(ECO_SLICE)/reports/eco_change_$(call eco_fix_name,$(ECO_FIX_PASSES)).txt $(ECO_SLICE)/reports/eco_change.txt
	LEVEL=cauca_slice BUILD_DIR=$(ECO_SLICE) FLOW_THREADS=$(ECO_THREADS) ECO_START=$(ECO_START) \
	ECO_FINISH_DB=$< \
	    $(RUN_OPENROAD) flow/eco_finish.tcl 2>&1 | tee $(ECO_SLICE)/logs/6_eco_finish.log | { grep -E '^(ECO|Error)' || true; }
	@test -f $@ || { echo "Error: the ECO stage wrote no $@"; exit 1; }

$(ECO_SLICE)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(GDS_LEFS) --reference-dir $(ECO_SLICE)

$(ECO_SLICE)/6_final.gds: $(ECO_SLICE)/6_final.odb $(ECO_SLICE)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=cauca_slice \
	    -rd in_def=$(ECO_SLICE)/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(ECO_SLICE)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_SLICE)/logs/6_gds.log | { grep -E 'ERROR' || true; }

# Removed and moved start cells
# The [frozen] table of the slice ECO configuration excepts the start cells
# that the ECO stage removes, the frozen cones that the patched ones replace
# and the dropped registers, and the resized ones that legalization moves. make eco-frozen-except writes them from the
# stage's report into signoff/cauca_slice_eco_removed.toml, which is
# committed. A bracket becomes *, since the names are glob patterns.
ECO_REMOVED := signoff/cauca_slice_eco_removed.toml

.PHONY: eco-frozen-except
eco-frozen-except:
	@test -f $(ECO_SLICE)/reports/eco_change.txt || { echo "Error: no report of the ECO stage, run make eco-slice"; exit 1; }
	@{ echo "# =============================================================================="; \
	   echo "# cauca_slice_eco_removed.toml : start cells that the ECO stage removes or moves"; \
	   echo "# =============================================================================="; \
	   echo "# Written by make eco-frozen-except from $(ECO_SLICE)/reports/eco_change.txt"; \
	   echo "[frozen]"; \
	   echo "except = ["; \
	   awk '/^Cells (removed|moved):/ { listed = 1; next } /^Cells / { listed = 0 } \
	        listed && /^  / { name = $$1; gsub(/[][]/, "*", name); printf "    \"%s\",\n", name }' \
	       $(ECO_SLICE)/reports/eco_change.txt; \
	   echo "]"; } > $(ECO_REMOVED)
	@echo "$(ECO_REMOVED): $$(grep -c '^    "' $(ECO_REMOVED)) removed or moved start cells"

# Views of the changed slice, as the frozen slice's for the top
$(ECO_SLICE)/views/cauca_slice.lef: $(ECO_SLICE)/6_final.odb flow/slice_views.tcl
	@mkdir -p $(@D)
	VIEW=lef VIEW_DB=$< VIEW_OUT=$(@D) $(RUN_OPENROAD) flow/slice_views.tcl 2>&1 \
	    | tee $(@D)/lef.log | { grep -E '^(Abstract|Error)' || true; }

$(ECO_SLICE)/views/cauca_slice_%.lib: $(ECO_SLICE)/6_final.odb flow/slice_views.tcl constraints/cauca_slice.sdc
	@mkdir -p $(@D)
	VIEW=$* VIEW_DB=$< VIEW_OUT=$(@D) $(RUN_OPENROAD) flow/slice_views.tcl 2>&1 \
	    | tee $(@D)/$*.log | { grep -E '^(Timing model|Error)' || true; }

# ------------------------------------------------------------------------------
# Top reassembled with the changed slice
# ------------------------------------------------------------------------------
# The top's own cells and wires stay as in its frozen database. The changed
# slice must have the frozen abstract's outline and pins, which the top
# stage checks, and its views time the top again. The GDS merges the
# changed slice.
ECO_TOP := build/cauca_mshr_eco

.PHONY: eco-top eco-top-files

ECO_TOP_FROZEN  = build/cauca_mshr/6_final.odb build/cauca_mshr/6_final.spef $(VIEW_DIR)/cauca_slice.lef

$(ECO_TOP)/frozen.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(ECO_TOP_FROZEN); do test -f $$file || { echo "Error: $$file is missing"; exit 1; }; done
	@sha256sum $(ECO_TOP_FROZEN) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-top: eco-slice
	@$(build_views)
	@$(build_top)
	@$(release_make) eco-top-files

eco-top-files: $(ECO_TOP)/6_final.gds

# The stage's scripts and constraints enter through a stamp of their
# content, as the slice stage's do.
ECO_TOP_INPUTS := flow/eco_top.tcl $(SESSION_SCRIPTS) constraints/cauca_mshr.sdc constraints/cauca_mshr_eco.sdc

$(ECO_TOP)/stage.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_TOP_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/frozen.sha256 $(ECO_SLICE_VIEWS) $(ECO_TOP)/stage.sha256
	@mkdir -p $(ECO_TOP)/logs
	BUILD_DIR=$(ECO_TOP) FLOW_THREADS=$(ECO_THREADS) ECO_TOP_START=build/cauca_mshr \
	ECO_SLICE_VIEWS=$(ECO_SLICE)/views ECO_FROZEN_LEF=$(VIEW_DIR)/cauca_slice.lef \
	    $(RUN_OPENROAD) flow/eco_top.tcl 2>&1 | tee $(ECO_TOP)/logs/eco_top.log | { grep -E '^(ECO|Error)' || true; }
	@test -f $@ || { echo "Error: the top ECO stage wrote no $@"; exit 1; }

$(ECO_TOP)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(ECO_SLICE)/views/cauca_slice.lef
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(GDS_LEFS) $(ECO_SLICE)/views/cauca_slice.lef --reference-dir $(ECO_TOP)

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(ECO_TOP)/klayout.lyt $(ECO_SLICE)/6_final.gds
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=cauca_mshr \
	    -rd in_def=$(ECO_TOP)/6_final.def -rd in_files="$(GDS_CELLS) $(ECO_SLICE)/6_final.gds" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(ECO_TOP)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_TOP)/logs/6_gds.log | { grep -E 'ERROR' || true; }

# ------------------------------------------------------------------------------
# Own checks of the change
# ------------------------------------------------------------------------------
.PHONY: eco-flat-timing eco-scan-shift-cauca_slice eco-scan-shift-cauca_mshr

eco-flat-timing:
	FLAT_SDC=constraints/cauca_mshr_eco.sdc $(MAKE) --no-print-directory flat-timing FLAT_OUT=build/flat_timing_eco \
	    SLICE_NETLIST=$(ECO_SLICE)/6_final.v SLICE_SPEF=$(ECO_SLICE)/6_final.spef \
	    TOP_NETLIST=$(ECO_TOP)/6_final.v TOP_SPEF=$(ECO_TOP)/6_final.spef

eco-scan-shift-cauca_slice eco-scan-shift-cauca_mshr: eco-scan-shift-%:
	SCAN_WORK=build/scan_shift/$*_eco $(MAKE) --no-print-directory scan-shift LEVEL=$* \
	    SCAN_NETLIST=$(if $(filter cauca_slice,$*),$(ECO_SLICE),$(ECO_TOP))/6_final.v \
	    SCAN_CHAINS=$(if $(filter cauca_slice,$*),$(ECO_SLICE),build/cauca_mshr)/scan_chains.txt \
	    SCAN_SLICE_NETLIST=$(ECO_SLICE)/6_final.v SCAN_SLICE_CHAINS=$(ECO_SLICE)/scan_chains.txt

# ------------------------------------------------------------------------------
# Release and hand-off
# ------------------------------------------------------------------------------
RELEASE_PARTS += eco-slice eco-top eco-scan-shift-cauca_slice eco-scan-shift-cauca_mshr eco-flat-timing

# The ECO stage needs the frozen slice alone and runs beside the top flow
# (8 threads each), which takes it off the release run's longest chain; the
# slice's sign-off run waits for the top flow instead. The changed slice's
# sign-off follows the frozen slice's, and the reassembled top's follows the
# changed slice's, whose verdict its levels check reads, and may run beside
# the frozen top's.
release-eco-slice:                      release-flow-cauca_slice release-views
release-eco-top:                        release-eco-slice release-flow-cauca_mshr
release-signoff-cauca_slice_eco:        release-eco-slice release-signoff-cauca_slice
release-signoff-cauca_mshr_eco:         release-eco-top release-signoff-cauca_slice_eco
release-eco-scan-shift-cauca_slice:     release-eco-slice release-layout-metrics-cauca_slice
release-eco-scan-shift-cauca_mshr:      release-eco-top release-eco-scan-shift-cauca_slice release-layout-metrics-faults
release-eco-flat-timing:                release-eco-top release-eco-scan-shift-cauca_mshr

.PHONY: release-eco-slice release-eco-top release-eco-scan-shift-cauca_slice release-eco-scan-shift-cauca_mshr release-eco-flat-timing

release-eco-slice release-eco-top:
	$(call release_part,$(@:release-%=%),build,$(release_make) $(@:release-%=%))

release-eco-scan-shift-cauca_slice release-eco-scan-shift-cauca_mshr release-eco-flat-timing:
	$(call release_part,$(@:release-%=%),check,$(release_make) $(@:release-%=%))

HANDOFF_BLOCKS += cauca_slice_eco
HANDOFF_TOPS   += cauca_mshr_eco

handoff_cauca_slice_eco_module   := cauca_slice
handoff_cauca_slice_eco_build    := $(ECO_SLICE)
handoff_cauca_slice_eco_views    := $(ECO_SLICE)/views
handoff_cauca_slice_eco_sdc      := constraints/cauca_slice.sdc
handoff_cauca_slice_eco_config   := signoff/cauca_slice_eco.toml
handoff_cauca_slice_eco_database := $(ECO_SLICE)/6_final.odb

handoff_cauca_mshr_eco_module    := cauca_mshr
handoff_cauca_mshr_eco_build     := $(ECO_TOP)

handoff-inputs: eco-top

# ==============================================================================
# handoff.mk : views, netlists, parasitics and GDS for chip assembly
# ==============================================================================
HANDOFF_OUT     := build/handoff
HANDOFF_LOGS    := $(HANDOFF_OUT)/logs
HANDOFF_THREADS := 4

# ------------------------------------------------------------------------------
# Blocks and tops
# ------------------------------------------------------------------------------
# A hardened block hands over its abstract, timing models, netlist,
# parasitics, constraints by mode, GDS and port budgets, and a top its GDS.
# Other makefiles add theirs to HANDOFF_BLOCKS or HANDOFF_TOPS with the same
# variables, and the goals that build them as prerequisites of
# handoff-inputs.
HANDOFF_BLOCKS += cauca_slice
HANDOFF_TOPS   += cauca_mshr

handoff_cauca_slice_module := cauca_slice
handoff_cauca_slice_build  := build/cauca_slice
handoff_cauca_slice_views  := build/cauca_slice/views
handoff_cauca_slice_sdc    := constraints/cauca_slice.sdc
handoff_cauca_slice_config := signoff/cauca_slice.toml

handoff_cauca_mshr_module  := cauca_mshr
handoff_cauca_mshr_build   := build/cauca_mshr

# The release run's builds bring both levels and the slice views from its
# final database up to date, and do nothing where they are.
.PHONY: handoff-inputs
handoff-inputs:
	@$(build_slice)
	@$(build_views)
	@$(build_top)

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------
# The timer reads the committed SDC on the routed block, with its clock tree
# and extracted parasitics, and writes what it read. Every corner is loaded,
# so that each port delay refers to the register nearest the mean clock
# arrival at every corner, as sign-off chooses it.
define handoff_sdc_script
source flow/platform.tcl
source flow/checks.tcl
source $$platform_dir/liberty_suppressions.tcl
suppress_message STA 1140
set_thread_count $$::env(HANDOFF_THREADS)

define_corners ss tt ff
foreach corner {ss tt ff} {
    foreach lib [concat [corner_libs $$corner] $$macro_libs] {
        read_liberty -corner $$corner $$lib
    }
}
read_db $$::env(HANDOFF_DB)
foreach corner {ss tt ff} {
    read_spef -corner $$corner $$::env(HANDOFF_SPEF)
}

set ::clock_tree_built 1
set ::MODE $$::env(MODE)
read_constraints $$::env(HANDOFF_SDC)
write_sdc -no_timestamp $$::env(HANDOFF_OUTPUT)
puts "Constraints: mode $$::MODE written to $$::env(HANDOFF_OUTPUT)"
endef

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# One row for each signal pin of the abstract and each mode. For each key,
# the first [[timing.port]] entry whose name and modes match binds, the
# included limits' entries ahead of the configuration's own.
define handoff_budgets_script
import fnmatch, re, sys, tomllib

config_path, lef_path = sys.argv[1:3]
with open(config_path, "rb") as file:
    config = tomllib.load(file)
includes = config.get("include", [])
entries = []
for path in [includes] if isinstance(includes, str) else includes:
    with open(path, "rb") as file:
        entries += tomllib.load(file).get("timing", {}).get("port", [])
entries += config.get("timing", {}).get("port", [])
modes = [mode["name"] for mode in config.get("mode", [])] or ["func"]

with open(lef_path) as file:
    pins = re.findall(r"^  PIN (\S+)\s+DIRECTION (\w+) ;\s+USE (\w+) ;", file.read(), re.M)
if not pins:
    sys.exit(f"{lef_path}: no pins found")

def bound(pin, mode, key):
    for entry in entries:
        if key in entry and fnmatch.fnmatchcase(pin, entry["name"]) and mode in entry.get("modes", modes):
            return entry[key], entry["name"]
    return None, None

print("pin,direction,mode,min_ns,max_ns,driver,load_ff,entry")
for pin, direction, use in pins:
    if use in ("POWER", "GROUND"):
        continue
    for mode in modes:
        window, name = bound(pin, mode, "input_ns" if direction == "INPUT" else "output_ns")
        driver, _ = bound(pin, mode, "driver")
        load, _ = bound(pin, mode, "load_ff")
        low, high = window if window else ("", "")
        print(f"{pin},{direction.lower()},{mode},{low},{high},{driver or ''},{'' if load is None else load},{name or ''}")
endef

# ------------------------------------------------------------------------------
# Files of a block and of a top
# ------------------------------------------------------------------------------
# ASAP7's extraction rules hold one RC corner, so the final stage's single
# extraction stands for SS, TT and FF, as it does in sign-off. The timing
# models are the ones that the top was built and signed off with.
handoff_module = $(or $(handoff_$*_module),$*)
handoff_dir    = $(HANDOFF_OUT)/$*

handoff-block-%: export HANDOFF_SDC_SCRIPT = $(handoff_sdc_script)
handoff-block-%: export HANDOFF_BUDGETS_SCRIPT = $(handoff_budgets_script)

handoff-block-%:
	@test -n "$(handoff_$*_build)" || { echo "Error: hand-off block $* names no build folder"; exit 1; }
	@rm -rf $(handoff_dir) && mkdir -p $(handoff_dir) $(HANDOFF_LOGS)
	cp $(handoff_$*_views)/$(handoff_module).lef $(handoff_dir)/
	cp $(foreach corner,SS TT FF,$(handoff_$*_views)/$(handoff_module)_$(corner).lib) $(handoff_dir)/
	cp $(handoff_$*_build)/6_final.v $(handoff_dir)/$(handoff_module).v
	cp $(handoff_$*_build)/6_final.gds $(handoff_dir)/$(handoff_module).gds
	$(if $(handoff_$*_database),cp $(handoff_$*_database) $(handoff_dir)/$(handoff_module).odb)
	cp $(handoff_$*_build)/6_final.spef $(handoff_dir)/$(handoff_module)_SS.spef
	ln -f $(handoff_dir)/$(handoff_module)_SS.spef $(handoff_dir)/$(handoff_module)_TT.spef
	ln -f $(handoff_dir)/$(handoff_module)_SS.spef $(handoff_dir)/$(handoff_module)_FF.spef
	@printf '%s\n' "$$HANDOFF_SDC_SCRIPT" > $(HANDOFF_LOGS)/$*_sdc.tcl
	@for mode in func shift; do \
	    HANDOFF_DB=$(handoff_$*_build)/6_final.odb HANDOFF_SPEF=$(handoff_$*_build)/6_final.spef \
	    HANDOFF_SDC=$(handoff_$*_sdc) HANDOFF_OUTPUT=$(handoff_dir)/$(handoff_module)_$$mode.sdc \
	    HANDOFF_THREADS=$(HANDOFF_THREADS) MODE=$$mode \
	        $(OPENROAD) -no_init -exit $(HANDOFF_LOGS)/$*_sdc.tcl > $(HANDOFF_LOGS)/$*_$$mode.log 2>&1 \
	        || { echo "Error: constraints of mode $$mode, see $(HANDOFF_LOGS)/$*_$$mode.log"; exit 1; }; \
	    grep '^Constraints:' $(HANDOFF_LOGS)/$*_$$mode.log; \
	done
	python3 -c "$$HANDOFF_BUDGETS_SCRIPT" $(handoff_$*_config) $(handoff_dir)/$(handoff_module).lef \
	    > $(handoff_dir)/$(handoff_module)_port_budgets.csv

handoff-top-%:
	@test -n "$(handoff_$*_build)" || { echo "Error: hand-off top $* names no build folder"; exit 1; }
	@rm -rf $(handoff_dir) && mkdir -p $(handoff_dir)
	cp $(handoff_$*_build)/6_final.gds $(handoff_dir)/$(handoff_module).gds

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
.PHONY: handoff
handoff: handoff-inputs
	@rm -rf $(HANDOFF_OUT) && mkdir -p $(HANDOFF_LOGS)
	@$(release_make) $(addprefix handoff-block-,$(HANDOFF_BLOCKS)) $(addprefix handoff-top-,$(HANDOFF_TOPS))
	@{ echo "Hand-off of commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ', with local changes'), written $$(date '+%F %T')"; \
	   echo; \
	   echo "Each block folder holds, for the routed block NAME:"; \
	   echo "  NAME.lef                   abstract"; \
	   echo "  NAME_SS.lib, _TT, _FF      timing models, one corner a session, from the constraints as the flow reads"; \
	   echo "                             them (scan_en free), the clock port without a driving cell"; \
	   echo "  NAME.v                     netlist"; \
	   echo "  NAME_SS.spef, _TT, _FF     extracted parasitics, one extraction for all three corners, since the"; \
	   echo "                             kit's extraction rules hold one RC corner"; \
	   echo "  NAME_func.sdc, _shift      constraints by mode as the timer read them on the routed block"; \
	   echo "  NAME.gds                   layout"; \
	   echo "  NAME_port_budgets.csv      budget of each pin and mode from the sign-off configuration, in ns"; \
	   echo "  NAME.odb                   routed database, where the block names one (an ECO's)"; \
	   echo "Each top folder holds the top's layout, NAME.gds."; \
	   echo; \
	   cd $(HANDOFF_OUT) && find . -type f ! -name MANIFEST.txt ! -path './logs/*' | sort | xargs sha256sum; \
	 } > $(HANDOFF_OUT)/MANIFEST.txt
	@echo "Hand-off: $(HANDOFF_BLOCKS) $(HANDOFF_TOPS) in $(HANDOFF_OUT), listed in $(HANDOFF_OUT)/MANIFEST.txt"

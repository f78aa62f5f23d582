# ==============================================================================
# measure.mk : flat timing and layout measurements, with planted faults
# ==============================================================================
MEASURE_THREADS := 3
STA_SESSION      = sta -no_init -no_splash -threads $(MEASURE_THREADS) -exit

.PHONY: flat-timing flat-timing-faults layout-metrics layout-metrics-faults

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
# The final netlists and extracted SPEF of both levels, by default. Each mode
# and corner is timed in a session of its own, and the summary is written
# even when a session fails. sta reads its script as it runs, so the script
# must not be edited while a session is running.
FLAT_OUT       ?= build/flat_timing
FLAT_SESSIONS  := func_ss func_ff shift_ss shift_ff
SLICE_NETLIST  ?= build/cauca_slice/6_final.v
SLICE_SPEF     ?= build/cauca_slice/6_final.spef
TOP_NETLIST    ?= build/cauca_mshr/6_final.v
TOP_SPEF       ?= build/cauca_mshr/6_final.spef
FLAT_INPUTS     = SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SPEF=$(SLICE_SPEF) \
                  TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF)

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	    $(FLAT_INPUTS) FLAT_OUT=$(FLAT_OUT) MODE=$${session%_*} CORNER=$${session#*_} \
	        $(STA_SESSION) scripts/flat_timing.tcl > $(FLAT_OUT)/$$session.log 2>&1 || status=1; \
	    grep -E '^(Flat timing [a-z]|Error)' $(FLAT_OUT)/$$session.log || echo "$$session: no result, see $(FLAT_OUT)/$$session.log"; \
	done; \
	FLAT_OUT=$(FLAT_OUT) $(STA_SESSION) scripts/flat_timing_summary.tcl || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Flat timing faults
# ------------------------------------------------------------------------------
# Each case must stop the check with its own message. The budget case times
# one whole session, so it takes as long as a corner of flat-timing.
FLAT_FAULTS ?= build/flat_timing/faults

flat-timing-faults:
	@rm -rf $(FLAT_FAULTS) && mkdir -p $(FLAT_FAULTS)
	@if $(FLAT_INPUTS) SLICE_SPEF=$(FLAT_FAULTS)/missing.spef FLAT_OUT=$(FLAT_FAULTS)/missing MODE=func CORNER=ss \
	    $(STA_SESSION) scripts/flat_timing.tcl > $(FLAT_FAULTS)/missing.log 2>&1; then \
	    echo "flat timing ran without the slice SPEF"; exit 1; fi
	@grep -q '^Error: input slice_spef' $(FLAT_FAULTS)/missing.log || { echo "missing SPEF not reported"; exit 1; }
	@echo "missing SPEF: caught"
	@test -r $(TOP_NETLIST) || { echo "no top netlist $(TOP_NETLIST) to break"; exit 1; }
	@sed -f tests/cases/flat_timing_broken_link.sed $(TOP_NETLIST) > $(FLAT_FAULTS)/broken_link.v
	@if $(FLAT_INPUTS) TOP_NETLIST=$(FLAT_FAULTS)/broken_link.v FLAT_OUT=$(FLAT_FAULTS)/link MODE=func CORNER=ss \
	    $(STA_SESSION) scripts/flat_timing.tcl > $(FLAT_FAULTS)/link.log 2>&1; then \
	    echo "flat timing linked a broken netlist"; exit 1; fi
	@for text in '2 instances have no Liberty cell or module' 'u_slice2 (cauca_slice_missing)' '(INVx2_ASAP7_75t_Q)'; do \
	    grep '^Error: ' $(FLAT_FAULTS)/link.log | grep -qF "$$text" || { echo "broken link not reported: $$text"; exit 1; }; done
	@echo "broken link: caught"
	@test -r $(TOP_SPEF) || { echo "no top SPEF $(TOP_SPEF) to break"; exit 1; }
	@sed -f tests/cases/flat_timing_bad_spef.sed $(TOP_SPEF) > $(FLAT_FAULTS)/bad_spef.spef
	@if $(FLAT_INPUTS) TOP_SPEF=$(FLAT_FAULTS)/bad_spef.spef FLAT_OUT=$(FLAT_FAULTS)/spef MODE=func CORNER=ss \
	    $(STA_SESSION) scripts/flat_timing.tcl > $(FLAT_FAULTS)/spef.log 2>&1; then \
	    echo "flat timing read a SPEF with a net that matches nothing"; exit 1; fi
	@grep -q '^Error: top SPEF: warnings [0-9]*, the first: Warning 1650: .* net no_such_net not found' $(FLAT_FAULTS)/spef.log || { echo "SPEF warning not reported"; exit 1; }
	@echo "SPEF name that matches nothing: caught"
	@if $(FLAT_INPUTS) FLAT_SDC=tests/cases/flat_timing_bad_name.sdc FLAT_OUT=$(FLAT_FAULTS)/sdc MODE=func CORNER=ss \
	    $(STA_SESSION) scripts/flat_timing.tcl > $(FLAT_FAULTS)/sdc.log 2>&1; then \
	    echo "flat timing read an SDC with a warning"; exit 1; fi
	@grep -q '^Error: SDC: warnings 1, the first: .*no_such_port' $(FLAT_FAULTS)/sdc.log || { echo "SDC warning not reported"; exit 1; }
	@echo "SDC warning: caught"
	@if $(FLAT_INPUTS) FLAT_SDC=tests/cases/flat_timing_slice_reference.sdc FLAT_OUT=$(FLAT_FAULTS)/reference MODE=func CORNER=ss \
	    $(STA_SESSION) scripts/flat_timing.tcl > $(FLAT_FAULTS)/reference.log 2>&1; then \
	    echo "flat timing counted port delays from a slice register"; exit 1; fi
	@grep -q '^Error: reference pin u_slice0/evt_miss_reg/CLK lies in a slice' $(FLAT_FAULTS)/reference.log \
	    || { echo "slice reference pin not reported"; exit 1; }
	@echo "reference pin in a slice: caught"
	@mkdir -p $(FLAT_FAULTS)/record/func_ss
	@cp tests/cases/flat_timing_bad_record.txt $(FLAT_FAULTS)/record/func_ss/results.txt
	@if FLAT_OUT=$(FLAT_FAULTS)/record FLAT_SESSIONS=func_ss $(STA_SESSION) scripts/flat_timing_summary.tcl \
	    > $(FLAT_FAULTS)/record.log 2>&1; then \
	    echo "summary passed an unreadable record"; exit 1; fi
	@grep -q "^ERROR .*results.txt line [0-9]*: cannot read 'hold wns" $(FLAT_FAULTS)/record.log \
	    || { echo "unreadable record line not reported"; exit 1; }
	@echo "unreadable record: caught"
	@$(FLAT_INPUTS) FLAT_BUDGETS=tests/cases/flat_timing_tight_budget.toml FLAT_OUT=$(FLAT_FAULTS)/budget MODE=func CORNER=ss \
	    $(STA_SESSION) scripts/flat_timing.tcl > $(FLAT_FAULTS)/budget.log 2>&1 \
	    || { echo "budget session failed, see $(FLAT_FAULTS)/budget.log"; exit 1; }
	@if FLAT_OUT=$(FLAT_FAULTS)/budget FLAT_SESSIONS=func_ss $(STA_SESSION) scripts/flat_timing_summary.tcl \
	    > $(FLAT_FAULTS)/budget_summary.log 2>&1; then \
	    echo "summary passed a port over budget"; exit 1; fi
	@for slice in u_slice0 u_slice1 u_slice2 u_slice3; do \
	    grep -q "^$$slice  *req_valid  *input " $(FLAT_FAULTS)/budget/func_ss/ports_over.txt \
	        || { echo "req_valid of $$slice not flagged over budget"; exit 1; }; done
	@grep -q '^MISS  4 slice port findings over budget' $(FLAT_FAULTS)/budget_summary.log \
	    || { echo "over-budget ports not in the verdict"; exit 1; }
	@echo "tightened budget: caught"
	@echo "flat timing check caught every planted fault"

# ------------------------------------------------------------------------------
# Layout measurements
# ------------------------------------------------------------------------------
# The final database and its SPEF by default; DATABASE and SPEF override.
MEASURE_OUT ?= build/measure/$(LEVEL)

layout-metrics:
	@mkdir -p $(MEASURE_OUT)
	@$(if $(DATABASE),DATABASE=$(DATABASE)) $(if $(SPEF),SPEF=$(SPEF)) MEASURE_OUT=$(MEASURE_OUT) \
	    openroad -no_init -exit -threads $(MEASURE_THREADS) scripts/layout_metrics.tcl 2>&1 \
	    | tee $(MEASURE_OUT)/layout_metrics.log | grep -E '^(PASS|FAIL|INFO|LAYOUT METRICS)'

# ------------------------------------------------------------------------------
# Layout measurement faults
# ------------------------------------------------------------------------------
# The latest database of each level is copied first, since a flow run may
# rewrite it meanwhile.
MEASURE_FAULTS := build/measure/faults
latest_database = $(firstword $(wildcard $(addprefix build/$(1)/, \
                      6_final.odb 5_2_route.odb 5_1_global_route.odb 4_cts.odb 3_place.odb)))

layout-metrics-faults:
	@rm -rf $(MEASURE_FAULTS) && mkdir -p $(MEASURE_FAULTS)
	@if LEVEL=cauca_slice DATABASE=$(MEASURE_FAULTS)/missing.odb MEASURE_OUT=$(MEASURE_FAULTS)/missing \
	    openroad -no_init -exit -threads $(MEASURE_THREADS) scripts/layout_metrics.tcl > $(MEASURE_FAULTS)/missing.log 2>&1; then \
	    echo "layout measurements ran without a database"; exit 1; fi
	@grep -q '^FAIL  input .*missing.odb does not exist' $(MEASURE_FAULTS)/missing.log || { echo "missing database not reported"; exit 1; }
	@echo "missing database: caught"
	@test -n "$(call latest_database,cauca_slice)" || { echo "no slice database to plant faults in"; exit 1; }
	@cp $(call latest_database,cauca_slice) $(MEASURE_FAULTS)/slice.odb
	@if LEVEL=cauca_slice DATABASE=$(MEASURE_FAULTS)/slice.odb SPEF=$(MEASURE_FAULTS)/missing.spef MEASURE_OUT=$(MEASURE_FAULTS)/spef \
	    openroad -no_init -exit -threads $(MEASURE_THREADS) scripts/layout_metrics.tcl > $(MEASURE_FAULTS)/spef.log 2>&1; then \
	    echo "layout measurements ran without their SPEF"; exit 1; fi
	@grep -q '^FAIL  input .*missing.spef does not exist' $(MEASURE_FAULTS)/spef.log || { echo "missing SPEF not reported"; exit 1; }
	@echo "missing SPEF: caught"
	@if LEVEL=cauca_slice DATABASE=$(MEASURE_FAULTS)/slice.odb FAULTS=tests/cases/layout_metrics_faults.tcl MEASURE_OUT=$(MEASURE_FAULTS)/slice \
	    openroad -no_init -exit -threads $(MEASURE_THREADS) scripts/layout_metrics.tcl > $(MEASURE_FAULTS)/slice.log 2>&1; then \
	    echo "layout measurements passed a slice with planted faults"; exit 1; fi
	@for item in outline/aspect utilization slvt/count macros/channels; do \
	    grep -q "^FAIL  $$item " $(MEASURE_FAULTS)/slice.log || { echo "planted fault not seen: $$item"; exit 1; }; done
	@echo "slice outline, utilization, SLVT share and channel: caught"
	@test -n "$(call latest_database,cauca_mshr)" || { echo "no top database to plant faults in"; exit 1; }
	@cp $(call latest_database,cauca_mshr) $(MEASURE_FAULTS)/top.odb
	@if LEVEL=cauca_mshr DATABASE=$(MEASURE_FAULTS)/top.odb FAULTS=tests/cases/layout_metrics_top_faults.tcl MEASURE_OUT=$(MEASURE_FAULTS)/top \
	    openroad -no_init -exit -threads $(MEASURE_THREADS) scripts/layout_metrics.tcl > $(MEASURE_FAULTS)/top.log 2>&1; then \
	    echo "layout measurements passed a top with a planted fault"; exit 1; fi
	@grep -q '^FAIL  macros/channels ' $(MEASURE_FAULTS)/top.log || { echo "planted fault not seen: top macros/channels"; exit 1; }
	@echo "top channel between partitions: caught"
	@echo "layout measurements caught every planted fault"

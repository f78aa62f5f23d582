# ==============================================================================
# release.mk : release run of both levels and every check
# ==============================================================================
RELEASE_OUT   := build/signoff
RELEASE_LOGS  := $(RELEASE_OUT)/logs
RELEASE_JOBS  := 4
SIGNOFF_CORES := 6
# signoff refuses --record beside --release, since a release compares its
# figures with the record: the record is written by runs of their own.
SIGNOFF_FLAGS := --release

# ------------------------------------------------------------------------------
# Builds
# ------------------------------------------------------------------------------
# Each level names its own sources, since the parent make exports RTL_FILES,
# and takes its router pass limit from top.mk alone, which a top-level
# parent exports. The flows keep the eight threads of the recorded runs,
# because a run repeats exactly only at the same thread count. The top takes
# the routed slice's views and GDS, never an earlier database or empty
# slices.
RELEASE_FLOW_THREADS := 8
SLICE_FINAL_DB       := build/cauca_slice/6_final.odb

release_make = $(MAKE) -j1 --no-print-directory
release_flow = env -u ROUTE_END_ITERATION FLOW_THREADS=$(RELEASE_FLOW_THREADS) $(release_make)

build_slice  = $(release_flow) gds LEVEL=cauca_slice RTL_FILES="$(RTL_cauca_slice)"
build_views  = $(release_make) views VIEW_DB=$(SLICE_FINAL_DB)
build_top    = $(release_flow) gds LEVEL=cauca_mshr RTL_FILES="$(RTL_cauca_mshr)" \
                   VIEW_DB=$(SLICE_FINAL_DB) SLICE_GDS_EMPTY=

# ------------------------------------------------------------------------------
# Parts
# ------------------------------------------------------------------------------
# Every sign-off configuration is run, each into its own folder under
# build/signoff. Other makefiles add their parts to RELEASE_PARTS with a
# rule release-PART each, and name the parts that build a configuration's
# inputs as prerequisites of release-signoff-NAME. A configuration without
# them fails.
# The limits files and the ECO slice's list of removed start cells are
# parts that configurations include, not configurations.
RELEASE_CONFIGS := $(basename $(notdir $(filter-out %.limits.toml %_removed.toml,$(wildcard signoff/*.toml))))

RELEASE_PARTS += flow-cauca_slice views flow-cauca_mshr signoff-cauca_slice signoff-cauca_mshr \
                 $(addprefix signoff-,$(filter-out cauca_slice cauca_mshr,$(RELEASE_CONFIGS))) \
                 xcheck check-floorplan check-floorplan-faults \
                 scan-shift-cauca_slice layout-metrics-cauca_slice \
                 flat-timing flat-timing-faults scan-shift-cauca_mshr scan-shift-faults \
                 layout-metrics-cauca_mshr layout-metrics-faults

# A part's output goes to its log, and its result with start and end time to
# its record. A build part that fails stops the parts that need it. A check
# part lets the others go on whatever its result, which only a sign-off
# verdict of SIGNOFF PASS or an exit status of 0 makes a pass.
define release_part
@echo "$1: started"
@start=$$(date +%s); status=0; \
{ $3; } > $(RELEASE_LOGS)/$1.log 2>&1 < /dev/null || status=$$?; \
verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(RELEASE_LOGS)/$1.log | tail -n 1); \
last=$$(grep -Ev '^[[:space:]]*$$|^(make(\[[0-9]+\])?|[^ :]+:[0-9]+): (warning:|\*\*\*)' $(RELEASE_LOGS)/$1.log | tail -n 1 | cut -c1-160); \
case "$2:$$status:$$verdict" in \
    signoff:0:"SIGNOFF PASS"*) result=PASS; last=$$verdict ;; \
    signoff:*:SIGNOFF*)        result=$$(echo "$$verdict" | cut -d' ' -f2); last=$$verdict ;; \
    *:0:*)                     result=PASS ;; \
    *)                         result=FAIL ;; \
esac; \
echo "$$result|$$start|$$(date +%s)|$$status|$${last:-exit status $$status}" > $(RELEASE_LOGS)/$1.record; \
echo "$1: $$result, see $(RELEASE_LOGS)/$1.log"; \
[ "$2" != build ] || [ $$result = PASS ]
endef

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
# The top flow runs beside the late change's ECO stage (mk/eco.mk), and the
# slice's sign-off waits for the top flow, so that two 8-thread stages, or
# one of them with a sign-off run (6 cores) and a check (3 or 4 threads),
# share the 15 cores. The top's sign-off waits for the slice's, since its
# levels check reads the slice's verdict. The checks of each level follow
# one another.
release-views:                      release-flow-cauca_slice
release-flow-cauca_mshr:            release-views
release-signoff-cauca_slice:        release-flow-cauca_slice release-flow-cauca_mshr
release-signoff-cauca_mshr:         release-flow-cauca_mshr release-signoff-cauca_slice
release-check-floorplan:            release-signoff-cauca_slice
release-check-floorplan-faults:     release-check-floorplan
release-scan-shift-cauca_slice:     release-check-floorplan-faults
release-layout-metrics-cauca_slice: release-scan-shift-cauca_slice
release-flat-timing:                release-flow-cauca_mshr
release-flat-timing-faults:         release-flat-timing
release-scan-shift-cauca_mshr:      release-flat-timing-faults
release-scan-shift-faults:          release-scan-shift-cauca_mshr
release-layout-metrics-cauca_mshr:  release-scan-shift-faults
release-layout-metrics-faults:      release-layout-metrics-cauca_mshr

# ------------------------------------------------------------------------------
# Build parts
# ------------------------------------------------------------------------------
.PHONY: release-flow-cauca_slice release-views release-flow-cauca_mshr

release-flow-cauca_slice:
	$(call release_part,flow-cauca_slice,build,$(build_slice))

release-views:
	$(call release_part,views,build,$(build_views))

release-flow-cauca_mshr:
	$(call release_part,flow-cauca_mshr,build,$(build_top))

# ------------------------------------------------------------------------------
# Sign-off parts
# ------------------------------------------------------------------------------
define signoff_part
.PHONY: release-signoff-$1
release-signoff-$1:
	$$(call release_part,signoff-$1,signoff,$$(if $$^,signoff run signoff/$1.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(RELEASE_OUT)/$1,echo "no part builds the inputs of signoff/$1.toml"; false))
endef
$(foreach config,$(RELEASE_CONFIGS),$(eval $(call signoff_part,$(config))))

# ------------------------------------------------------------------------------
# Check parts
# ------------------------------------------------------------------------------
release_checks := xcheck check-floorplan check-floorplan-faults flat-timing flat-timing-faults \
                  scan-shift-faults layout-metrics-faults
release_levels := scan-shift-cauca_slice scan-shift-cauca_mshr layout-metrics-cauca_slice layout-metrics-cauca_mshr
.PHONY: $(addprefix release-,$(release_checks) $(release_levels))

$(addprefix release-,$(release_checks)):
	$(call release_part,$(@:release-%=%),check,$(release_make) $(@:release-%=%))

$(addprefix release-,$(release_levels)):
	$(call release_part,$(@:release-%=%),check,$(release_make) $(subst -cauca, LEVEL=cauca,$(@:release-%=%)))

# ------------------------------------------------------------------------------
# Release run
# ------------------------------------------------------------------------------
# Every part runs even when others fail, and a part that could not run,
# because a part that it needs failed, counts as failed. The summary lists
# each part's result, start and end, and its last line or verdict.
.PHONY: signoff
signoff:
	@rm -rf $(RELEASE_LOGS) && mkdir -p $(RELEASE_LOGS) && date +%s > $(RELEASE_LOGS)/start
	-@$(MAKE) -k -j $(RELEASE_JOBS) --no-print-directory $(addprefix release-,$(RELEASE_PARTS))
	@{ echo "Release run of commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ', with local changes')"; \
	   echo "Started $$(date -d @$$(cat $(RELEASE_LOGS)/start) '+%F %T'), ended $$(date '+%F %T')"; \
	   echo; \
	   printf '%-28s %-7s %-19s  %-19s  %7s  %s\n' Part Result Start End Minutes Detail; \
	   failed=0; \
	   for part in $(RELEASE_PARTS); do \
	       if [ -f $(RELEASE_LOGS)/$$part.record ]; then \
	           IFS='|' read -r result start end status last < $(RELEASE_LOGS)/$$part.record; \
	           printf '%-28s %-7s %-19s  %-19s  %7d  %s\n' $$part $$result "$$(date -d @$$start '+%F %T')" \
	               "$$(date -d @$$end '+%F %T')" $$(( (end - start + 30) / 60 )) "$$last"; \
	       else \
	           result=FAIL; \
	           printf '%-28s %-7s %-19s  %-19s  %7s  %s\n' $$part FAIL - - - "not run, a part that it needs failed"; \
	       fi; \
	       [ $$result = PASS ] || failed=$$((failed + 1)); \
	   done; \
	   echo; \
	   if [ $$failed = 0 ]; then echo "RELEASE PASS: all $(words $(RELEASE_PARTS)) parts passed"; \
	   else echo "RELEASE FAIL: $$failed of $(words $(RELEASE_PARTS)) parts did not pass"; fi; \
	 } > $(RELEASE_OUT)/summary.txt
	@cat $(RELEASE_OUT)/summary.txt
	@grep -q '^RELEASE PASS' $(RELEASE_OUT)/summary.txt

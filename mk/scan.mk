# ==============================================================================
# scan.mk : scan shift simulation at both levels
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# SCAN_DIR holds one folder per level with 6_final.v and scan_chains.txt.
# scan-shift-netlists writes such a tree from the latest databases, for use
# before the final netlists exist.
SCAN_DIR           ?= build
SCAN_NETLIST       ?= $(SCAN_DIR)/$(LEVEL)/6_final.v
SCAN_CHAINS        ?= $(SCAN_DIR)/$(LEVEL)/scan_chains.txt
SCAN_SLICE_NETLIST ?= $(SCAN_DIR)/cauca_slice/6_final.v
SCAN_SLICE_CHAINS  ?= $(SCAN_DIR)/cauca_slice/scan_chains.txt
SCAN_TOP_NETLIST   ?= $(SCAN_DIR)/cauca_mshr/6_final.v
SCAN_TOP_CHAINS    ?= $(SCAN_DIR)/cauca_mshr/scan_chains.txt

SCAN_DEV           := build/scan_shift/dev
SCAN_DATABASES     := 6_final.odb 5_2_route.odb 5_1_global_route.odb 4_cts.odb 3_place.odb

.PHONY: scan-shift scan-shift-faults scan-shift-netlists

# ------------------------------------------------------------------------------
# Shift through every chain of one level
# ------------------------------------------------------------------------------
scan-shift:
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) \
	SCAN_SLICE_NETLIST=$(SCAN_SLICE_NETLIST) SCAN_SLICE_CHAINS=$(SCAN_SLICE_CHAINS) \
	    scripts/scan_shift.sh $(LEVEL)

# ------------------------------------------------------------------------------
# Planted faults, which the check must report
# ------------------------------------------------------------------------------
scan-shift-faults:
	SCAN_SLICE_NETLIST=$(SCAN_SLICE_NETLIST) SCAN_SLICE_CHAINS=$(SCAN_SLICE_CHAINS) \
	SCAN_TOP_NETLIST=$(SCAN_TOP_NETLIST) SCAN_TOP_CHAINS=$(SCAN_TOP_CHAINS) \
	    scripts/scan_shift_faults.sh

# ------------------------------------------------------------------------------
# Netlists from the latest databases
# ------------------------------------------------------------------------------
# Each database and chain file is copied first, since the flow may rewrite
# them during the run.
scan-shift-netlists:
	@for level in cauca_slice cauca_mshr; do \
	    database=$$(for name in $(SCAN_DATABASES); do [ -f build/$$level/$$name ] && { echo build/$$level/$$name; break; }; done); \
	    [ -n "$$database" ] || { echo "Error: no database in build/$$level"; exit 1; }; \
	    mkdir -p $(SCAN_DEV)/$$level; \
	    cp $$database $(SCAN_DEV)/$$level/database.odb; \
	    cp build/$$level/scan_chains.txt $(SCAN_DEV)/$$level/scan_chains.txt || exit 1; \
	    SCAN_DATABASE=$(SCAN_DEV)/$$level/database.odb SCAN_NETLIST_OUT=$(SCAN_DEV)/$$level/6_final.v \
	        openroad -no_init -exit scripts/scan_shift_netlist.tcl > $(SCAN_DEV)/$$level/netlist.log 2>&1 \
	        || { echo "Error: see $(SCAN_DEV)/$$level/netlist.log"; exit 1; }; \
	    echo "$$level: $(SCAN_DEV)/$$level/6_final.v from $$database"; \
	done

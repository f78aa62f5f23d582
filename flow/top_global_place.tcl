# ==============================================================================
# top_global_place.tcl : spine placement around its boundary registers
# ==============================================================================
source flow/open.tcl
read_db $build/2_3_pdn.odb
read_constraints constraints/$level.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_max_fanout $max_fanout [current_design]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Boundary registers
# ------------------------------------------------------------------------------
source flow/top_boundary.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -density $place_density \
    -pad_left $place_pad -pad_right $place_pad

foreach inst $boundary_registers {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
source flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
estimate_parasitics -placement
check_constrained $build/reports/global_place_constraints.txt

write_db $build/3_1_global_place.odb

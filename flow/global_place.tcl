# ==============================================================================
# global_place.tcl : timing-driven global placement and scan stitching
# ==============================================================================
source flow/open.tcl
read_db $build/2_3_pdn.odb
read_constraints constraints/$level.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# The placer keeps the buffers of its own timing repair. A fanout limit
# makes that repair build trees on high-fanout nets such as scan_en, where
# slew repair alone strings the buffers into one long chain.
set_max_fanout $max_fanout [current_design]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -density $place_density \
    -pad_left $place_pad -pad_right $place_pad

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

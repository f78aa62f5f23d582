# ==============================================================================
# layout_metrics_top_faults.tcl : planted fault for the top measurements
# ==============================================================================
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# North-east slice moved 6 um north, widening its channel past 10 um
set slice [$block findInst u_slice0]
$slice setPlacementStatus PLACED
set box [$slice getBBox]
$slice setLocation [$box xMin] [expr {[$box yMin] + 6 * $dbu}]

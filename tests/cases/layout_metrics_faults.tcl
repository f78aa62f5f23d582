# ==============================================================================
# layout_metrics_faults.tcl : planted faults for the slice measurements
# ==============================================================================
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Square die
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [$die yMax]]

# Half the logic cells swapped to SLVT
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[incr index] % 2 || ![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
        continue
    }
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
        $inst swapMaster $master
    }
}

# Cells beyond the utilization window
set buffer [$db findMaster BUFx4_ASAP7_75t_L]
for {set index 0} {$index < 6000} {incr index} {
    odb::dbInst_create $block $buffer planted_buffer_$index
}

# One staging macro pushed 3 um into the channel in front of it
set macro [$block findInst {u_staging_banks.g_bank\[0\].u_high.u_macro}]
$macro setPlacementStatus PLACED
set box [$macro getBBox]
$macro setLocation [expr {[$box xMin] + 3 * $dbu}] [$box yMin]

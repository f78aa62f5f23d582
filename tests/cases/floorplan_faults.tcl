# ==============================================================================
# floorplan_faults.tcl : planted faults for the floorplan check
# ==============================================================================
set block [ord::get_db_block]

# One pin moved to the north edge
set top [[$block getDieArea] yMax]
place_pin -pin_name req_valid -layer M5 -location [list 10 [expr {$top / 1000.0}]] -pin_size {0.024 0.2} -force_to_die_boundary

# One macro turned away from the spine
set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $macro eq ""} {
        set macro $inst
    }
}
$macro setPlacementStatus PLACED
$macro setOrient MY

# One chain cut
set cut 0
foreach inst [$block getInsts] {
    if {!$cut && [string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        set cut 1
    }
}

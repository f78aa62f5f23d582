# ==============================================================================
# scan_insert.tcl : scan flops in place of plain flops
# ==============================================================================
source flow/open.tcl
read_db $build/2_1_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------
# SDFH has the extra pins SE and SI, so odb cannot swap the master in place.
# Each flop is rebuilt under its own name on the same nets. SI stays open
# until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Every register must now be a scan flop
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match SDFL* $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
if {[llength $plain]} {
    error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "Scan: $swapped flops swapped to SDFH"

write_db $build/2_2_scan.odb

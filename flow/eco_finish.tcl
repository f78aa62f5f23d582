# ==============================================================================
# eco_finish.tcl : changes, fill and outputs of the ECO slice
# ==============================================================================
source flow/open.tcl
read_db $::env(ECO_FINISH_DB)
set block [ord::get_db_block]
set report [open $build/reports/eco_change.txt a]

proc note {text} {
    global report
    puts "ECO: $text"
    puts $report $text
    flush $report
}

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set ::clock_tree_built 1
}
read_constraints constraints/$level.sdc
source $platform_dir/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
}

proc timing_summary {} {
    return [format "setup %s ps (TNS %s), hold %s ps" \
        [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
        [sta::format_time [sta::worst_slack_cmd min] 1]]
}

# ------------------------------------------------------------------------------
# Changes against the start
# ------------------------------------------------------------------------------
# The start is read into a database of its own.
source flow/eco_state.tcl
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
lassign [start_state [[$start_db getChip] getBlock] $fill_cells] cells_before pins_before

if {$routed} {
    check_antennas -report_file $build/reports/eco_change_antennas.rpt
    if {![design_is_routed]} {
        error "unrouted nets after the ECO"
    }
}

set added   {}
set resized {}
set moved   {}
set kept    [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        if {[[$inst getMaster] getName] ni $fill_cells} {
            lappend added $name
        }
        continue
    }
    dict set kept $name 1
    lassign [dict get $cells_before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {$location ne [$inst getLocation]} {
        lappend moved $name
    }
}
set removed {}
dict for {name state} $cells_before {
    if {![dict exists $kept $name]} {
        lappend removed $name
    }
}

note ""
note [format "%-24s %8s" "Change" "Count"]
note [format "%-24s %8d" "cells added" [llength $added]]
note [format "%-24s %8d" "cells removed" [llength $removed]]
set swapped [lmap name $resized {
    set inst [$block findInst $name]
    expr {[vt_base [lindex [dict get $cells_before $name] 0]] eq [vt_base [[$inst getMaster] getName]] ? $name : [continue]}
}]
note [format "%-24s %8d" "cells resized" [llength $resized]]
note [format "%-24s %8d" "  of them Vt only" [llength $swapped]]
note [format "%-24s %8d" "cells moved" [llength $moved]]
note [format "%-24s %8d" "nets changed, Vt aside" [dict size [changed_nets $cells_before $pins_before 1]]]
note [format "%-24s %8d" "nets changed, Vt counted" [dict size [changed_nets $cells_before $pins_before]]]
note ""
foreach {title names} [list "Cells removed" $removed "Cells resized" $resized "Cells moved" $moved] {
    puts $report "$title:"
    foreach name [lsort -dictionary $names] {
        puts $report "  [string map {\\ {}} $name]"
    }
}
puts $report "Cells added:"
foreach name [lsort -dictionary $added] {
    puts $report "  [string map {\\ {}} $name] [[[$block findInst $name] getMaster] getName]"
}

# ------------------------------------------------------------------------------
# Fill and outputs
# ------------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# A development start gives only a placed database, under a name of its own.
if {!$routed} {
    write_db $build/eco_change_place.odb
    note "Final timing    [timing_summary] (new nets estimated)"
    close $report
    exit
}
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/6_final.spef
    foreach corner $corners {
        read_spef -corner $corner $build/6_final.spef
    }
}
note "Final timing    [timing_summary]"
close $report

set timing $build/reports/eco_change_timing.txt
tee -file $timing [list report_worst_slack -max]
tee -append -file $timing [list report_tns -max]
tee -append -file $timing [list report_worst_slack -min]
tee -append -file $timing [list report_tns -min]
tee -append -file $timing [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
tee -append -file $timing [list report_checks -path_delay max -scenes ss -group_path_count 10 -format end]
tee -append -file $timing [list report_checks -path_delay min -scenes ff -group_path_count 10 -format end]

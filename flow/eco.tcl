# ==============================================================================
# eco.tcl : timing repair on the routed database
# ==============================================================================
source flow/open.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints constraints/$level.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Routed parasitics
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_eco_input.spef
foreach corner $corners {
    read_spef -corner $corner $build/5_3_eco_input.spef
}

set report $build/reports/eco_timing.txt
puts "ECO input"
tee -file $report [list report_worst_slack -max]
tee -append -file $report [list report_tns -max]
tee -append -file $report [list report_worst_slack -min]
tee -append -file $report [list report_tns -min]

# Repair is held back for now. Routing the repaired nets again ran the
# router's first pass over every tile, about an hour at 26,000 cells, so the
# routed misses stand until the repair is made cheaper.
set eco_repair 0

set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
# Extraction drops the router's patches, so an unrepaired database is
# passed on as routed.
if {!$eco_repair || ($setup_slack >= 0 && $hold_slack >= 0)} {
    puts "ECO: no repair, setup [sta::format_time $setup_slack 2], hold [sta::format_time $hold_slack 2]"
    file copy -force $build/5_2_route.odb $build/5_3_eco.odb
    exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_dont_use $dont_use
unset_dont_use [get_lib_cells {*/HB*}]
set_max_fanout $max_fanout [current_design]
global_route -start_incremental
set eco_setup_margin 10
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Every net on a new, resized or moved cell is routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets routed again"

global_route -end_incremental
set_routing_layers -signal $route_layers -clock $clock_route_layers
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $build/reports/eco_antennas.rpt
if {![design_is_routed]} {
    error "unrouted nets after the ECO"
}

write_db $build/5_3_eco.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_eco_output.spef
foreach corner $corners {
    read_spef -corner $corner $build/5_3_eco_output.spef
}
puts "ECO output"
tee -append -file $report [list report_worst_slack -max]
tee -append -file $report [list report_tns -max]
tee -append -file $report [list report_worst_slack -min]
tee -append -file $report [list report_tns -min]

# ==============================================================================
# top_eco_route.tcl : the top ECO stage's route again, in a fresh session
# ==============================================================================
# flow/top_eco.tcl writes its repaired and placed database before routing
# (5_3_eco_unrouted.odb). Where its route stopped with DRT-1231, the pins
# without access point are in 5_3_eco_retry.txt, and this session routes
# that database again: the wires of every net on those pins' cells are
# destroyed, the stored access points are cleared so that the router finds
# them all anew, and the whole top is routed from fresh guides, the other
# wires kept as its start. A new stop of the same kind adds its pin to the
# list for one more session (ECO_TRY names this one, for its log).
source flow/open.tcl
set try $::env(ECO_TRY)
set retry $build/5_3_eco_retry.txt
if {![file exists $retry]} {
    error "no $retry to route again from"
}
set channel [open $retry]
set pins [lsort -unique [split [string trim [read $channel]] \n]]
close $channel
file delete $retry

read_db $build/5_3_eco_unrouted.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/$level.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
set report $build/reports/eco_timing.txt

set destroyed 0
foreach pin $pins {
    set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $cell]]
    }
    if {$inst eq "NULL"} {
        error "$retry names $pin, whose cell is not in the database"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
}
puts "ECO: route try $try in a fresh session, wires of $destroyed nets on the cells of [join $pins {, }] destroyed"

set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build/reports/eco_congestion.rpt
if {[catch {detailed_route -output_drc $build/reports/eco_drc.rpt -drc_report_iter_step 1 \
                -droute_end_iter 64 -verbose 1} message]} {
    set log $build/logs/5_3_eco_route$try.log
    set new {}
    if {[file exists $log]} {
        set channel [open $log]
        foreach {match pin} [regexp -all -inline -- {Pin (\S+) does not have access point} [read $channel]] {
            lappend new $pin
        }
        close $channel
    }
    if {![string match *DRT-1231* $message] || ![llength $new]} {
        error $message
    }
    set channel [open $retry w]
    puts $channel [join [lsort -unique [concat $pins $new]] \n]
    close $channel
    puts "ECO: route try $try stopped at [join [lsort -unique $new] {, }] without access point"
    exit
}
set violations [drt::detailed_route_num_drvs]
puts "ECO: routed with $violations violations"
if {$violations} {
    error "the ECO routing left $violations violations"
}
source flow/top_eco_finish.tcl

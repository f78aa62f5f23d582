# ==============================================================================
# eco_change_route.tcl : the ECO stage's first round routed again, in a
# fresh session
# ==============================================================================
# flow/eco_change.tcl writes the start of its first round before routing
# (eco_change_unrouted.odb: patched, placed and repaired, the changed nets'
# wires destroyed). Where that route stopped with DRT-1231, the pins
# without access point are in eco_change_retry.txt, and this session
# routes that database again: the wires of every net on those pins' cells
# are destroyed, the stored access points are cleared (routing_setup), and
# the whole slice is routed from fresh guides, the other wires kept as the
# router's start, as the stage's round is. A new stop of the same kind
# adds its pins to the list for one more session (ECO_TRY names this one,
# for its log). The session then ends the round as the stage does and
# appends to the stage's report. It serves the stage's default settings
# only: one round, scope "all", no incremental global route, no guide
# repair and no leaf round.
source flow/open.tcl
source flow/eco_route.tcl
source flow/eco_state.tcl
set try $::env(ECO_TRY)
foreach {name default} {ECO_ROUNDS 1 ECO_ROUTE_SCOPE all ECO_GRT_INCREMENTAL 0 ECO_GUIDE_REPAIR 0 ECO_LEAF_ROUND 0 ECO_STOP ""} {
    if {[info exists ::env($name)] && $::env($name) ne $default} {
        error "the fresh-session route serves $name $default only, not $::env($name)"
    }
}
set retry $build/eco_change_retry.txt
if {![file exists $retry]} {
    error "no $retry to route again from"
}
set channel [open $retry]
set eco_retry_pins [lsort -unique [split [string trim [read $channel]] \n]]
close $channel
file delete $retry

read_db $build/eco_change_unrouted.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set report [open $build/reports/eco_change.txt a]
proc note {text} {
    global report
    puts "ECO: $text"
    puts $report $text
    flush $report
}

# Settings of the stage's first round (flow/eco_change.tcl)
set occupied [occupied_box]
set router_ran 0
set round 1
set eco_route_scope all
set eco_incremental 0
set eco_guide_repair 0
set eco_stop ""
set eco_route_passes 64
set eco_round_overflow_limit 256
if {[info exists ::env(ECO_OVERFLOW_LIMIT)]} {
    set eco_round_overflow_limit $::env(ECO_OVERFLOW_LIMIT)
}
set eco_swap_margin 5
if {[info exists ::env(ECO_SWAP_MARGIN)]} {
    set eco_swap_margin $::env(ECO_SWAP_MARGIN)
}
set eco_log $build/logs/6_eco_change_route$try.log
set eco_route_start $build/eco_change_unrouted.odb

set ::clock_tree_built 1
read_constraints constraints/$level.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Nets on the cells of the pins without access point
set touched [dict create]
foreach pin $eco_retry_pins {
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
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
note "Route try $try  fresh session, wires of [dict size $touched] nets on the cells of [join $eco_retry_pins {, }] destroyed"

# As the stage's round 1, with its check for nets left without wires
lassign [route_changed $touched] routed violations failure
if {$failure eq "" && ![design_is_routed]} {
    note "Unrouted        round 1, nets without wires, routed again"
    set eco_route_start ""
    lassign [route_changed [dict create]] routed violations failure
    if {$failure eq "" && ![design_is_routed]} {
        set failure "nets without wires after the detailed route"
    }
}
if {$failure ne ""} {
    error "round 1: $failure"
}
routed_round 1 $routed $violations
file copy -force $build/eco_change_round1.odb $build/eco_change_routed.odb
note "Result          round 1 (route try $try), finished by eco_finish.tcl"
close $report

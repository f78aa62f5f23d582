# ==============================================================================
# eco_route.tcl : parasitics, routing and threshold-voltage swaps of the ECO
# stages (flow/eco_change.tcl and flow/eco_fix.tcl)
# ==============================================================================
# Each script sets the globals that these procedures read: block, build,
# report (through note), corners, route_layers, clock_route_layers,
# occupied, router_ran, eco_route_scope, eco_stop,
# eco_route_passes, eco_round_overflow_limit, eco_swap_margin,
# eco_incremental, eco_guide_repair, round, and where set eco_route_start
# and eco_log (the session's log).

# Global routing of the patch runs on layer adjustments 0.1 lower than the
# flow's (0.05 on M5). On the flow's own the new logic left an overflow of
# 162 in 147 gcells, which the extra iterations did not clear.
set route_adjustments {M2 0.5 M3 0.35 M4 0.1 M5 0.1 M6 0.1}

# Box of the frozen abstract's obstructions (ECO_FROZEN_LEF), which the
# routing of every ECO stage keeps inside; without the abstract, an empty
# box (inf).
proc occupied_box {} {
    global dbu
    set occupied [list inf inf -inf -inf]
    if {[info exists ::env(ECO_FROZEN_LEF)]} {
        set channel [open $::env(ECO_FROZEN_LEF)]
        set text [read $channel]
        close $channel
        if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
            error "$::env(ECO_FROZEN_LEF) has no obstructions"
        }
        foreach {match x1 y1 x2 y2} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $obstructions] {
            lassign $occupied ox1 oy1 ox2 oy2
            set occupied [list [expr {min($ox1, round($x1 * $dbu))}] [expr {min($oy1, round($y1 * $dbu))}] \
                               [expr {max($ox2, round($x2 * $dbu))}] [expr {max($oy2, round($y2 * $dbu))}]]
        }
    }
    return $occupied
}

# Extraction rewrites the wires in memory and drops the router's patches, so
# every wire is copied first and put back once the parasitics are read. New
# and changed nets are estimated from placement.
proc extract_routed {name} {
    global block platform_dir build corners
    set wires [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        dict set wires $net $copy
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/$name.spef
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $build/$name.spef
    }
    dict for {net copy} $wires {
        odb::dbWire_destroy [$net getWire]
        $copy attach $net
    }
}

proc timing_summary {} {
    return [format "setup %s ps (TNS %s), hold %s ps" \
        [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
        [sta::format_time [sta::worst_slack_cmd min] 1]]
}

# Layers, adjustments and the strips outside the start's occupied box, as
# every global route of the stage uses them.
# The start's access points are removed before the first route, since stale
# ones crash the router when it writes its own. Later rounds keep the ones
# that this session's router wrote: removed, the incremental global route
# of the second round crashed when the router updated them (free() of an
# invalid pointer in dbITerm::setAccessPoint).
proc routing_setup {} {
    global block route_layers clock_route_layers route_adjustments occupied router_ran
    if {!$router_ran} {
        foreach point [$block getAccessPoints] {
            odb::dbAccessPoint_destroy $point
        }
    }
    set_routing_layers -signal $route_layers -clock $clock_route_layers
    foreach {layers adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }

    # Strips of the die outside the frozen abstract's obstructions are
    # blocked on M2 to M6 while routing, on every edge but the west one,
    # which holds the signal pins. Strips from the box of the start's wire
    # shapes alone overlapped the enclosures of its V5 vias at the north
    # edge (22 violations), which the abstract covers.
    if {[lindex $occupied 0] eq "inf"} {
        error "routing needs the frozen abstract (ECO_FROZEN_LEF) for its outer strips"
    }
    #
    # The router takes an obstruction wider than a layer's minimum width as
    # wide metal, which on M5 asks 0.072 um of any wire (spacing table) in
    # place of 0.024: the ends of new M5 wires on the top track inside the
    # box stood 0.066 um from the north strip, six spacing markers that the
    # router did not clear in 24 passes. So each strip is a fence of the
    # layer's minimum width along the box edge, which asks only the layer's
    # minimum spacing, and a wide remainder further out beyond a gap of
    # that width, in which no wire fits. Fence and remainder do not touch,
    # so the router does not merge them into one wide shape.
    lassign $occupied ox1 oy1 ox2 oy2
    set die [$block getDieArea]
    set blockages {}
    foreach layer {M2 M3 M4 M5 M6} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set w [$tech_layer getWidth]
        set shapes [list \
            [list [$die xMin] $oy2 [expr {$ox2 + $w}] [expr {$oy2 + $w}]] \
            [list $ox2 [expr {$oy1 - $w}] [expr {$ox2 + $w}] [expr {$oy2 + $w}]] \
            [list [$die xMin] [expr {$oy1 - $w}] [expr {$ox2 + $w}] $oy1] \
            [list [$die xMin] [expr {$oy2 + 2 * $w}] [$die xMax] [$die yMax]] \
            [list [expr {$ox2 + 2 * $w}] [$die yMin] [$die xMax] [$die yMax]] \
            [list [$die xMin] [$die yMin] [$die xMax] [expr {$oy1 - 2 * $w}]]]
        foreach shape $shapes {
            lassign $shape x1 y1 x2 y2
            set x1 [expr {max($x1, [$die xMin])}]
            set y1 [expr {max($y1, [$die yMin])}]
            set x2 [expr {min($x2, [$die xMax])}]
            set y2 [expr {min($y2, [$die yMax])}]
            if {$x2 > $x1 && $y2 > $y1} {
                lappend blockages [odb::dbObstruction_create $block $tech_layer $x1 $y1 $x2 $y2]
            }
        }
    }
    return $blockages
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Threshold-voltage swaps on the routed wires
# A round that misses setup on its extracted wires is first repaired by
# threshold-voltage swaps alone: every LVT or RVT cell on a path that
# misses by less than ECO_SWAP_MARGIN (ps) takes its SLVT twin, whose
# layout differs only in the implant layers, so every net keeps its pins
# and wires and the extracted parasitics stay exact. The resizer's own
# footprint matching (repair_timing -match_cell_footprint, even with
# -sequence vt_swap) also gave cells another drive strength (AO21x1 to
# AO21x2, whose pin A1 lies elsewhere, so the routed wire missed it), which
# this stage does not accept. On the first round of the stage with this
# step (setup -168.8 ps on the extracted wires), 1,944 swaps in 9 passes
# gave -33.3 ps, with SLVT at 5.4% of the cells before (limit 32%). Clock
# gates and cells that drive a clock net are left out: a path's pins
# include its clock network, and swapped clock buffers (14, the root among
# them, in a run of f3d8986) moved the slice's clock latency against the
# views that the top balances, so that the reassembled top missed hold by
# 0.79 ps at a slice output. Without them the same round's wires gave
# -66.0 ps with 1,886 swaps.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
proc swap_setup {label database} {
    global block build eco_swap_margin
    set db [ord::get_db]
    set swapped [dict create]
    for {set pass 1} {$pass <= 40} {incr pass} {
        set ends [find_timing_paths -path_delay max -slack_max $eco_swap_margin \
            -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $ends]} break
        set candidates [dict create]
        foreach end $ends {
            foreach pin [[$end path] pins] {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "" || $iterm eq "NULL"} continue
                set inst [$iterm getInst]
                if {![regexp {^(\w+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base vt]} continue
                if {[string match ICG* $base] || [drives_clock $inst]} continue
                set twin [$db findMaster ${base}_ASAP7_75t_SL]
                if {$twin eq "NULL"} continue
                dict set candidates $inst $twin
            }
        }
        if {![dict size $candidates]} break
        dict for {inst twin} $candidates {
            dict set swapped [$inst getName] 1
            $inst swapMaster $twin
        }
    }
    set setup_swaps [dict size $swapped]

    # Drivers of nets over their slew or capacitance limit take their SLVT
    # twins too, which halved the findings at SS (184 to 96) on the result
    # of fddea14 in a trial session; the others need buffers.
    for {set pass 1} {$pass <= 3} {incr pass} {
        set checks $build/reports/eco_change_slew_checks.txt
        report_check_types -max_slew -max_capacitance -violators > $checks
        set channel [open $checks]
        set lines [split [read $channel] \n]
        close $channel
        set candidates [dict create]
        foreach line $lines {
            if {![regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} continue
            set at [string last / $name]
            set inst_name [string range $name 0 [expr {$at - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
            }
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range $name [expr {$at + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set driver [driver_of [$iterm getNet]]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            if {![regexp {^(\w+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base vt]} continue
            if {[string match ICG* $base] || [drives_clock $inst]} continue
            set twin [$db findMaster ${base}_ASAP7_75t_SL]
            if {$twin eq "NULL"} continue
            dict set candidates $inst $twin
        }
        if {![dict size $candidates]} break
        dict for {inst twin} $candidates {
            dict set swapped [$inst getName] 1
            $inst swapMaster $twin
        }
    }
    report_cells $build/reports/eco_change_cells.txt
    note "Swapped         $label, $setup_swaps cells to SLVT for setup, [expr {[dict size $swapped] - $setup_swaps}] more for slew, [timing_summary] (same wires)"
    write_db $database
}

# The detailed router has no incremental mode and would rip up every net in
# its first pass. Every other net is held as a special net whose shapes copy
# its routed wire, which the router treats as fixed metal, as in the repair
# stage of the flow.
proc hold_net {net} {
    set wire  [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]

    # Segments and vias
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }

    # Patches, which the path iterator skips
    set patches {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            lappend patches [list [$decoder getLayer] {*}$point]
        }
    }
    set length [$wire length]
    for {set index 0} {$index < $length && [llength $patches]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) != 14} continue
        set patches [lassign $patches patch]
        lassign $patch layer x y
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
        odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] \
            [expr {$x + $x2}] [expr {$y + $y2}] NONE
    }

    $wire detach
    $net setSpecial
    $net clearGuides
    return $wire
}

# Global route of the whole slice. The router resolves a few units of
# overflow at one spot, which the global router leaves on this patch (4
# units in 4 gcells at one spot of frozen logic, whatever the layer
# adjustments), so global routing may end with up to ECO_OVERFLOW_LIMIT
# units and the detailed route must then end clean. A later round, whose
# repair adds cells among the poison flops, leaves about 40 single units
# there (1 in each gcell), which releasing the routed nets that cross those
# gcells did not lower. Above the limit the round is not routed. With the
# leaves grouped again on legal places, the first round left 65 units in
# 62 gcells in one trial and 31 units in 30 gcells in another, which the
# detailed route of the latter cleared in its fourth pass, so the limit is
# 128 units.
proc overflow_of {congestion} {
    set overflow 0
    set gcells 0
    if {[file exists $congestion]} {
        set channel [open $congestion]
        foreach {match units} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
            incr overflow $units
            incr gcells
        }
        close $channel
    }
    return [list $overflow $gcells]
}
proc eco_global_route {} {
    global build eco_round_overflow_limit
    set eco_overflow_limit $eco_round_overflow_limit
    set congestion $build/reports/eco_change_congestion.rpt
    file delete $congestion
    global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $congestion
    lassign [overflow_of $congestion] overflow gcells
    note "Global overflow $overflow units in $gcells gcells (limit $eco_overflow_limit)"
    if {$overflow > $eco_overflow_limit} {
        write_db $build/eco_change_global_route.odb
        return "global routing left $overflow units of overflow, over the limit of $eco_overflow_limit"
    }
    return ""
}

# A routed round is written, extracted and, where setup misses, swapped to
# SLVT on its own wires.
proc routed_round {round routed violations} {
    global build
    note "Routed          round $round, $routed nets, $violations violations"
    write_db $build/eco_change_round$round.odb
    extract_routed eco_round$round
    note "Extracted       round $round, [timing_summary]"
    if {[sta::worst_slack_cmd max] < 0} {
        swap_setup "round $round" $build/eco_change_round$round.odb
    }
}

# The router can stop with DRT-1231 at a pin of a frozen cell:
# u_waiter_store.g_waiter[58].entry[0]_reg/SE in the third pass of the
# stage of 927107c, a frozen flop among the padded new cells. The top's ECO
# stage stopped so too and routed clean from a fresh session (see
# flow/top_eco_route.tcl), so the ECO stage's round 1 writes its start
# before routing (eco_route_start, eco_change_unrouted.odb) and a stop at
# such a pin leaves the pins in eco_change_retry.txt for
# flow/eco_change_route.tcl. The pins are read
# from the session's log (eco_log), since the error that the command
# returns does not name them; eco_retry_pins holds those of earlier tries.
set eco_retry_pins {}
proc pins_without_access {log} {
    if {![file exists $log]} {
        return {}
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    set pins {}
    foreach {match pin} [regexp -all -inline -- {Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

proc route_changed {touched} {
    global block route_layers clock_route_layers route_adjustments build eco_route_scope eco_stop report eco_overflow_limit eco_route_passes
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {$eco_route_scope eq "all" && $::eco_incremental} {
        global incremental_blockages router_ran
        if {!$router_ran} {
            foreach point [$block getAccessPoints] {
                odb::dbAccessPoint_destroy $point
            }
        }
        # The incremental route writes no congestion report; it marks each
        # congested gcell in the database's "Global route" markers, which
        # are counted here as gcells.
        set category [$block findMarkerCategory "Global route"]
        if {$category ne "NULL"} {
            odb::dbMarkerCategory_destroy $category
        }
        global_route -end_incremental -allow_congestion
        set category [$block findMarkerCategory "Global route"]
        set gcells [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
        note "Global overflow $gcells congested gcells (limit $::eco_congested_limit, incremental route)"
        estimate_parasitics -global_routing
        note "Global route    [timing_summary] (every net estimated from its guides)"
        if {$eco_stop eq "global_route"} {
            write_db $build/eco_change_global_route.odb
            close $report
            exit
        }
        if {$gcells > $::eco_congested_limit} {
            write_db $build/eco_change_global_route.odb
            return [list [dict size $touched] 0 "the incremental global route left $gcells congested gcells, over the limit of $::eco_congested_limit"]
        }
        detailed_route -output_drc $build/reports/eco_change_drc.rpt -drc_report_iter_step 1 \
            -droute_end_iter $eco_route_passes -verbose 1
        set router_ran 1
        set violations [drt::detailed_route_num_drvs]
        foreach blockage $incremental_blockages {
            odb::dbObstruction_destroy $blockage
        }
        set incremental_blockages {}
        if {$violations} {
            write_db $build/eco_change_unclean.odb
            return [list [dict size $touched] $violations "the detailed route left $violations violations after $eco_route_passes passes"]
        }
        return [list [dict size $touched] $violations ""]
    }
    if {$eco_route_scope eq "all"} {
        # Round 1 keeps its start for a route in a fresh session (see
        # pins_without_access).
        set start_db [expr {[info exists ::eco_route_start] ? $::eco_route_start : ""}]
        if {$start_db ne ""} {
            write_db $start_db
        }
        set blockages [routing_setup]
        set failure [eco_global_route]
        if {$failure ne ""} {
            foreach blockage $blockages {
                odb::dbObstruction_destroy $blockage
            }
            return [list [dict size $touched] 0 $failure]
        }
        estimate_parasitics -global_routing
        note "Global route    [timing_summary] (every net estimated from its guides)"
        if {$::eco_guide_repair && $::round == 1} {
            # Repair on the guides, as the flow repairs after its global
            # route (in that order), and route the changed nets again
            # incrementally.
            repair full 0
            global_route -start_incremental
            legalize
            set congestion $build/reports/eco_change_congestion_incremental.rpt
            file delete $congestion
            global_route -end_incremental -allow_congestion -congestion_report_file $congestion
            lassign [overflow_of $congestion] overflow gcells
            estimate_parasitics -global_routing
            note "Guide repair    [timing_summary] (every net estimated from its guides), overflow $overflow units in $gcells gcells"
            if {$overflow > $::eco_round_overflow_limit} {
                foreach blockage $blockages {
                    odb::dbObstruction_destroy $blockage
                }
                write_db $build/eco_change_global_route.odb
                return [list [dict size $touched] 0 "the incremental global route after the guide repair left $overflow units of overflow, over the limit of $::eco_round_overflow_limit"]
            }
            # Nets that the repair changed lose their start wires, as the
            # patch's nets did before the route.
            set touched [changed_nets $::cells_before $::pins_before]
            foreach net [dict values $touched] {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }

        if {$eco_stop eq "global_route"} {
            write_db $build/eco_change_global_route.odb
            close $report
            exit
        }
        if {[catch {detailed_route -output_drc $build/reports/eco_change_drc.rpt -drc_report_iter_step 1 \
                        -droute_end_iter $eco_route_passes -verbose 1} message]} {
            set pins [pins_without_access $::eco_log]
            if {$start_db eq "" || ![string match *DRT-1231* $message] || ![llength $pins]} {
                error $message
            }
            set pins [lsort -unique [concat $::eco_retry_pins $pins]]
            set channel [open $build/eco_change_retry.txt w]
            puts $channel [join $pins \n]
            close $channel
            note "Route stopped   round 1, DRT-1231 at [join $pins {, }] without access point, routed again in a fresh session"
            close $::report
            exit
        }
        set violations [drt::detailed_route_num_drvs]
        foreach blockage $blockages {
            odb::dbObstruction_destroy $blockage
        }
        if {$violations} {
            write_db $build/eco_change_unclean.odb
            return [list [dict size $touched] $violations "the detailed route left $violations violations after $eco_route_passes passes"]
        }
        return [list [dict size $touched] $violations ""]
    }
    set held [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
        dict set held $net [hold_net $net]
    }
    # Stale access points crash the router when it writes its own.
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }

    set blockages [routing_setup]
    # A held net that the router names in a violation it cannot clear is
    # released and routed again with the changed nets, in at most three rounds.
    for {set round 1} {1} {incr round} {
        global_route -congestion_report_file $build/reports/eco_change_congestion.rpt -allow_congestion
        detailed_route -output_drc $build/reports/eco_change_drc.rpt -drc_report_iter_step 1 \
            -droute_end_iter 8 -verbose 1
        set violations [drt::detailed_route_num_drvs]
        if {!$violations || $round == 3} break

        set channel [open $build/reports/eco_change_drc.rpt]
        set text [read $channel]
        close $channel
        set released 0
        foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
            set net [$block findNet $name]
            if {$net eq "NULL" || ![dict exists $held $net]} continue
            $net destroySWires
            $net clearSpecial
            odb::dbWire_destroy [dict get $held $net]
            dict unset held $net
            dict set touched $name $net
            incr released
        }
        note "Routing round $round left $violations violations, $released held nets released"
        if {!$released} break
    }
    dict for {net wire} $held {
        $net destroySWires
        $net clearSpecial
        $wire attach $net
    }
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    set failure [expr {$violations ? "the detailed route left $violations violations" : ""}]
    return [list [dict size $touched] $violations $failure]
}

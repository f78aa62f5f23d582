# ==============================================================================
# eco_fix.tcl : last violations of the ECO slice, repaired on its routed wires
# ==============================================================================
# The ECO stage (flow/eco_change.tcl) leaves a routed slice whose misses lie
# on few pins: hold at poison flops' scan inputs, clock slew on the leaves
# of the new gates' copies, slew on long nets and setup on the patched
# count logic. This stage splits long clock leaves and repairs slew,
# setup and hold on the parasitics extracted from those wires, routes the
# slice again and keeps a round only when that route ends clean and its
# extracted timing, after threshold-voltage swaps, is no worse than the
# last kept one's on setup and hold. Without a kept round the start goes
# on unchanged to eco_finish.tcl.
source flow/open.tcl
source flow/eco_route.tcl
source flow/eco_state.tcl
# The stage runs in sessions of one pass each (ECO_FIX_PASS 1 to
# ECO_FIX_PASSES of mk/eco.mk, 5), each on the one before's result: a
# second repair in the session that read the first round's extraction
# stops at "[ERROR EST-0104] inconsistent parasitics state" (run of
# 154bc37), and a fresh session reads the routed database and extracts it
# anew. Each pass writes files of its own name. The first pass moves clock
# sources, splits leaves and repairs hold; the later ones repair slew,
# capacitance and hold on the last routed wires, from the third on setup
# too, and the fifth also the slews that the extracted wires give and
# one-flop clock leaves (ECO_FIX_WIRES).
set fix_pass 1
if {[info exists ::env(ECO_FIX_PASS)]} {
    set fix_pass $::env(ECO_FIX_PASS)
}
set fix_name [expr {$fix_pass == 1 ? "eco_fix" : "eco_fix$fix_pass"}]
# A pass whose detailed route stopped with DRT-1231 (a pin without access
# point) is routed again in a fresh session (ECO_FIX_TRY 2 and 3, see the
# route below), from the start that the pass wrote before that route.
set fix_try 1
if {[info exists ::env(ECO_FIX_TRY)]} {
    set fix_try $::env(ECO_FIX_TRY)
}
read_db [expr {$fix_try > 1 ? "$build/${fix_name}_unrouted.odb" : $::env(ECO_FIX_DB)}]
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set report [open $build/reports/eco_change.txt a]
set result_db $build/${fix_name}_routed.odb
file delete $result_db
# Log of this session, in which a stop with DRT-1231 names its pins
# (pins_without_access in flow/eco_route.tcl)
set eco_log $build/logs/6_[expr {$fix_try > 1 ? "${fix_name}_route$fix_try" : $fix_name}].log

proc note {text} {
    global report fix_pass
    set label [expr {$fix_pass == 1 ? "Fix:" : "Fix $fix_pass:"}]
    puts "ECO: $label $text"
    puts $report "$label $text"
    flush $report
}

set occupied [occupied_box]
set router_ran 0
# The whole slice is routed again from fresh guides with every wire as
# the router's start (ECO_FIX_SCOPE all), as the ECO stage's round is.
# With ECO_FIX_SCOPE changed the changed nets alone are routed, with every
# other net held as fixed metal: on the ECO result of the release run of
# ab8fd9a its 58 changed nets (two leaves split, 24 delay cells) left
# 1,233 violations after the first pass and 121 after eight, among the
# poison flops, and the second round, with 62 held nets released, stopped
# at DRT-0218 (guides not connected).
set eco_route_scope all
if {[info exists ::env(ECO_FIX_SCOPE)]} {
    set eco_route_scope $::env(ECO_FIX_SCOPE)
}
set eco_route_passes 64
# A round's global route of the whole slice may end with as much overflow
# as the ECO stage's (256 units), since the stage's detailed route clears
# it: on the stage of 8486bbe, whose route ended clean from 195 units in
# 182 gcells, the first pass with the earlier limit of 128 stopped at those
# same 195 units and kept nothing.
set eco_round_overflow_limit 256
set eco_stop ""
set eco_incremental 0
set eco_guide_repair 0
set eco_swap_margin 5
if {[info exists ::env(ECO_SWAP_MARGIN)]} {
    set eco_swap_margin $::env(ECO_SWAP_MARGIN)
}

set ::clock_tree_built 1
read_constraints constraints/$level.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Cells of the frozen start, whose clock gates this stage does not resize,
# since the top balances the slice's clock latency that they set.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set frozen_cells [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
    dict set frozen_cells [$inst getName] 1
}
odb::dbDatabase_destroy $start_db

# Slew and capacitance findings, as the resizer reports them
proc electrical_findings {} {
    global build fix_name
    set checks $build/reports/${fix_name}_electrical.txt
    report_check_types -max_slew -max_capacitance -violators > $checks
    set channel [open $checks]
    set count [regexp -all -line {\(VIOLATED\)\s*$} [read $channel]]
    close $channel
    return $count
}
proc state_summary {} {
    return "[timing_summary], [electrical_findings] slew and capacitance findings"
}

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------
# A fresh-session route starts from the pass's unrouted start instead.
if {$fix_try == 1} {
    remove_fillers
    lassign [start_state $block $fill_cells] cells_before pins_before
    extract_routed ${fix_name}_start
    set start_setup [sta::worst_slack_cmd max]
    set start_hold  [sta::worst_slack_cmd min]
    note "Start           [state_summary]"
}

# ------------------------------------------------------------------------------
# Clock slew on the new gates' leaves
# ------------------------------------------------------------------------------
# Sign-off limits clock slew at TT to 60 ps. This session holds SS and FF,
# and a pin's slew at SS exceeds that at TT, so the leaf of a new gate copy
# that reaches eco_fix_clock_slew (ps) at SS is split in two along its
# longer side: a further copy of the gate, on the same clock, enable and
# scan-enable nets, drives the half of the flops that lies further out,
# from their centre. Both leaves lose their wires and are estimated from
# placement until they are routed again. Clock gates of the frozen start
# are left alone, since the top balances the slice's clock latency that
# they set.
set eco_fix_clock_slew 60
if {[info exists ::env(ECO_FIX_CLOCK_SLEW)]} {
    set eco_fix_clock_slew $::env(ECO_FIX_CLOCK_SLEW)
}
proc leaf_sinks {inst} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}
proc leaf_slew {inst} {
    set worst 0
    foreach iterm [leaf_sinks $inst] {
        set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
proc split_leaf {inst} {
    global block
    set sinks [leaf_sinks $inst]
    if {[llength $sinks] < 2} {
        return ""
    }
    set points {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    # The half further from the gate moves to the new copy.
    lassign [$inst getLocation] gx gy
    set first [lrange $points 0 [expr {[llength $points] / 2 - 1}]]
    set second [lrange $points [expr {[llength $points] / 2}] end]
    set near [expr {$axis == 1 ? $gx : $gy}]
    if {abs([lindex $first 0 $axis] - $near) > abs([lindex $second end $axis] - $near)} {
        set second $first
    }
    set net [[$inst findITerm GCLK] getNet]
    # A gate that an earlier pass split already has a copy named _fix, so
    # the copy and its net take the first free suffix of _fix, _fix2, ...
    set suffix _fix
    for {set n 2} {[$block findInst [$inst getName]$suffix] ne "NULL"
                   || [$block findNet [$net getName]$suffix] ne "NULL"} {incr n} {
        set suffix _fix$n
    }
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]$suffix]
    if {$copy eq "NULL"} {
        error "clock gate copy [$inst getName]$suffix could not be made"
    }
    foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set new_net [odb::dbNet_create $block [$net getName]$suffix]
    if {$new_net eq "NULL"} {
        error "clock leaf net [$net getName]$suffix could not be made"
    }
    $new_net setSigType CLOCK
    [$copy findITerm GCLK] connect $new_net
    set sx 0
    set sy 0
    foreach point $second {
        lassign $point iterm x y
        $iterm disconnect
        $iterm connect $new_net
        incr sx $x
        incr sy $y
    }
    $copy setLocation [expr {$sx / [llength $second]}] [expr {$sy / [llength $second]}]
    $copy setPlacementStatus PLACED
    foreach leaf [list $net $new_net] {
        if {[$leaf getWire] ne "NULL"} {
            odb::dbWire_destroy [$leaf getWire]
        }
    }
    return $copy
}
# ------------------------------------------------------------------------------
# Clock sources of the new gates' copies
# ------------------------------------------------------------------------------
# The ECO stage hangs each new gate copy on the clock net of the nearest
# start gate. Where that net is a balancing buffer's (gate_delay_*, one
# load in the start) or a gate-level leaf's (clkbuf_leaf_*_clk, four), the
# added copies slow the start gates behind it: on the result of 0c1b2e4
# gate_delay_85308 drove 4 gates instead of 1, at 53.4 ps and 78 ps of
# slew instead of 25.6 ps and 17.7 ps at SS, so that replay_entry launched
# 42.5 ps later than in the start and 54 of the 55 setup misses started
# there. So each start clock net whose driver is a start buffer with a
# single start load (a balancing delay of one gate) gets that load back,
# and the new gate copies move to a buffer of their own (the smallest clock
# tree buffer, source_buffer) on the balancing buffer's place, fed from
# its input net: they keep about the latency that the balancing delay gave
# them, which the timing of their enables needs. On the result of 0c1b2e4
# this round (with the leaves and hold below) read setup -14.3 ps and hold
# -10.4 ps once routed and swapped, against -37.2 ps and -42.9 ps. The
# leaf above (clknet_leaf_54_clk, which feeds all three balancing
# buffers) still took 11.6 fF and 46.0 ps instead of 4.9 fF and 36.0 ps at
# SS, so replay_entry launched 14.5 ps later than in the start. Other
# trials on the same start, each one round:
# - copies of the balancing buffers at the moved copies' centre: that leaf
#   went to 27.5 fF, and each BUFx2 drove its long wire in 49 ps at FF,
#   which left hold -36.0 ps between poison flops of two leaves once
#   routed (setup -20.8 ps);
# - a copy of the leaf buffer on its place, fed from the branch above: the
#   start leaf kept its loads, but the moved copies lost the balancing
#   delay, and their enables missed setup by 61.0 ps on the estimates;
# - every start clock net given back its start loads, gate-level leaves
#   (clkbuf_leaf_*_clk, four gates each) too: their 13 driver copies at
#   the moved copies' centre were routed on the branch nets above them,
#   whose wires grew from 33.7 to 59 fF on clknet_3_6__f_clk, so that one
#   leaf took 192 ps instead of 41 ps (setup -71.5 ps, hold -116.2 ps).
#   Gate-level leaves therefore keep their added copies.
set source_buffer [lindex $cts_buffers 0]
proc new_gate_clocks {net} {
    global frozen_cells
    set driver [driver_of $net]
    if {$driver eq "" || ![dict exists $frozen_cells [[$driver getInst] getName]]
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return {}
    }
    set moved {}
    set kept 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $frozen_cells [$inst getName]]} {
            incr kept
        } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend moved $iterm
        }
    }
    return [expr {$kept == 1 ? $moved : {}}]
}
proc source_copy {net moved} {
    global block
    set driver [[driver_of $net] getInst]
    set input ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input [$iterm getNet]
        }
    }
    if {$input eq ""} {
        error "clock buffer [$driver getName] has no input net"
    }
    set buffer [odb::dbInst_create $block [$::db findMaster $::source_buffer] [$driver getName]_src]
    if {$buffer eq "NULL"} {
        error "clock buffer copy [$driver getName]_src could not be made"
    }
    [$buffer findITerm A] connect $input
    set new_net [odb::dbNet_create $block [string map {\\ {}} [$net getName]]_src]
    $new_net setSigType CLOCK
    [$buffer findITerm Y] connect $new_net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $new_net
    }
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    foreach changed [list $net $input] {
        if {[$changed getWire] ne "NULL"} {
            odb::dbWire_destroy [$changed getWire]
        }
    }
    return $buffer
}

# ------------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------------
# A one-flop leaf's gate moves onto its flop's place, which the legalizer
# then turns into the nearest free site. Every net on the gate loses its
# wire, so that it is estimated from placement until routed again.
proc move_leaf_gate {inst} {
    set sinks [leaf_sinks $inst]
    if {[llength $sinks] != 1} {
        return 0
    }
    $inst setLocation {*}[[[lindex $sinks 0] getInst] getLocation]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return 1
}
# Pins over their slew limit at either corner of the session, from the
# resizer's check, as database pins
proc slew_violators {} {
    global block build fix_name
    set checks $build/reports/${fix_name}_routed_slews.txt
    report_check_types -max_slew -violators > $checks
    set channel [open $checks]
    set lines [split [read $channel] \n]
    close $channel
    set pins [dict create]
    foreach line $lines {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} continue
        set at [string last / $name]
        set inst_name [string range $name 0 [expr {$at - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
        }
        if {$inst eq "NULL"} {
            error "slew check names $name, whose cell is not in the database"
        }
        set iterm [$inst findITerm [string range $name [expr {$at + 1}] end]]
        if {$iterm eq "NULL"} {
            error "slew check names $name, whose pin is not in the database"
        }
        dict set pins $iterm 1
    }
    return [dict keys $pins]
}
# Groups of {iterm x y}, halved along the longer side of their box until
# each spans at most span (database units) of half perimeter and holds at
# most count loads
proc load_groups {points span count} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] < 2 || ($dx + $dy <= $span && [llength $points] <= $count)} {
        return [list $points]
    }
    set points [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $points]
    set half [expr {[llength $points] / 2}]
    return [concat [load_groups [lrange $points 0 [expr {$half - 1}]] $span $count] \
                   [load_groups [lrange $points $half end] $span $count]]
}
# Each signal net with a sink over its slew limit on the extracted wires
# gets a buffer for each group of its loads that holds such a sink. The
# result is the number of buffers.
proc buffer_routed_slews {fix_round} {
    global block db dbu eco_wire_span eco_wire_loads eco_wire_buffer
    set master [$db findMaster $eco_wire_buffer]
    if {$master eq "NULL"} {
        error "no cell $eco_wire_buffer for the repair on the routed wires"
    }
    set over [dict create]
    set nets [dict create]
    foreach iterm [slew_violators] {
        if {[$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [driver_of $net] eq ""} continue
        dict set over $iterm 1
        dict set nets [$net getName] $net
    }
    set buffers 0
    foreach name [lsort [dict keys $nets]] {
        set net [dict get $nets $name]
        set points {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set box [[$iterm getInst] getBBox]
            lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set groups [load_groups $points [expr {$eco_wire_span * $dbu}] $eco_wire_loads]
        set added 0
        foreach group $groups {
            set failing 0
            foreach point $group {
                if {[dict exists $over [lindex $point 0]]} {
                    incr failing
                }
            }
            if {!$failing} continue
            # A cell and a net of one name break the written netlist.
            for {set n [expr {$buffers + 1}]} {[$block findInst wire_group$n] ne "NULL"
                                                || [$block findNet wire_group${n}_y] ne "NULL"} {incr n} {}
            set buffer [odb::dbInst_create $block $master wire_group$n]
            set new_net [odb::dbNet_create $block wire_group${n}_y]
            if {$buffer eq "NULL" || $new_net eq "NULL"} {
                error "buffer wire_group$n could not be made"
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $new_net
            set sx 0
            set sy 0
            foreach point $group {
                lassign $point iterm x y
                $iterm disconnect
                $iterm connect $new_net
                incr sx $x
                incr sy $y
            }
            set cx [expr {$sx / [llength $group]}]
            set cy [expr {$sy / [llength $group]}]
            $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            incr buffers
            incr added
            note [format "Routed slew     round %d, %s, %d of %d loads (%d over the limit) on wire_group%d at (%.2f, %.2f)" \
                $fix_round $name [llength $group] [llength $points] $failing $n [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
        }
        if {$added && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $buffers
}

# ------------------------------------------------------------------------------
# Repair settings
# ------------------------------------------------------------------------------
# Unchanged nets keep their extracted parasitics, and the nets that the
# repair makes or changes are estimated from placement. Delay cells are
# free for hold repair alone, as in the ECO stage. Slew and capacitance
# repair runs from round ECO_FIX_SLEW on (0 never; by default 2 in the
# first pass, so not in its single round, and 1 in the second pass), so
# that a round of clock sources, leaves and hold alone is kept before it: with
# clock leaves and hold alone (b1844c9) the stage's routed result went
# from setup -37.2 ps and hold -42.9 ps to -36.8 ps and -7.8 ps. Setup
# repair (ECO_FIX_SETUP, which may size, buffer and clone) runs after the
# slew repair from the third pass on (ECO_FIX_SETUP=0 turns it off, 1 runs
# it in every pass). On the slice of a285d05 it did not pay: with
# slew and setup repair in the first round (05e9f57) the start read
# -5.0 ps and 14 findings on the estimates but -57.4 ps and hold -13.9 ps
# once routed and swapped (34 findings), since the repaired nets in the
# north-west block route longer than their estimates. On the slice of
# ebf90e3, a fourth pass with it on the kept second pass of f5d17d9 took
# setup from -301.8 ps to -266.1 ps and hold from -3.2 ps to +6.0 ps
# (55 findings), where the third pass without it had read -302.8 ps. In
# the second pass, on the stage's result (-484.4 ps, hold -83.2 ps), it
# gave -437.0 ps but hold -105.2 ps once routed, so that round was not
# kept, where the second pass without it is kept at -301.8 ps.
set eco_fix_slew [expr {$fix_pass == 1 ? 2 : 1}]
if {[info exists ::env(ECO_FIX_SLEW)]} {
    set eco_fix_slew $::env(ECO_FIX_SLEW)
}
# The slew and capacitance repair sees the nets that it makes or changes
# on placement estimates, and the legalizer moves its buffers where the
# crowded north-west block has room, so their routed wires come out
# longer: with margins of 10% the second pass on the first pass's result
# of 5a853f4 read 18 findings on the estimates and 30 once routed
# (setup -14.8 ps); with 40% (ECO_FIX_SLEW_MARGIN), 7 and 8 (setup
# -11.8 ps, 4 threads).
set eco_fix_slew_margin 40
if {[info exists ::env(ECO_FIX_SLEW_MARGIN)]} {
    set eco_fix_slew_margin $::env(ECO_FIX_SLEW_MARGIN)
}
set eco_fix_setup [expr {$fix_pass >= 3}]
if {[info exists ::env(ECO_FIX_SETUP)]} {
    set eco_fix_setup $::env(ECO_FIX_SETUP)
}
# Repair on the routed wires (ECO_FIX_WIRES, from the fifth pass on; 0
# never, 1 in every pass). The resizer's slew repair builds its buffer
# tree from a Steiner tree of the placed pins, on which a net that the
# router took far round meets its limit: on the fourth pass of the stage
# of 66f7160 it found the 19 slew violations that the extracted wires give,
# counted their nets as repaired and added no cell, on four nets routed 2.4
# to 5.1 times their half perimeter (net6810, 12 loads, 264.4 um over
# 52.0 um), whose loads then read up to 482 ps at SS against about 57 ps
# on the placement estimate. So this step reads the slews of the extracted
# wires: the loads of each signal net with a sink over its limit are
# grouped by place (halves along the longer side, until a group spans
# eco_wire_span um of half perimeter and holds eco_wire_loads loads at
# most), and each group with a pin over the limit is driven by a buffer
# of its own at its centre, fed from the net. A new gate copy whose leaf
# reaches eco_fix_clock_slew and which clocks a single flop, so that the
# leaf split has nothing to halve, moves to that flop: on the same pass
# the leaf of u_fill_engine.g_poison[2].u_gate.u_icg_copy1 ran 166.2 um
# for a flop 20.6 um away (half perimeter), and read 197 ps at SS.
set eco_fix_wires [expr {$fix_pass >= 5}]
if {[info exists ::env(ECO_FIX_WIRES)]} {
    set eco_fix_wires $::env(ECO_FIX_WIRES)
}
set eco_wire_span   20
set eco_wire_loads  8
set eco_wire_buffer BUFx4f_ASAP7_75t_L
# Hold is repaired with the flow's margin (hold_margin, 6 ps), which the
# frozen slice meets, so that only the misses take delay cells; the
# signed-off slice read +6.1 ps in this session's set-up, and with 10 ps
# the repair gave frozen endpoints delay cells too.
set eco_fix_hold_margin $hold_margin
if {[info exists ::env(ECO_FIX_HOLD_MARGIN)]} {
    set eco_fix_hold_margin $::env(ECO_FIX_HOLD_MARGIN)
}
# Each round repairs on the last kept round's extracted wires and routes
# again. A round runs while the last one misses setup or hold or leaves a
# slew or capacitance finding, up to ECO_FIX_ROUNDS rounds, and a round is
# kept only when it routes clean and misses neither setup nor hold by more
# than the last kept one; the first round that is not kept ends the stage.
# One round is the default: the second round of 154bc37 stopped in its
# first repair with "[ERROR EST-0104] inconsistent parasitics state", once
# the first round's route had estimated parasitics from its global route
# and its extraction had been read, so later rounds are a trial setting.
set eco_fix_rounds 1
if {[info exists ::env(ECO_FIX_ROUNDS)]} {
    set eco_fix_rounds $::env(ECO_FIX_ROUNDS)
}

# Only cells that this round adds or resizes move.
proc legalize_changed {} {
    global block cells_before
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------
# A round is kept when it routes clean, gains on setup, hold or the slew
# and capacitance findings, and loses at most ECO_FIX_TOLERANCE (ps, 1 by
# default) of a missed setup or hold: the second pass of a trial on the
# result of 0c1b2e4 took hold from -7.8 ps to +6.1 ps and the findings from
# 101 to 30 on its extracted wires, at 0.9 ps of setup (-36.8 to -37.7 ps).
set eco_fix_tolerance 1
if {[info exists ::env(ECO_FIX_TOLERANCE)]} {
    set eco_fix_tolerance $::env(ECO_FIX_TOLERANCE)
}
set tolerance [expr {$eco_fix_tolerance * 1e-12}]
set kept 0

# A routed round is judged against the last kept one; the result is 1 when
# the rounds end.
proc judge_round {fix_round routed violations failure} {
    global build fix_name result_db best_setup best_hold best_findings kept tolerance
    if {$failure eq "" && ![design_is_routed]} {
        set failure "nets without wires after the detailed route"
    }
    if {$failure ne ""} {
        note "Not kept        round $fix_round, $routed changed nets, $failure"
        return 1
    }
    note "Routed          round $fix_round, $routed changed nets, $violations violations"
    extract_routed ${fix_name}_round$fix_round
    note "Extracted       round $fix_round, [state_summary]"
    if {[sta::worst_slack_cmd max] < 0} {
        swap_setup "fix round $fix_round" $build/${fix_name}_swapped$fix_round.odb
    }
    set setup [sta::worst_slack_cmd max]
    set hold  [sta::worst_slack_cmd min]
    set findings [electrical_findings]
    set figures [format "setup %.1f to %.1f ps, hold %.1f to %.1f ps" [sta::time_sta_ui $best_setup] \
        [sta::time_sta_ui $setup] [sta::time_sta_ui $best_hold] [sta::time_sta_ui $hold]]
    set worse [expr {$setup < min($best_setup, 0) - $tolerance || $hold < min($best_hold, 0) - $tolerance}]
    set better [expr {($best_setup < 0 && $setup > $best_setup) || ($best_hold < 0 && $hold > $best_hold)
                      || $findings < $best_findings}]
    append figures ", $best_findings to $findings slew and capacitance findings"
    if {$worse || !$better} {
        write_db $build/${fix_name}_rejected$fix_round.odb
        note "Not kept        round $fix_round, $figures"
        return 1
    }
    write_db $result_db
    set best_setup $setup
    set best_hold  $hold
    set best_findings $findings
    set kept $fix_round
    note "Kept            round $fix_round, $figures"
    return [expr {$setup >= 0 && $hold >= 0 && $findings == 0}]
}

# The router can stop with DRT-1231 at a pin of a frozen cell, as the ECO
# stage's does (flow/eco_change_route.tcl): the third pass of the run of
# 9b8be38 stopped so at u_waiter_store.g_waiter[58].entry[0]_reg/SE, and its
# round was lost. So the first round writes its start before the detailed
# route (${fix_name}_unrouted.odb) and the figures that it is judged
# against (${fix_name}_best.txt); a stop at such a pin leaves the pins in
# eco_change_retry.txt, and make runs this pass again in a fresh session
# (ECO_FIX_TRY 2, then 3), which destroys the wires of every net on those
# pins' cells, clears the stored access points and routes the slice from
# fresh guides. The last try ends the pass at a further stop. Later rounds
# (a trial setting) get no retry.
if {$fix_try > 1} {
    if {$eco_fix_rounds != 1} {
        error "the fresh-session route serves ECO_FIX_ROUNDS 1 only, not $eco_fix_rounds"
    }
    set channel [open $build/${fix_name}_best.txt]
    lassign [read $channel] best_setup best_hold best_findings
    close $channel
    set retry $build/eco_change_retry.txt
    if {![file exists $retry]} {
        error "no $retry to route again from"
    }
    set channel [open $retry]
    set eco_retry_pins [lsort -unique [split [string trim [read $channel]] \n]]
    close $channel
    file delete $retry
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
    note "Route try $fix_try     round 1, fresh session, wires of [dict size $touched] nets on the cells of [join $eco_retry_pins {, }] destroyed"
    set eco_route_start [expr {$fix_try < 3 ? "$build/${fix_name}_unrouted.odb" : ""}]
    if {[catch {route_changed $touched} outcome]} {
        set routed [dict size $touched]
        set violations 0
        set failure "the route stopped: [lindex [split $outcome \n] 0]"
    } else {
        lassign $outcome routed violations failure
    }
    judge_round 1 $routed $violations $failure
} else {
    set best_setup $start_setup
    set best_hold  $start_hold
    set best_findings [electrical_findings]
}
for {set fix_round 1} {$fix_try == 1 && $fix_round <= $eco_fix_rounds} {incr fix_round} {
    if {$fix_round > 1} {
        lassign [start_state $block $fill_cells] cells_before pins_before
    }
    # Clock sources
    set sourced 0
    foreach net [$block getNets] {
        set moved [new_gate_clocks $net]
        if {![llength $moved]} continue
        set buffer [source_copy $net $moved]
        incr sourced
        note [format "Clock source    round %d, %s, %d new gate copies moved from %s to %s" \
            $fix_round [$net getName] [llength $moved] [[[driver_of $net] getInst] getName] [$buffer getName]]
    }
    if {$sourced} {
        extract_routed ${fix_name}_source$fix_round
    }
    note "Clock sources   round $fix_round, $sourced nets given back their start loads, [state_summary]"

    # Clock leaves
    set split {}
    foreach inst [$block getInsts] {
        if {[dict exists $frozen_cells [$inst getName]]} continue
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set slew [leaf_slew $inst]
        if {$slew < $eco_fix_clock_slew} continue
        set count [llength [leaf_sinks $inst]]
        set copy [split_leaf $inst]
        if {$copy eq ""} {
            if {$eco_fix_wires && [move_leaf_gate $inst]} {
                lappend split $inst
                note [format "Clock leaf      round %d, %s, 1 flop at %.1f ps of slew at SS, gate moved to it" \
                    $fix_round [$inst getName] $slew]
            }
            continue
        }
        lappend split $inst
        note [format "Clock leaf      round %d, %s, %d flops at %.1f ps of slew at SS, split into %d and %d" \
            $fix_round [$inst getName] $count $slew [llength [leaf_sinks $inst]] [llength [leaf_sinks $copy]]]
    }
    if {[llength $split]} {
        extract_routed ${fix_name}_split$fix_round
    }
    note "Clock leaves    round $fix_round, [llength $split] split or moved, [state_summary]"

    # Slews of the extracted wires
    if {$eco_fix_wires} {
        set buffered [buffer_routed_slews $fix_round]
        if {$buffered} {
            extract_routed ${fix_name}_wires$fix_round
        }
        note "Routed slews    round $fix_round, $buffered buffers, [state_summary]"
    }

    # Repair
    set_dont_use $dont_use
    set_max_fanout $max_fanout [current_design]
    set_dont_use [get_lib_cells {*/HB*}]
    if {$eco_fix_slew && $fix_round >= $eco_fix_slew} {
        repair_design -slew_margin $eco_fix_slew_margin -cap_margin $eco_fix_slew_margin
        note "Slew repair     round $fix_round, [state_summary]"
    }
    if {$eco_fix_setup} {
        repair_timing -setup -setup_margin 2 -skip_buffer_removal
        note "Setup repair    round $fix_round, [state_summary]"
    }
    unset_dont_use [get_lib_cells {*/HB*}]
    repair_timing -hold -hold_margin $eco_fix_hold_margin
    note "Hold repair     round $fix_round, [state_summary]"
    legalize_changed
    if {$eco_fix_wires} {
        foreach inst [$block getInsts] {
            set new_buffer [expr {[string match wire_group* [$inst getName]] && ![dict exists $cells_before [$inst getName]]}]
            if {!$new_buffer && $inst ni $split} continue
            lassign [$inst getLocation] x y
            note [format "Placed          round %d, %s at (%.2f, %.2f)" $fix_round [$inst getName] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    note "Legalized       round $fix_round, [state_summary] (changed nets estimated from placement)"

    # Route. A routing error (such as DRT-0218 on a released net) ends the
    # stage with the last kept round.
    set touched [changed_nets $cells_before $pins_before 1]
    if {$fix_round == 1} {
        set eco_route_start $build/${fix_name}_unrouted.odb
        set channel [open $build/${fix_name}_best.txt w]
        puts $channel [list $best_setup $best_hold $best_findings]
        close $channel
    } else {
        set eco_route_start ""
    }
    if {[catch {route_changed $touched} outcome]} {
        set routed [dict size $touched]
        set violations 0
        set failure "the route stopped: [lindex [split $outcome \n] 0]"
    } else {
        lassign $outcome routed violations failure
    }
    if {[judge_round $fix_round $routed $violations $failure]} break
}
if {!$kept} {
    file copy -force $::env(ECO_FIX_DB) $result_db
}
note "Fix result      [expr {$kept ? "round $kept" : "the start, unchanged"}]"
close $report

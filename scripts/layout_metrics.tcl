# ==============================================================================
# layout_metrics.tcl : utilization, outline, channels, Vt mix and clock tree
# ==============================================================================

set level    $::env(LEVEL)
set database build/$level/6_final.odb
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}
set spef ""
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
} elseif {![info exists ::env(DATABASE)]} {
    set spef build/$level/6_final.spef
}
set output build/measure/$level
if {[info exists ::env(MEASURE_OUT)]} {
    set output $::env(MEASURE_OUT)
}
file mkdir $output
set_thread_count 3

source flow/platform.tcl
source flow/$level.tcl
source $platform_dir/liberty_suppressions.tcl

# A missing input stops the run before any figure is written.
foreach path [concat $database $spef] {
    if {![file readable $path]} {
        puts "FAIL  input                    $path does not exist"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Clock tree, one corner a session
# ------------------------------------------------------------------------------
# The parent run starts this script again for each corner, so that no
# latency mixes the corners. That session measures the tree and stops.
if {[info exists ::env(CLOCK_CORNER)]} {
    set corner $::env(CLOCK_CORNER)
    foreach lib [concat [corner_libs $corner] $macro_libs [dict get $level_libs $corner]] {
        read_liberty $lib
    }
    read_db $database

    # Without a SPEF, a routed database is extracted here, a globally routed
    # one is estimated from its routes and an earlier one from placement.
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$spef ne ""} {
        read_spef $spef
        set parasitics "read from $spef"
    } elseif {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        set parasitics "extracted in this session, no SPEF given"
    } else {
        source $platform_dir/setRC.tcl
        set estimate [expr {[string match 5_1_* [file tail $database]] ? "global_routing" : "placement"}]
        estimate_parasitics -$estimate
        set parasitics "estimated from [string map {_ { }} $estimate], no SPEF given"
    }
    set ::clock_tree_built 1
    set ::env(MODE) func
    read_sdc constraints/$level.sdc
    set_propagated_clock [all_clocks]

    # Late arrival of the rising edge at every clock pin of a register
    set block [ord::get_db_block]
    set latencies [dict create flops {} srams {} blocks {}]
    foreach pin [all_registers -clock_pins] {
        set inst [get_cells -of_objects $pin]
        set master [[sta::sta_to_db_inst $inst] getMaster]
        if {[$master isBlock]} {
            set group [expr {[get_property [get_lib_cells -of_objects $inst] is_memory] ? "srams" : "blocks"}]
        } else {
            set group flops
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival in {INF -INF}} {
            puts "Error: no clock arrival at [get_full_name $pin]"
            exit 1
        }
        dict lappend latencies $group $arrival
    }

    set channel [open $output/clock_$corner.txt w]
    puts $channel "parasitics $parasitics"
    dict for {group values} $latencies {
        if {![llength $values]} {
            puts $channel "group $group count 0"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $channel [format "group %s count %d min %.2f max %.2f mean %.2f" $group [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
    }
    close $channel
    exit 0
}

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------
set lines {}
set failures 0
proc verdict {kind item text} {
    global lines failures
    if {$kind eq "FAIL"} {
        incr failures
    }
    lappend lines [format "%-5s %-24s %s" $kind $item $text]
    puts [lindex $lines end]
}
proc check {passed item text} {
    verdict [expr {$passed ? "PASS" : "FAIL"}] $item $text
}

read_db $database
if {[info exists ::env(FAULTS)]} {
    source $::env(FAULTS)
}
set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
verdict INFO database "$database, level $level"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [expr {[$die dx] / $dbu}]
set die_height  [expr {[$die dy] / $dbu}]
set core_width  [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set aspect      [expr {$die_height / $die_width}]
set outline_text [format "die %.3f x %.3f um, height over width %.2f" $die_width $die_height $aspect]

# The specification's outline of about 1.6:1 is held to the window of the
# floorplan check, 1.5 to 1.7.
if {$level eq "cauca_slice"} {
    check [expr {$aspect >= 1.5 && $aspect <= 1.7}] outline/aspect "$outline_text (target [format %.1f $core_aspect]:1)"
    if {[llength $die_size]} {
        lassign $die_size frozen_width frozen_height
        check [expr {abs($die_width - $frozen_width) < 0.001 && abs($die_height - $frozen_height) < 0.001}] outline/frozen \
            [format "die %.3f x %.3f um against the frozen outline %.3f x %.3f um" \
                $die_width $die_height $frozen_width $frozen_height]
    }
} else {
    verdict INFO outline/aspect "$outline_text (plan about 215 x 280 um)"
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Standard cells are every core cell but fill and decap, taps and ties
# included. The Vt mix counts logic cells alone, taps aside.
set cell_area   0.0
set logic_count 0
set logic_area  0.0
set slvt_count  0
set slvt_area   0.0
set macros      {}
set macro_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr logic_count
    set logic_area [expr {$logic_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
        set slvt_area [expr {$slvt_area + $area}]
    }
}

# Row area is the core less the macros and the halos where rows are cut.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / ($dbu * $dbu)}]
}
set free_area [expr {$core_width * $core_height - $macro_area}]
if {$row_area <= 0 || $free_area <= 0} {
    verdict FAIL utilization "no rows or no free core area"
} else {
    set with_halos [expr {100.0 * $cell_area / $row_area}]
    set plain      [expr {100.0 * $cell_area / $free_area}]
    verdict INFO utilization/rows [format "%.1f%% of the row area (%.1f um2 of %.1f, macros and halos excluded)" \
        $with_halos $cell_area $row_area]
    set text [format "%.1f%% of the core less macros (%.1f um2 of %.1f)" $plain $cell_area $free_area]

    # The slice is sized at the specification's 56%, and the flow then adds
    # buffers. The window is that of the floorplan check, 50 to 62%.
    if {$level eq "cauca_slice"} {
        check [expr {$plain >= 50.0 && $plain <= 62.0}] utilization \
            "$text, window 50 to 62% around the [format %.0f [expr {100 * $core_utilization}]]% sizing"
    } else {
        verdict INFO utilization $text
    }
}

if {$logic_count == 0} {
    verdict FAIL slvt "no logic cells"
} else {
    set count_share [expr {100.0 * $slvt_count / $logic_count}]
    set area_share  [expr {100.0 * $slvt_area / $logic_area}]
    check [expr {$count_share <= 100.0 * $slvt_share_max}] slvt/count \
        [format "%.1f%% of %d logic cells (limit %.0f%%)" $count_share $logic_count [expr {100 * $slvt_share_max}]]
    verdict INFO slvt/area [format "%.1f%% of %.1f um2 of logic cells" $area_share $logic_area]
}

# ------------------------------------------------------------------------------
# Macro channels
# ------------------------------------------------------------------------------
# Gaps between macros that face each other across a channel, and from each
# macro to the nearest core edge. Abutting macros leave no channel.
set across {}
set along  {}
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [string map {\\ {}} [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach first $boxes {
    lassign $first name x0 y0 x1 y1
    foreach second $boxes {
        lassign $second other u0 v0 u1 v1
        if {$name eq $other} {
            continue
        }
        if {$v0 < $y1 && $y0 < $v1 && $u0 >= $x1} {
            lappend across [list [expr {($u0 - $x1) / $dbu}] "$name to $other"]
        }
        if {$u0 < $x1 && $x0 < $u1 && $v0 >= $y1} {
            lappend along [list [expr {($v0 - $y1) / $dbu}] "$name to $other"]
        }
    }
}
set across [lsort -real -index 0 $across]
set along  [lsort -real -index 0 $along]
set expected_macros [dict get {cauca_slice 9 cauca_mshr 4} $level]
check [expr {[llength $macros] == $expected_macros}] macros/count \
    "[llength $macros] macros of [format %.1f $macro_area] um2 (expected $expected_macros)"

if {$level eq "cauca_slice"} {
    # Columns side by side, each with a channel in front of it
    if {![llength $across]} {
        verdict FAIL macros/channels "no two macro columns face each other"
    } else {
        lassign [lindex $across 0] gap pair
        check [expr {$gap >= $macro_channel - 0.005}] macros/channels \
            [format "narrowest channel between columns %.2f um, %s (at least %.1f um)" $gap $pair $macro_channel]
    }
    if {[llength $along]} {
        lassign [lindex $along 0] gap pair
        verdict INFO macros/stack [format "closest macros in a column %.2f um apart, %s" $gap $pair]
    }
} else {
    # Partitions north and south of each other, the spine between the columns
    if {![llength $along]} {
        verdict FAIL macros/channels "no partition lies north of another"
    } else {
        set widest [lindex $along end]
        lassign $widest gap pair
        check [expr {$gap <= $slice_channel_max + 0.005}] macros/channels \
            [format "widest channel between partitions %.2f um, %s (at most %.1f um)" $gap $pair $slice_channel_max]
        lassign [lindex $along 0] gap pair
        verdict INFO macros/channels_min [format "narrowest channel between partitions %.2f um, %s" $gap $pair]
    }
    if {[llength $across]} {
        lassign [lindex $across 0] gap pair
        verdict INFO macros/spine [format "spine between partition columns %.2f um, %s (plan about 45 um)" $gap $pair]
    }
}

if {[llength $macros]} {
    set edges [dict create left {} right {} bottom {} top {}]
    foreach box $boxes {
        lassign $box name x0 y0 x1 y1
        dict lappend edges left   [expr {($x0 - [$core xMin]) / $dbu}]
        dict lappend edges right  [expr {([$core xMax] - $x1) / $dbu}]
        dict lappend edges bottom [expr {($y0 - [$core yMin]) / $dbu}]
        dict lappend edges top    [expr {([$core yMax] - $y1) / $dbu}]
    }
    set text {}
    dict for {side gaps} $edges {
        lappend text [format "%s %.2f" $side [tcl::mathfunc::min {*}$gaps]]
    }
    verdict INFO macros/core_edge "nearest macro to each core edge, um: [join $text {, }]"
}

# ------------------------------------------------------------------------------
# Clock tree at SS and FF
# ------------------------------------------------------------------------------
# Each corner in a session of its own. Every SRAM and block must be a clock
# sink, or the figures are incomplete.
set expected [dict create srams 0 blocks 0]
foreach inst $macros {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        dict incr expected srams
    } else {
        dict incr expected blocks
    }
}
foreach corner {ss ff} {
    set result $output/clock_$corner.txt
    file delete -force $result
    set ::env(CLOCK_CORNER) $corner
    set ::env(DATABASE) $database
    set ::env(MEASURE_OUT) $output
    if {$spef ne ""} {
        set ::env(SPEF) $spef
    }
    set status [catch {exec openroad -no_init -exit -threads 3 [info script] >& $output/clock_$corner.log} message]
    unset ::env(CLOCK_CORNER)
    if {$status || ![file readable $result]} {
        verdict FAIL clock/$corner "the clock session failed, see $output/clock_$corner.log"
        continue
    }
    set channel [open $result]
    set figures {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^parasitics (.+)$} $line -> text]} {
            verdict INFO clock/$corner/parasitics $text
        } elseif {[regexp {^group (\w+) count 0$} $line -> group]} {
            dict set figures $group {}
        } elseif {[regexp {^group (\w+) count (\d+) min (\S+) max (\S+) mean (\S+)$} $line -> group count low high mean]} {
            dict set figures $group [list $count $low $high $mean]
        } else {
            verdict FAIL clock/$corner "cannot read '$line' in $result"
        }
    }
    close $channel
    foreach group {flops srams blocks} {
        if {![dict exists $figures $group]} {
            verdict FAIL clock/$corner "$result has no figure for $group"
            dict set figures $group {}
        }
    }
    if {![llength [dict get $figures flops]]} {
        verdict FAIL clock/$corner/flops "no clocked flop"
        continue
    }
    foreach group {srams blocks} {
        set count [lindex [dict get $figures $group] 0]
        if {$count eq ""} {
            set count 0
        }
        if {$count != [dict get $expected $group]} {
            verdict FAIL clock/$corner/$group "$count clock pins for [dict get $expected $group] $group"
        }
    }
    foreach group {flops srams blocks} {
        set values [dict get $figures $group]
        if {![llength $values]} {
            continue
        }
        lassign $values count low high mean
        set text [format "%d clock pins, latency min %.1f max %.1f mean %.1f ps" $count $low $high $mean]
        if {$group eq "flops"} {
            append text [format ", skew %.1f ps" [expr {$high - $low}]]
        }
        verdict INFO clock/$corner/$group $text
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set channel [open $output/layout_metrics.txt w]
puts $channel [join $lines \n]
close $channel
if {$failures} {
    puts "LAYOUT METRICS FAIL ($failures items)"
    exit 1
}
puts "LAYOUT METRICS PASS"
exit 0

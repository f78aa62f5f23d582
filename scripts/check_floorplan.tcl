# ==============================================================================
# check_floorplan.tcl : placed slice against its floorplan and scan targets
# ==============================================================================
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl
#   DATABASE  placed database (default build/cauca_slice/3_place.odb)
#   FAULTS    optional Tcl file sourced after loading, to plant faults

set level    cauca_slice
set database build/cauca_slice/3_place.odb
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}
set ::env(LEVEL) $level
source flow/$level.tcl

# Listed misses
# A row check_floorplan.ITEM in signoff/pending turns that item's failure
# into OPEN. A listed item that passes fails, so that no stale row stays.
set listed {}
set pending_file signoff/pending
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^check_floorplan\.(\S+)\s+(.*)$} $line -> item reason]} {
            dict set listed $item $reason
        }
    }
    close $channel
}

set failures 0
set open_items {}
proc verdict {item passed text} {
    global failures listed open_items judged
    set judged($item) 1
    if {$passed && [dict exists $listed $item]} {
        puts [format "FAIL  %-22s %s, but signoff/pending lists it as a miss" $item $text]
        incr failures
    } elseif {$passed} {
        puts [format "PASS  %-22s %s" $item $text]
    } elseif {[dict exists $listed $item]} {
        puts [format "OPEN  %-22s %s (listed in signoff/pending)" $item $text]
        lappend open_items $item
    } else {
        puts [format "FAIL  %-22s %s" $item $text]
        incr failures
    }
}

if {![file exists $database]} {
    puts "FAIL  database               $database does not exist"
    exit 1
}
read_db $database
if {[info exists ::env(FAULTS)]} {
    source $::env(FAULTS)
}

set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_left   [expr {[$die xMin] / $dbu}]
set die_right  [expr {[$die xMax] / $dbu}]
set die_bottom [expr {[$die yMin] / $dbu}]
set die_top    [expr {[$die yMax] / $dbu}]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set macros     {}
set flops      {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
    set name [$master getName]
    if {[string match SDFH* $name]} {
        lappend flops $inst
    } elseif {[string match DFF* $name]} {
        lappend plain_flops $inst
    }
}
set core_width  [expr {([$core xMax] - [$core xMin]) / $dbu}]
set core_height [expr {([$core yMax] - [$core yMin]) / $dbu}]
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
set aspect      [expr {($die_top - $die_bottom) / ($die_right - $die_left)}]

verdict settings/utilization [expr {abs($core_utilization - 0.56) < 0.005}] \
    "the outline is sized for [format %.2f $core_utilization] (specification 0.56)"
verdict utilization [expr {$utilization >= 0.50 && $utilization <= 0.62}] \
    [format "%.1f%% of the free core area (window 50 to 62%% around the 56%% sizing)" [expr {100 * $utilization}]]
verdict outline/aspect [expr {$aspect >= 1.5 && $aspect <= 1.7}] \
    [format "die %.2f x %.2f um, height over width %.2f (about 1.6)" \
        [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $aspect]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set logic_strip 12.0
set wrong_side {}
set wrong_orient {}
set columns {}
foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / $dbu}]
    if {$left < $die_left + $logic_strip} {
        lappend wrong_side [$inst getName]
    }
    if {[$inst getOrient] ne "R0"} {
        lappend wrong_orient "[$inst getName] [$inst getOrient]"
    }
    dict lappend columns [format %.3f $left] [expr {[$box xMax] / $dbu}]
}
verdict macros/count [expr {[llength $macros] == 9}] "[llength $macros] macros (eight staging, one waiter)"
verdict macros/side [expr {[llength $wrong_side] == 0}] \
    "macros at least $logic_strip um from the pin edge: [expr {[llength $macros] - [llength $wrong_side]}] of [llength $macros] $wrong_side"
verdict macros/orientation [expr {[llength $wrong_orient] == 0}] \
    "R0, pins facing the spine edge: [expr {[llength $macros] - [llength $wrong_orient]}] of [llength $macros] $wrong_orient"

# Channel in front of each column, to the next column or to the core
set lefts [lsort -real [dict keys $columns]]
set narrow {}
for {set index 1} {$index < [llength $lefts]} {incr index} {
    set left [lindex $lefts $index]
    set previous_right [tcl::mathfunc::max {*}[dict get $columns [lindex $lefts [expr {$index - 1}]]]]
    set gap [expr {$left - $previous_right}]
    if {$gap < $macro_channel - 0.01} {
        lappend narrow [format "%.2f um at x %.2f" $gap $left]
    }
}
verdict macros/channels [expr {[llength $narrow] == 0}] \
    "channels between [llength $lefts] macro columns at least $macro_channel um $narrow"

set crowded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set halo [$macro getBBox]
        if {[$box xMax] > [$halo xMin] && [$box xMin] < [$halo xMax] && [$box yMax] > [$halo yMin] && [$box yMin] < [$halo yMax]} {
            incr crowded
            if {$crowded <= 3} {
                puts "      [$inst getName] [[$inst getMaster] getName] in [$macro getName]"
            }
        }
    }
}
verdict macros/keep_out [expr {$crowded == 0}] "$crowded standard cells overlap a macro"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set off_edge {}
set bad_layer {}
set positions {}
set signal_bterms {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lappend signal_bterms $bterm
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] / $dbu > $die_left + 0.01} {
                lappend off_edge $name
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni $pin_layers} {
                lappend bad_layer "$name $layer"
            }
            lappend positions [list [expr {[$box yMin] / $dbu}] $name]
        }
    }
}
verdict pins/side [expr {[llength $off_edge] == 0}] \
    "[expr {[llength $signal_bterms] - [llength $off_edge]}] of [llength $signal_bterms] signal pins on the spine edge [lrange $off_edge 0 4]"
verdict pins/layers [expr {[llength $bad_layer] == 0}] "pins on $pin_layers only [lrange $bad_layer 0 4]"

# Bottom-to-top order of the pin groups
set group_of {}
set group 0
foreach pattern $pin_order {
    foreach bterm $signal_bterms {
        set name [$bterm getName]
        if {[string match $pattern $name] && ![dict exists $group_of $name]} {
            dict set group_of $name $group
        }
    }
    incr group
}
set last -1
set out_of_order {}
foreach entry [lsort -real -index 0 $positions] {
    set name [lindex $entry 1]
    if {![dict exists $group_of $name]} {
        lappend out_of_order "$name (no group)"
        continue
    }
    set this [dict get $group_of $name]
    if {$this < $last} {
        lappend out_of_order $name
    }
    set last [expr {max($last, $this)}]
}
verdict pins/order [expr {[llength $out_of_order] == 0}] \
    "pins follow the bottom-to-top order of the settings [lrange $out_of_order 0 4]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
                lappend high "[$net getName] [$layer getName]"
            }
        }
    }
}
verdict layers/grid [expr {[llength $high] == 0}] "supply straps on M6 and below [lrange [lsort -unique $high] 0 3]"
if {[info exists route_layers] && [info exists clock_route_layers]} {
    set signal_top [lindex [split $route_layers -] end]
    set clock_top  [lindex [split $clock_route_layers -] end]
    verdict layers/settings [expr {$signal_top eq "M6" && $clock_top eq "M6"}] \
        "the flow routes signals on $route_layers and the clock on $clock_route_layers (specification: up to M6)"
} else {
    verdict layers/settings 0 "the flow settings name no routing layers (route_layers, clock_route_layers)"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
verdict scan/flops [expr {[llength $plain_flops] == 0 && [llength $flops] > 0}] \
    "[llength $flops] scan flops, [llength $plain_flops] flops without scan"

set on_chain {}
set chain_lengths {}
set broken {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set length 0
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set reached 0
    while {$net ne "NULL" && $length <= [llength $flops]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_in\[$chain\]"} {
                    set reached 1
                }
            }
            break
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set on_chain [$inst getName] $chain
            incr length
            set net [[$inst findITerm SI] getNet]
        } else {
            # Buffers and inverters in the chain are passed through
            set input ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                }
            }
            if {$input eq ""} {
                break
            }
            set net [$input getNet]
        }
    }
    lappend chain_lengths $length
    if {!$reached} {
        lappend broken $chain
    }
}
verdict scan/chains [expr {[llength $broken] == 0}] "chains from scan_in to scan_out, lengths $chain_lengths, broken: $broken"
verdict scan/coverage [expr {[dict size $on_chain] == [llength $flops]}] \
    "[dict size $on_chain] of [llength $flops] scan flops on a chain"
set spread [expr {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths]}]
verdict scan/balance [expr {$spread <= 1}] "chain lengths differ by $spread"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach item [dict keys $listed] {
    if {$item ni $open_items} {
        if {![info exists judged($item)]} {
            puts [format "FAIL  %-22s listed in signoff/pending, but the check has no such item" $item]
            incr failures
        }
    }
}
if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures items)"
    exit 1
}
if {[llength $open_items]} {
    puts "FLOORPLAN CHECK OPEN ([llength $open_items] listed misses: [join $open_items {, }])"
    exit 0
}
puts "FLOORPLAN CHECK PASS"
exit 0

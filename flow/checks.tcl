# ==============================================================================
# checks.tcl : checks that stop the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Every warning while the SDC is read fails the stage. OpenSTA only warns
# about a name that matches nothing and then applies the rest.
proc read_constraints {file} {
    tee -variable messages [list read_sdc $file]
    set problems [regexp -all -inline -line {^.*\[(WARNING|ERROR) STA-\d+\].*$} $messages]
    if {[llength $problems]} {
        error "$file: [expr {[llength $problems] / 2}] constraint problems"
    }
}

proc check_constrained {report} {
    tee -file $report [list check_setup -verbose]
    tee -append -file $report [list report_checks -unconstrained -format end -group_path_count 20]
    set text [read [set channel [open $report]]]
    close $channel
    if {[regexp -line {^Warning: There (is|are) \d+ .*$} $text problem]} {
        error "timing set-up: $problem (see $report)"
    }
    if {[regexp -line {^\S+\s+\S+\s+\S+\s+\(unconstrained\)$} $text]} {
        error "timing set-up: unconstrained endpoints (see $report)"
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach value [lrange $corners 0 1] {
            if {$value % $grid} {
                error "macro $name is off the manufacturing grid"
            }
        }
        foreach {other other_corners} $boxes {
            lassign $other_corners x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macro $name overlaps $other"
            }
        }
        lappend boxes $name $corners
    }
    puts "Macros: [expr {[llength $boxes] / 2}] placed inside the core, none overlapping"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
proc check_supplies {} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                puts "Supply pin not on a supply net: [$inst getName]/[[$iterm getMTerm] getName]"
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        error "$unconnected supply pins are not on a supply net"
    }
    foreach net {VDD VSS} {
        tee -variable messages [list check_power_grid -net $net]
        if {[regexp {\[(WARNING|ERROR) PSM-\d+\]} $messages]} {
            error "power grid check failed on $net"
        }
    }
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Counts standard cells by type and threshold voltage, taps and fill aside.
proc report_cells {report} {
    global slvt_share_max
    set by_type [dict create]
    set by_vt   [dict create]
    set total   0
    set area    0.0
    set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} [$master getName] -> type vt]} continue
        if {[regexp {^(DECAP|FILLER|TAPCELL)} $type]} continue
        dict incr by_type $type
        dict incr by_vt $vt
        incr total
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    set channel [open $report w]
    puts $channel [format "%-20s %8s" Cell Count]
    foreach type [lsort [dict keys $by_type]] {
        puts $channel [format "%-20s %8d" $type [dict get $by_type $type]]
    }
    puts $channel ""
    puts $channel [format "%-20s %8s %7s" Threshold Count Share]
    foreach vt [lsort [dict keys $by_vt]] {
        puts $channel [format "%-20s %8d %6.1f%%" $vt [dict get $by_vt $vt] [expr {100.0 * [dict get $by_vt $vt] / $total}]]
    }
    puts $channel [format "%-20s %8d" total $total]
    set block      [ord::get_db_block]
    set core       [$block getCoreArea]
    set core_area  [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        }
    }
    puts $channel [format "%-20s %8.1f um2" area $area]
    puts $channel [format "%-20s %8.1f %%" utilization [expr {100.0 * $area / ($core_area - $macro_area)}]]
    close $channel
    puts [read [set channel [open $report]]]
    close $channel

    set slvt [expr {[dict exists $by_vt SL] ? [dict get $by_vt SL] : 0}]
    if {$slvt > $slvt_share_max * $total} {
        error "SLVT cells are [format %.1f [expr {100.0 * $slvt / $total}]]% of $total"
    }
}

# ==============================================================================
# flat_timing_summary.tcl : summary table of the flat timing sessions
# ==============================================================================

set output build/flat_timing
if {[info exists ::env(FLAT_OUT)]} {
    set output $::env(FLAT_OUT)
}
set sessions {func_ss func_ff shift_ss shift_ff}
if {[info exists ::env(FLAT_SESSIONS)]} {
    set sessions $::env(FLAT_SESSIONS)
}
set problems {}
set misses {}

# ------------------------------------------------------------------------------
# Session records
# ------------------------------------------------------------------------------
proc number {value} {
    expr {$value eq "-" || [string is double -strict $value] || $value in {INF -INF}}
}

set data [dict create]
foreach session $sessions {
    set file $output/$session/results.txt
    if {![file readable $file]} {
        lappend problems "$session: no results.txt, so the session did not complete (see $output/$session.log)"
        continue
    }
    set record [dict create ports {} paths {} inputs {} parasitics {} complete 0]
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string match #* $line]} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        set key [lindex $fields 0]
        set good 1
        switch -- $key {
            session {
                set good [expr {$line eq "session [string map {_ { }} $session]"}]
            }
            commit {
                set good [regexp {^commit (\w+) (clean|modified)$} $line -> hash state]
                dict set record commit "$hash ($state)"
            }
            input {
                set good [expr {[llength $fields] == 4}]
                dict lappend record inputs [lrange $fields 1 end]
            }
            parasitics {
                set good [regexp {^parasitics (\w+) (.+)$} $line -> which text]
                dict lappend record parasitics "$which: $text"
            }
            period - leaves - unannotated - over_budget - untimed - seconds {
                set good [expr {[llength $fields] == 2 && [string is double -strict [lindex $fields 1]]}]
                dict set record $key [lindex $fields 1]
            }
            setup - hold {
                if {[regexp {^(setup|hold) wns (\S+) tns (\S+) violations (\d+) uncertainty (\S+)$} $line -> check wns tns count uncertainty]} {
                    set good [expr {[number $wns] && [number $tns] && [number $uncertainty]}]
                    dict set record $check [list $wns $tns $count $uncertainty]
                } elseif {[regexp {^(setup|hold) path (\S+) (\S+) (\S+)$} $line -> check slack start end]} {
                    set good [number $slack]
                    dict lappend record paths [list $check $slack $start $end]
                } else {
                    set good 0
                }
            }
            reference {
                set good [regexp {^reference (\S+) arrival (\S+) spine_mean (\S+) flat_mean (\S+)$} $line -> pin arrival spine flat]
                set good [expr {$good && [number $arrival] && [number $spine] && [number $flat]}]
                dict set record reference [list $pin $arrival $spine $flat]
            }
            slice {
                set good [regexp {^slice (u_slice\d) mean_clock (\S+) flops (\d+)$} $line -> name mean flops]
                dict set record mean $name $mean
            }
            port {
                set good [expr {[llength $fields] == 14}]
                foreach value [lrange $fields 4 end] {
                    if {![number $value]} {
                        set good 0
                    }
                }
                dict lappend record ports [lrange $fields 1 end]
            }
            complete {
                set good [expr {[llength $fields] == 1}]
                dict set record complete 1
            }
            default {
                set good 0
            }
        }
        if {!$good} {
            lappend problems "$file line $number: cannot read '$line'"
        }
    }
    close $channel
    foreach key {commit period reference setup hold over_budget untimed seconds} {
        if {![dict exists $record $key]} {
            lappend problems "$file: no $key line"
        }
    }
    if {![dict get $record complete]} {
        lappend problems "$file: the record is not complete"
    }
    if {![llength [dict get $record ports]]} {
        lappend problems "$file: no slice port figures"
    }
    dict set data $session $record
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set text {}
proc line {{string ""}} {
    global text
    lappend text $string
}

line "Flat timing of cauca_mshr with four cauca_slice netlists"
line
set first [lindex [dict keys $data] 0]
if {$first ne ""} {
    set record [dict get $data $first]
    line "Run:         make flat-timing (scripts/flat_timing.tcl in sta, one session per mode and corner)"
    line "Commit:      [dict get $record commit]"
    foreach entry [dict get $record inputs] {
        line [format "Input:       %-14s %s (%s)" {*}$entry]
    }
    foreach entry [dict get $record parasitics] {
        line "Parasitics:  $entry"
    }
}
line

# Port delays count from the reference pin that the SDC chose, with the
# spine's registers alone clocked, as in the top's own runs.
line "Port delay reference, ps of clock arrival"
line
line [format "%-9s %-48s %8s %8s %8s" Session "Reference pin" Arrival "Spine" "All"]
line [format "%-9s %-48s %8s %8s %8s" "" "" "" "mean" "flops"]
dict for {session record} $data {
    if {[dict exists $record reference]} {
        line [format "%-9s %-48s %8s %8s %8s" $session {*}[dict get $record reference]]
    }
}
line

# Setup and hold by session
line "1. Setup and hold, ps"
line
line [format "%-9s %8s %10s %13s %7s %10s %13s %7s %8s" Session Period "Setup WNS" "Setup TNS" Failing "Hold WNS" "Hold TNS" Failing Seconds]
foreach session $sessions {
    if {![dict exists $data $session]} {
        line [format "%-9s %s" $session "not available"]
        continue
    }
    set record [dict get $data $session]
    if {![dict exists $record setup] || ![dict exists $record hold]} {
        line [format "%-9s %s" $session "incomplete"]
        continue
    }
    lassign [dict get $record setup] setup_wns setup_tns setup_count
    lassign [dict get $record hold] hold_wns hold_tns hold_count
    line [format "%-9s %8s %10s %13s %7s %10s %13s %7s %8s" $session [dict get $record period] \
        $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count [dict get $record seconds]]
    if {$setup_count > 0 || ($setup_wns ne "INF" && $setup_wns < 0)} {
        lappend misses "$session setup WNS $setup_wns ps on $setup_count endpoints"
    }
    if {$hold_count > 0 || ($hold_wns ne "INF" && $hold_wns < 0)} {
        lappend misses "$session hold WNS $hold_wns ps on $hold_count endpoints"
    }
}
line

line "2. Worst paths"
line
foreach session [dict keys $data] {
    foreach path [lrange [dict get $data $session paths] 0 end] {
        lassign $path check slack start end
        line [format "%-9s %-6s %9s  %s -> %s" $session $check $slack $start $end]
    }
}
line

# Port budgets, worst instance of each group. Setup figures come from the
# SS session and hold figures from the FF session of the same mode.
line "3. Slice port budgets, ps from the mean clock arrival at the slice's flops"
line
line [format "%-5s %-12s %-6s %5s %7s %8s %8s %8s %8s %7s %8s %8s %7s %7s" \
    Mode Group Dir Bits Untimed "Max" "Outside" Inside Setup "Min" Outside Hold "Over" "Over"]
line [format "%-5s %-12s %-6s %5s %7s %8s %8s %8s %8s %7s %8s %8s %7s %7s" \
    "" "" "" "" "" budget "max SS" "max SS" "SS" budget "min FF" "FF" SS FF]
set over_total 0
foreach mode {func shift} {
    set groups [dict create]
    foreach corner {ss ff} {
        if {![dict exists $data ${mode}_$corner]} {
            continue
        }
        foreach row [dict get $data ${mode}_$corner ports] {
            lassign $row instance group direction bits untimed over budget_max outside_max inside_max setup budget_min outside_min hold
            set key [list $group $direction]
            if {![dict exists $groups $key]} {
                dict set groups $key [dict create bits 0 untimed 0 over_ss 0 over_ff 0 budget_max $budget_max \
                    budget_min $budget_min outside_max - inside_max - setup - outside_min - hold -]
            }
            set figures [dict get $groups $key]
            dict incr figures over_$corner $over
            incr over_total $over
            if {$corner eq "ss" || ![dict exists $data ${mode}_ss]} {
                dict incr figures bits $bits
                dict incr figures untimed $untimed
                foreach {name value better} [list outside_max $outside_max max inside_max $inside_max max setup $setup min] {
                    set current [dict get $figures $name]
                    if {$value ne "-" && ($current eq "-" || [tcl::mathfunc::$better $current $value] == $value)} {
                        dict set figures $name $value
                    }
                }
            }
            if {$corner eq "ff"} {
                foreach {name value} [list outside_min $outside_min hold $hold] {
                    set current [dict get $figures $name]
                    if {$value ne "-" && ($current eq "-" || $value < $current)} {
                        dict set figures $name $value
                    }
                }
            }
            dict set groups $key $figures
        }
    }
    dict for {key figures} $groups {
        dict with figures {
            line [format "%-5s %-12s %-6s %5s %7s %8s %8s %8s %8s %7s %8s %8s %7s %7s" $mode {*}$key $bits $untimed \
                $budget_max $outside_max $inside_max $setup $budget_min $outside_min $hold $over_ss $over_ff]
        }
    }
}
if {$over_total} {
    lappend misses "$over_total slice port findings over budget (see $output/*/ports_over.txt)"
}
line

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach problem $problems {
    line "ERROR $problem"
}
foreach miss $misses {
    line "MISS  $miss"
}
if {[llength $problems]} {
    line "FLAT TIMING ERROR ([llength $problems] problems, [llength $misses] misses)"
} elseif {[llength $misses]} {
    line "FLAT TIMING FAIL ([llength $misses] misses)"
} else {
    line "FLAT TIMING PASS"
}

file mkdir $output
set channel [open $output/summary.txt w]
puts $channel [join $text \n]
close $channel
puts [join $text \n]
exit [expr {[llength $problems] || [llength $misses]}]

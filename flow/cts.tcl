# ==============================================================================
# cts.tcl : clock tree, then setup and hold repair
# ==============================================================================
# The top level has its own clock tree
if {$::env(LEVEL) eq "cauca_mshr"} {
    source flow/top_cts.tcl
    exit
}

source flow/open.tcl
read_db $build/3_place.odb
read_constraints constraints/$level.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_max_fanout $max_fanout [current_design]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The platform's clock wire estimate is for M1 to M3. The tree is routed on
# M5 and above, which has less than half the resistance.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Clock gates by place
# ------------------------------------------------------------------------------
# A gate drives the registers that synthesis gave it, and some of those sets
# spread over 80 um. Each such set is split into clusters by place, every
# cluster gets a copy of the gate at its centre, and the gate's own subtree
# stays short. Its clock then arrives close to its registers' arrival, which
# leaves the enable paths most of the cycle.
proc gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc split_sinks {sinks count} {
    set points {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
    }
    # Seeds along the longer side of the set's box
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set size [expr {double([llength $sorted]) / $count}]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        set chunk [lrange $sorted [expr {int($i * $size)}] [expr {int(($i + 1) * $size) - 1}]]
        set cx 0.0
        set cy 0.0
        foreach point $chunk {
            set cx [expr {$cx + [lindex $point 1]}]
            set cy [expr {$cy + [lindex $point 2]}]
        }
        lappend centres [list [expr {$cx / [llength $chunk]}] [expr {$cy / [llength $chunk]}]]
    }
    # A few rounds of nearest-centre assignment
    for {set round 0} {$round < 8} {incr round} {
        set groups [lrepeat $count {}]
        foreach point $points {
            lassign $point iterm x y
            set best 0
            set best_distance inf
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $centres $i] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $i
                }
            }
            lset groups $best [concat [lindex $groups $best] [list $point]]
        }
        set centres {}
        foreach group $groups {
            if {![llength $group]} {
                lappend centres {0 0}
                continue
            }
            set cx 0.0
            set cy 0.0
            foreach point $group {
                set cx [expr {$cx + [lindex $point 1]}]
                set cy [expr {$cy + [lindex $point 2]}]
            }
            lappend centres [list [expr {$cx / [llength $group]}] [expr {$cy / [llength $group]}]]
        }
    }
    set result {}
    foreach group $groups centre $centres {
        if {[llength $group]} {
            lappend result [list [lmap point $group {lindex $point 0}] $centre]
        }
    }
    return $result
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gate_copies 0
foreach gate $gates {
    set sinks [gate_sinks $gate]
    # Nearest-centre groups can grow past the limit where registers bunch
    # (44 on one copy of the install port's head gate at a285d05, 67.7 ps of
    # clock slew at TT), so the split is made again with one more copy until
    # no group is over it.
    set count [expr {int(ceil(double([llength $sinks]) / $clock_gate_sinks))}]
    while {1} {
        set clusters [split_sinks $sinks $count]
        set largest [tcl::mathfunc::max 0 {*}[lmap cluster $clusters {llength [lindex $cluster 0]}]]
        if {![llength $clusters] || $largest <= $clock_gate_sinks || $count >= [llength $sinks]} break
        incr count
    }
    set index 0
    foreach cluster $clusters {
        lassign $cluster members centre
        lassign $centre cx cy
        if {$index == 0} {
            set copy $gate
            $copy swapMaster $gate_master
        } else {
            set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_copy$index"]
            [$copy findITerm GCLK] connect $net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $net
            }
            incr gate_copies
        }
        $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "Clock gates: [llength $gates], copies added $gate_copies"
detailed_placement

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------
# The builder would give the SRAMs a tree of their own, clocked well ahead
# of the flops. Their clock pins are taken off the net here and get a branch
# of their own once the register tree is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend sram_clocks $iterm
            $iterm disconnect
        }
    }
}

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable {*}$cts_flags

# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints constraints/$level.sdc

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# ------------------------------------------------------------------------------
# SRAM clock branch
# ------------------------------------------------------------------------------
# Each SRAM clock pin gets its own buffer beside the macro, fed from the point
# of the register tree whose arrival lets the SRAM clock come sram_clock_lead
# ahead of the registers' mean. An early SRAM clock keeps the hold of its
# inputs without delay cells and gives its read data more of the cycle.
proc clock_ungated {driver} {
    while {1} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 0
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            return 0
        }
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 1
        }
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrivals {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set iterm [$inst findITerm CLK]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend register_arrivals [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        }
    }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set sram_target [expr {$register_mean - $sram_clock_lead}]

set taps {}
foreach net [$block getNets] {
    if {![string match clknet* [$net getName]] && [$net getName] ne "clk"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [clock_ungated $iterm]} {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lassign [$iterm getAvgXY] found x y
            lappend taps [list $net [get_property [get_pins $pin] arrival_max_rise] $x $y]
        }
    }
}

set sram_master [[ord::get_db] findMaster $sram_clock_buffer]
set branch_delay $sram_branch_delay
foreach iterm $sram_clocks {
    lassign [$iterm getAvgXY] found sram_x sram_y
    set best_cost inf
    foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {(abs($x - $sram_x) + abs($y - $sram_y)) / 1000.0}]
        set predicted [expr {$arrival + $branch_delay + $sram_wire_delay * $distance}]
        set cost [expr {abs($predicted - $sram_target) + 0.2 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best_net $net
            set best_distance $distance
            set best_predicted $predicted
        }
    }
    set name "[[$iterm getInst] getName]_clock"
    set buffer [odb::dbInst_create $block $sram_master [string map {\\ {}} $name]]
    [$buffer findITerm A] connect $best_net
    set net [odb::dbNet_create $block [string map {\\ {}} "${name}_net"]]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($sram_x) - 2000}] [expr {int($sram_y)}]
    $buffer setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

# The branch's delay is estimated, so each buffer is moved once to the tap
# that corrects its measured error.
proc tap_delay {tap sram_x sram_y} {
    lassign $tap net arrival x y
    set distance [expr {(abs($x - $sram_x) + abs($y - $sram_y)) / 1000.0}]
    return [expr {$arrival + $::sram_wire_delay * $distance}]
}
foreach iterm $sram_clocks {
    set actual [get_property [get_pins "[[$iterm getInst] getName]/clk"] arrival_max_rise]
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            set input [[$candidate getInst] findITerm A]
        }
    }
    lassign [$iterm getAvgXY] found sram_x sram_y
    set current [tap_delay [lsearch -inline -index 0 $taps [$input getNet]] $sram_x $sram_y]
    set best_cost inf
    foreach tap $taps {
        set predicted [expr {$actual + [tap_delay $tap $sram_x $sram_y] - $current}]
        set cost [expr {abs($predicted - $sram_target) + 0.2 * abs([lindex $tap 2] - $sram_x) / 1000.0
                        + 0.2 * abs([lindex $tap 3] - $sram_y) / 1000.0}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best_net [lindex $tap 0]
        }
    }
    $input disconnect
    $input connect $best_net
}
estimate_parasitics -placement
foreach iterm $sram_clocks {
    set pin "[[$iterm getInst] getName]/clk"
    puts [format "SRAM clock: %s at %.1f ps, target %.1f ps" [[$iterm getInst] getName] \
        [get_property [get_pins $pin] arrival_max_rise] $sram_target]
}
puts [format "Register clock: mean %.1f ps at SS" $register_mean]

# ------------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------------
# The gates' registers hang directly on each gate, so a gate whose registers
# come early is delayed at its clock input by a chain of buffers, one for
# each gate_step_delay of its lead over the registers' mean.
if {$gate_balance} {
    set gate_buffer_master $gate_step_buffer
    set delayed 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set arrivals {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend arrivals [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
            }
        }
        if {![llength $arrivals]} continue
        set lead [expr {$register_mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set steps [expr {int(floor(($lead + $gate_step_delay / 2.0) / $gate_step_delay))}]
        lassign [$inst getLocation] x y
        set microns [$block getDbUnitsPerMicron]
        for {set step 0} {$step < $steps} {incr step} {
            insert_buffer -buffer_cell $gate_buffer_master \
                -load_pins [get_pins "[$inst getName]/CLK"] \
                -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
                -buffer_name gate_delay_$delayed -net_name gate_delay_net_$delayed
            incr delayed
        }
    }
    detailed_placement
    estimate_parasitics -placement
    puts "Gated branches: $delayed buffers added"
}


# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
# The kit's list of cells not to use bars every *xp* cell, the HB delay
# cells too. Hold repair takes them, which cut the hold cells after the
# clock tree from 1,625 buffers to 707 delay cells.
unset_dont_use [get_lib_cells {*/HB*}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
check_constrained $build/reports/cts_constraints.txt
report_cells $build/reports/cts_cells.txt

set report $build/reports/cts_timing.txt
tee -file $report [list report_worst_slack -max]
tee -append -file $report [list report_tns -max]
tee -append -file $report [list report_worst_slack -min]
tee -append -file $report [list report_tns -min]
tee -append -file $report [list report_clock_skew]
tee -append -file $report [list report_clock_min_period]
tee -append -file $report [list report_checks -path_delay max -scenes ss -group_path_count 20 -format end]
tee -append -file $report [list report_checks -path_delay min -scenes ff -group_path_count 20 -format end]
tee -append -file $report [list report_checks -path_delay max -scenes ss -group_path_count 3 \
    -fields {fanout capacitance slew} -digits 1]

write_db $build/4_cts.odb

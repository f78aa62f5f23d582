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

# The builder would give the SRAMs a tree of their own, clocked well ahead
# of the flops, and their inputs would then need many hold buffers. Their
# clock pins are taken off the net here and joined to the nearest leaf of
# the register tree once it is built.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend sram_clocks $iterm [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
}

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable

# Each SRAM joins the ungated leaf net whose driver lies nearest its clock pin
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
set leaf_drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK"
                  && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$driver ne "" && $flops > 0 && [string match {*BUF*} [[[$driver getInst] getMaster] getName]]
        && [clock_ungated $driver]} {
        lappend leaf_drivers $driver $net
    }
}
if {![llength $leaf_drivers]} {
    error "no leaf of the register tree found for the SRAM clocks"
}
foreach {iterm root_net} $sram_clocks {
    lassign [$iterm getAvgXY] found sram_x sram_y
    set best_distance inf
    foreach {driver net} $leaf_drivers {
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_net $net
        }
    }
    $iterm connect $best_net
    puts [format "SRAM clock: %s on %s, %.1f um from its driver" \
        [[$iterm getInst] getName] [$best_net getName] [expr {$best_distance / 1000.0}]]
}

# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints constraints/$level.sdc

estimate_parasitics -placement
repair_clock_nets
detailed_placement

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

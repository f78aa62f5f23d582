# ==============================================================================
# final_vt.tcl : last setup misses mended by threshold-voltage swaps
# ==============================================================================
source flow/open.tcl
read_db $build/6_final.odb

set ::clock_tree_built 1
read_constraints constraints/$level.sdc
source $platform_dir/setRC.tcl
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------
# A data cell on a path under vt_setup_margin takes the SLVT twin of its
# master. The twin has the same footprint and pin shapes, so the routed
# wires and the extracted parasitics stay valid and the database needs no
# new route. Clock cells, flops and clock gates keep their masters, so that
# the tree's skew and every port path stay as they were.
set vt_setup_margin 0.003
set db [ord::get_db]
set swaps {}
for {set round 0} {$round < 6} {incr round} {
    set found 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $vt_setup_margin] {
        foreach pin [[$path path] pins] {
            if {[$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
            if {[string match SDF* $base] || [string match ICG* $base] || [string match DFF* $base]} continue
            set clock 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set clock 1
                }
            }
            if {$clock} continue
            set twin [$db findMaster ${base}_ASAP7_75t_SL]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            lappend swaps "[$inst getName] $master [$twin getName]"
            incr found
        }
    }
    if {!$found} break
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
set channel [open $build/reports/final_vt_swaps.txt w]
puts $channel [join $swaps \n]
close $channel
puts "Threshold swaps: [llength $swaps] cells to SLVT"
if {[llength $swaps]} {
    write_db      $build/6_final.odb
    write_def     $build/6_final.def
    write_verilog $build/6_final.v
}

set report $build/reports/final_timing.txt
tee -file $report [list report_worst_slack -max]
tee -append -file $report [list report_tns -max]
tee -append -file $report [list report_worst_slack -min]
tee -append -file $report [list report_tns -min]
tee -append -file $report [list report_checks -path_delay max -scenes ss -group_path_count 20 -format end]
tee -append -file $report [list report_checks -path_delay min -scenes ff -group_path_count 20 -format end]

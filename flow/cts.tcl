# ==============================================================================
# cts.tcl : clock tree, then setup and hold repair
# ==============================================================================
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
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable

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

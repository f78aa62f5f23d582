# ==============================================================================
# place.tcl : design repair, detailed placement and placed timing
# ==============================================================================
source flow/open.tcl
read_db $build/3_1_global_place.odb
read_constraints constraints/$level.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------
set_max_fanout $max_fanout [current_design]

# Every slice port gets its own buffer at the pin, so that no port meets
# logic directly and the port paths have one known driver and load.
if {[info exists place_port_buffers] && $place_port_buffers} {
    buffer_ports -inputs -outputs -buffer_cell $port_buffer
}

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1.0 $tie_low_pin
repair_tie_fanout -separation 1.0 $tie_high_pin
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
check_constrained $build/reports/place_constraints.txt
report_cells $build/reports/place_cells.txt

set report $build/reports/place_timing.txt
tee -file $report [list report_worst_slack -max]
tee -append -file $report [list report_tns -max]
tee -append -file $report [list report_worst_slack -min]
tee -append -file $report [list report_checks -path_delay max -scenes ss -group_path_count 20 -format end]
tee -append -file $report [list report_checks -path_delay max -scenes ss -group_path_count 5 \
    -fields {fanout capacitance slew} -digits 1]

write_db  $build/3_place.odb
write_def $build/3_place.def

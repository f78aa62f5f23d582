# ==============================================================================
# top_global_route.tcl : top global routing and routed timing estimate
# ==============================================================================
source flow/open.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints constraints/$level.sdc
source $platform_dir/setRC.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair with routed parasitics
# ------------------------------------------------------------------------------
set_dont_use $dont_use
set_max_fanout $max_fanout [current_design]
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
# Delay cells for hold, as after the clock tree. Hold is repaired on
# placement parasitics, with the clock wires estimated on M5 as in the clock
# tree stage. With the kit's clock wire estimate (51 ohm/um, 2.7 times M5)
# the gated branches' skew changed, and 1,888 endpoints that met hold after
# the tree stage took 1,829 delay cells.
unset_dont_use [get_lib_cells {*/HB*}]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin_placement

# The router holds no nets for the new cells, and an incremental route
# after them crashed in detailed placement, so the design is routed again.
detailed_placement
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_incremental.rpt
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
check_constrained $build/reports/global_route_constraints.txt
report_cells $build/reports/global_route_cells.txt
set report $build/reports/global_route_timing.txt
tee -file $report [list report_worst_slack -max]
tee -append -file $report [list report_tns -max]
tee -append -file $report [list report_worst_slack -min]
tee -append -file $report [list report_tns -min]
tee -append -file $report [list report_checks -path_delay max -scenes ss -group_path_count 20 -format end]
tee -append -file $report [list report_checks -path_delay min -scenes ff -group_path_count 20 -format end]
tee -append -file $report [list report_checks -path_delay max -scenes ss -group_path_count 3 \
    -fields {fanout capacitance slew} -digits 1]

write_db $build/5_1_global_route.odb

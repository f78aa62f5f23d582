# ==============================================================================
# route.tcl : detailed routing
# ==============================================================================
source flow/open.tcl
read_db $build/5_1_global_route.odb

set_routing_layers -signal $route_layers -clock $clock_route_layers
# A report after every pass shows where the violations stay
set end_iteration 64
if {[info exists ::env(ROUTE_END_ITERATION)]} {
    set end_iteration $::env(ROUTE_END_ITERATION)
}
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $end_iteration -verbose 1

check_antennas -report_file $build/reports/route_antennas.rpt
if {![design_is_routed]} {
    error "the slice has unrouted nets"
}

write_db $build/5_2_route.odb

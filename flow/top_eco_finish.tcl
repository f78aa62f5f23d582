# ==============================================================================
# top_eco_finish.tcl : end of the top ECO stage on its routed database
# ==============================================================================
# Sourced by flow/top_eco.tcl, and by flow/top_eco_route.tcl where the route
# was run again in a fresh session. Needs $build, $report and the session's
# corners and process corner for extraction.
check_antennas -report_file $build/reports/eco_antennas.rpt
if {![design_is_routed]} {
    error "unrouted nets after the ECO"
}

write_db $build/5_3_eco.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_eco_output.spef
foreach corner $corners {
    read_spef -corner $corner $build/5_3_eco_output.spef
}
puts "ECO output"
tee -append -file $report [list report_worst_slack -max]
tee -append -file $report [list report_tns -max]
tee -append -file $report [list report_worst_slack -min]
tee -append -file $report [list report_tns -min]
tee -append -file $report [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
tee -append -file $report [list report_checks -path_delay max -scenes ss -group_path_count 10 -format end]
tee -append -file $report [list report_checks -path_delay min -scenes ff -group_path_count 10 -format end]

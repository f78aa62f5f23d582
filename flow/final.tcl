# ==============================================================================
# final.tcl : fill, final database, DEF and netlist
# ==============================================================================
source flow/open.tcl
read_db $build/5_3_eco.odb

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints constraints/$level.sdc
source $platform_dir/setRC.tcl
report_cells $build/reports/final_cells.txt

# Cells and nets that the flow's scripts create by odb under a flattened
# name keep its brackets unescaped, and the SPEF writer then writes them as
# bus bits that no reader matches to the netlist. They take the escaped form
# of the synthesized names before anything is written.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first . $name] < 0 || ![regexp {(^|[^\\])[][]} $name]} continue
    $object rename [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
    incr renamed
}
puts "Names escaped: $renamed"

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}
set report $build/reports/final_timing.txt
tee -file $report [list report_worst_slack -max]
tee -append -file $report [list report_tns -max]
tee -append -file $report [list report_worst_slack -min]
tee -append -file $report [list report_tns -min]
tee -append -file $report [list report_checks -path_delay max -scenes ss -group_path_count 20 -format end]
tee -append -file $report [list report_checks -path_delay min -scenes ff -group_path_count 20 -format end]

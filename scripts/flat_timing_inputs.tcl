# ==============================================================================
# flat_timing_inputs.tcl : netlist and estimated SPEF of an unfinished level
# ==============================================================================

set level    $::env(LEVEL)
set database $::env(DATABASE)
set out_dir  $::env(OUT_DIR)
if {![file exists $database]} {
    puts "Error: $database does not exist"
    exit 1
}
file mkdir $out_dir
set_thread_count 3

source flow/platform.tcl
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs ss] $macro_libs] {
    read_liberty $lib
}
read_db $database
source $platform_dir/setRC.tcl

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
# Supplies stay out, as in the final netlists.
write_verilog $out_dir/$level.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A globally routed database is estimated from its routes, an earlier one
# from placement. The estimate stands in for extraction and is marked so in
# every report that uses it.
if {[string match 5_1_* [file tail $database]]} {
    set estimate global_routing
} else {
    set estimate placement
}
estimate_parasitics -$estimate -spef_file $out_dir/$level.spef
set channel [open $out_dir/$level.source w]
puts $channel "estimated from $estimate of $database"
close $channel
puts "Inputs: $out_dir/$level.v and $level.spef, estimated from $estimate of $database"

# ==============================================================================
# scan_shift_plant.tcl : netlist copy with planted scan faults
# ==============================================================================
set_thread_count 2
source flow/platform.tcl

set level $::env(SCAN_LEVEL)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {$level eq "cauca_mshr"} {
    read_verilog $::env(SCAN_SLICE_NETLIST)
}
read_verilog $::env(SCAN_NETLIST)
link_design $level

# Instances by name without escapes, as the chain files give them
set block [ord::get_db_block]
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}

source $::env(SCAN_FAULTS)

# The top is written flat, with the slices' instances under their own names.
write_verilog $::env(SCAN_NETLIST_OUT)
puts "Planted: $::env(SCAN_NETLIST_OUT)"

# ==============================================================================
# eco_netlist.tcl : synthesized netlist linked into a database
# ==============================================================================
set_thread_count 1
source flow/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(ECO_TOP)

write_db $::env(ECO_NETLIST_DB)
puts "Netlist: [llength [[ord::get_db_block] getInsts]] cells of $::env(ECO_NETLIST) in $::env(ECO_NETLIST_DB)"

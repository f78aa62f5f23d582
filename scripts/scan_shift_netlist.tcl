# ==============================================================================
# scan_shift_netlist.tcl : netlist written from a level's database
# ==============================================================================
set_thread_count 2

set database $::env(SCAN_DATABASE)
set netlist  $::env(SCAN_NETLIST_OUT)

read_db $database
write_verilog $netlist
puts "Netlist: $netlist from $database"

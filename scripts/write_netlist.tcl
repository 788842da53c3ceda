# Netlist from a layout database

set source $::env(NETLIST_DB)
set netlist $::env(NETLIST_FILE)
puts "netlist: reading $source"
read_db $source

write_verilog $netlist
puts "netlist: wrote $netlist"

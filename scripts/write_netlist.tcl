# Netlist of a layout

source flow/settings.tcl
source flow/libraries.tcl

# Read the layout and write its cells and nets
puts "write_netlist: reading $::env(NETLIST_DEF)"
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_FILE)
puts "write_netlist: wrote $::env(NETLIST_FILE)"

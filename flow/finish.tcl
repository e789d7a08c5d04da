# Fill and final views

source flow/settings.tcl
source flow/libraries.tcl

read_def $build_dir/9_eco.def
source flow/keep_spares.tcl
source flow/keep_port_buffers.tcl

# Fill every gap in the rows
# Only plain filler is used, because decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Write the routed design
# The netlist leaves out the cells that carry no signal.
file mkdir $build_dir/final
write_def $build_dir/final/$design.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final/$design.v

# Hand-off views of the routed block

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set timing_corners $corner
source flow/libraries.tcl
set views_dir $build_dir/views
file mkdir $views_dir

read_def $build_dir/final/lka.def

# Extract the wires of this corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $views_dir/lka_$corner.spef
read_spef $views_dir/lka_$corner.spef

# Write the timing model of this corner
# One corner a session, so that the fast view gets the fast clock-to-output.
set ::clock_tree_built 1
set ::lka_timing_view 1
read_sdc constraints/lka_func.sdc
write_timing_model $views_dir/lka_$corner.lib

# Write the abstract and the netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/lka.lef
  write_verilog $views_dir/lka.v
}
puts "Wrote the $corner views to $views_dir"

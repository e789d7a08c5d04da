# Detailed routing

source flow/settings.tcl
set timing_corners {slow fast}
source flow/libraries.tcl

read_def $build_dir/8_groute.def
source flow/keep_spares.tcl
source flow/keep_port_buffers.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
read_guides $build_dir/8_groute.guide

# Route
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $build_dir/9_route_drc.rpt

puts "Router violations left: [detailed_route_num_drvs]"

write_def $build_dir/9_route.def

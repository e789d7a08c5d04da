# Wires of the routed design for the ECO

source flow/settings.tcl
source flow/libraries.tcl

read_def $build_dir/9_route.def

# Extract in a session of its own
# The ECO writes its DEF from a session that has run no extraction, because an extraction
# can drop the router's patches from the database.
extract_routed
write_spef $build_dir/9_route.spef
puts "Wrote $build_dir/9_route.spef"

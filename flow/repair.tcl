# Repair and detailed placement

source flow/settings.tcl
source flow/libraries.tcl

read_def $build_dir/4_spares.def
source flow/keep_spares.tcl
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use $dont_use_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Buffer the ports
# scan_en is held by case analysis in this mode, so its tree comes from repair_design -case_ports.
buffer_ports
estimate_parasitics -placement

# Repair slew, load and fanout, then setup at the slow corner
repair_design -case_ports
source flow/keep_port_buffers.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Legalise
detailed_placement
global_connect
check_placement -verbose

# Report
estimate_parasitics -placement
report_checks -path_delay max -format end -group_path_count 5 > $build_dir/5_place.rpt
report_wns >> $build_dir/5_place.rpt
report_tns >> $build_dir/5_place.rpt
report_design_area >> $build_dir/5_place.rpt
write_def $build_dir/5_place.def

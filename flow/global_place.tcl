# Global placement

source flow/settings.tcl
source flow/libraries.tcl

read_def $build_dir/3_scan.def
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density

# Report
estimate_parasitics -placement
report_checks -path_delay max -format end -group_path_count 5 > $build_dir/4_global.rpt
report_wns >> $build_dir/4_global.rpt
report_tns >> $build_dir/4_global.rpt
write_def $build_dir/4_global.def

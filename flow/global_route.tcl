# Global routing

source flow/settings.tcl
set timing_corners {slow fast}
source flow/libraries.tcl

read_def $build_dir/7_cts.def
source flow/keep_spares.tcl
source flow/keep_port_buffers.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
estimate_as_extracted
set_dont_use $dont_use_cells

# Route on M2 to M7
# M8 and M9 carry only the supply mesh.
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
global_route -congestion_report_file $build_dir/8_congestion.rpt -verbose

# Read the constraints again on the routes
# The port budgets count from the register nearest the mean clock arrival. Read with the design,
# before any wire was estimated, they took one 9.5 ps later at SS than the routes give, and hold
# repair passed the scan input ends that this left short.
estimate_parasitics -global_routing
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
estimate_parasitics -global_routing
report_worst_slack -max > $build_dir/8_before_repair.rpt
report_worst_slack -min >> $build_dir/8_before_repair.rpt

# Repair on the routes
# Hold into the SRAM write data shows only once wires have layers, so it is repaired here again.
# Hold comes last, because the scan enable repair resizes drivers and reads the constraints again.
repair_timing -setup -setup_margin $setup_margin
repair_scan_enable global_routing
estimate_parasitics -global_routing
repair_hold $hold_margin_route

# Legalise and route the changed nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
write_guides $build_dir/8_groute.guide

# Time on the routes
estimate_parasitics -global_routing
set report $build_dir/8_groute.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -format end -group_path_count 10 >> $report
report_checks -path_delay min -format end -group_path_count 10 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Report the worst hold of every scene
# Commands that name no scene time only the first scene of each mode.
set lines {}
foreach mode {func shift} {
  foreach corner $timing_corners {
    set end [lindex [find_timing_paths -path_delay min -scenes ${mode}_$corner -sort_by_slack -group_path_count 1] 0]
    lappend lines [format "worst hold %s_%s %.2f %s" $mode $corner [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
}
set file [open $report a]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

# Check antennas on the routes
# The kit's LEF has no antenna rules, so none are expected.
set antenna_count [check_antennas -report_file $build_dir/8_antenna.rpt]
puts "Antenna violations on the global routes: $antenna_count"

write_def $build_dir/8_groute.def

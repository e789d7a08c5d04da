# Timing at placement

source flow/settings.tcl
source flow/libraries.tcl

read_def $build_dir/5_place.def
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
estimate_parasitics -placement

# Count what timing sees
set block [ord::get_db_block]
set counts [dict create cells 0 scan_flops 0 plain_flops 0 clock_gates 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match SDF* $name]} {
    dict incr counts scan_flops
  } elseif {[string match DFF* $name]} {
    dict incr counts plain_flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
  dict incr counts cells
}

set report $build_dir/timing_place.rpt
set channel [open $report w]
puts $channel "Slow corner (SS, 0.63 V, 100 C), placement parasitics, ideal clocks, $sdc_file"
dict for {key value} $counts {
  puts $channel [format "%-12s %d" $key $value]
}
close $channel

report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 10 >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "Wrote $report"

# Early static drop

source flow/settings.tcl
set timing_corners $ir_corner
source flow/libraries.tcl

read_def $build_dir/5_place.def
read_sdc $sdc_file
source $platform_dir/setRC.tcl
foreach {layer resistance} $top_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set supply [dict get $corner_voltage $ir_corner]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Charge each SRAM with its estimated power
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master_name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master_name] / 1000.0}]
  }
}
report_power > $build_dir/ir_power.rpt

# Feed each rail at its own bumps
# Only pads that lie wholly on the die count, which leaves out the row of VSS bumps on the north edge.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
set report [open $build_dir/ir_drop.rpt w]
puts $report "Static drop at the $ir_corner corner, supply $supply V, fed at the bumps"
puts $report [format "%-5s %5s %12s %10s %8s" rail pads "worst (mV)" "mean (mV)" "% of V"]
foreach {net origin level} [list VDD $vdd_bump_origin $supply VSS $vss_bump_origin 0.0] {
  set sources $build_dir/ir_sources_$net.csv
  set channel [open $sources w]
  set pads 0
  for {set x $origin} {$x + $bump_size / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $origin} {$y + $bump_size / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      puts $channel "$x, $y, $bump_size, $level"
      incr pads
    }
  }
  close $channel

  # Solve the rail
  set voltages $build_dir/ir_voltage_$net.csv
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages -error_file $build_dir/ir_errors_$net.rpt

  # Take the worst and mean drop from the solution
  set channel [open $voltages r]
  set worst 0.0
  set sum 0.0
  set count 0
  while {[gets $channel line] >= 0} {
    set fields [split [string map {" " ""} $line] ,]
    set value [lindex $fields end]
    if {![string is double -strict $value]} continue
    set drop [expr {abs($value - $level)}]
    set worst [expr {max($worst, $drop)}]
    set sum [expr {$sum + $drop}]
    incr count
  }
  close $channel
  if {!$count} {
    error "no voltages in $voltages"
  }
  set line [format "%-5s %5d %12.2f %10.2f %8.2f" $net $pads [expr {1000 * $worst}] [expr {1000 * $sum / $count}] [expr {100 * $worst / $supply}]]
  puts $report $line
  puts "Drop: $line"
}
close $report

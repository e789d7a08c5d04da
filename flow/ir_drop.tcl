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

# Shift the bump grid if asked
# IR_BUMP_SHIFT set to x, y or xy moves both rails' bumps by half a pitch along those axes, to show
# the drop at another position of the block under the SoC's bumps.
set shift_axes [expr {[info exists ::env(IR_BUMP_SHIFT)] ? $::env(IR_BUMP_SHIFT) : ""}]
if {$shift_axes ni {"" x y xy}} {
  error "IR_BUMP_SHIFT must be x, y or xy, not '$shift_axes'"
}
set shift_x [expr {[string match *x* $shift_axes] ? $bump_pitch / 2 : 0.0}]
set shift_y [expr {[string match *y* $shift_axes] ? $bump_pitch / 2 : 0.0}]
set tag [expr {$shift_axes eq "" ? "" : "_shift_$shift_axes"}]

# Charge each SRAM with its estimated power
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master_name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master_name] / 1000.0}]
  }
}
report_power > $build_dir/ir_power$tag.rpt

# Feed each rail at its own bumps
# Only pads that lie wholly on the die count, which leaves out the row of VSS bumps on the north edge.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
set report [open $build_dir/ir_drop$tag.rpt w]
puts $report "Static drop at the $ir_corner corner, supply $supply V, fed at the bumps"
puts $report [format "Bumps shifted by %.1f um in x and %.1f um in y" $shift_x $shift_y]
puts $report [format "%-5s %5s %12s %10s %8s %8s %8s" rail pads "worst (mV)" "mean (mV)" "% of V" "x (um)" "y (um)"]
foreach {net origin level} [list VDD $vdd_bump_origin $supply VSS $vss_bump_origin 0.0] {

  # Collect the rail's straps on its top layer
  set top_level 0
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set routing_level [[$box getTechLayer] getRoutingLevel]
      if {$routing_level > $top_level} {
        set top_level $routing_level
        set straps {}
      }
      if {$routing_level == $top_level} {
        lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} }]
      }
    }
  }

  # Write one source for each pad that lies on the die and over a strap of its rail
  # The solver ties a source to the nearest node of the rail even when the pad covers none, so a
  # pad over the other rail's straps would feed this rail from afar. Such pads are left out.
  set sources $build_dir/ir_sources_$net$tag.csv
  set channel [open $sources w]
  set pads 0
  set unfed 0
  set x_first [expr {fmod($origin + $shift_x, $bump_pitch)}]
  set y_first [expr {fmod($origin + $shift_y, $bump_pitch)}]
  for {set x $x_first} {$x + $bump_size / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y_first} {$y + $bump_size / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {$x < $bump_size / 2 || $y < $bump_size / 2} continue
      set half [expr {$bump_size / 2}]
      set covered 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x0 < $x + $half && $x1 > $x - $half && $y0 < $y + $half && $y1 > $y - $half} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr unfed
        continue
      }
      puts $channel "$x, $y, $bump_size, $level"
      incr pads
    }
  }
  close $channel
  puts "Drop: $net has $pads pads on its straps, $unfed pads over no strap of the rail"
  if {$unfed} {
    puts $report "$net: $unfed pads lie over no strap of the rail and are left out"
  }
  if {!$pads} {
    close $report
    error "no $net pad lies on the die over a strap of the rail"
  }

  # Solve the rail
  set voltages $build_dir/ir_voltage_$net$tag.csv
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages -error_file $build_dir/ir_errors_$net$tag.rpt

  # Take the worst and mean drop from the solution
  set channel [open $voltages r]
  set worst 0.0
  set worst_x 0.0
  set worst_y 0.0
  set sum 0.0
  set count 0
  while {[gets $channel line] >= 0} {
    set fields [split [string map {" " ""} $line] ,]
    set value [lindex $fields end]
    if {![string is double -strict $value]} continue
    set drop [expr {abs($value - $level)}]
    if {$drop > $worst} {
      set worst $drop
      lassign [lrange $fields end-2 end-1] worst_x worst_y
    }
    set sum [expr {$sum + $drop}]
    incr count
  }
  close $channel
  if {!$count} {
    error "no voltages in $voltages"
  }
  set line [format "%-5s %5d %12.2f %10.2f %8.2f %8.1f %8.1f" $net $pads [expr {1000 * $worst}] \
    [expr {1000 * $sum / $count}] [expr {100 * $worst / $supply}] $worst_x $worst_y]
  puts $report $line
  puts "Drop: $line"
}
close $report

# Clock trees and repair

source flow/settings.tcl
set timing_corners {slow fast}
source flow/libraries.tcl

read_def $build_dir/5_place.def
source flow/keep_spares.tcl
source flow/keep_port_buffers.tcl
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
estimate_as_extracted
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

# Take the SRAM clock pins off the tree
# Left on, they form a tree of their own that arrives well before the registers beside them.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    [$inst findITerm clk] disconnect
  }
}
puts "Clock pins of [llength $macros] SRAMs taken off the tree"

# Build the trees
clock_tree_synthesis -max_skew $clock_max_skew -buf_list $clock_buffers {*}$clock_tree_options
report_cts -out_file $build_dir/7_clock_tree.rpt

# Time the built tree
# The constraints are read again so that the port delays count from the mean register clock arrival.
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
estimate_parasitics -placement

# Find the driver of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# List the nets from a buffer's input up to the clock port, or nothing behind a clock gate
proc branch_nets {buffer} {
  set nets {}
  set net [[$buffer findITerm A] getNet]
  while {1} {
    lappend nets $net
    if {[llength [$net getBTerms]]} {
      return $nets
    }
    set source [driver_of $net]
    if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} {
      return {}
    }
    set net [[$source findITerm A] getNet]
  }
}

# Take the mean of the early and late clock arrival at a pin, at the slow corner
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene func_slow -digits 3 [get_pins $pin] }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# Collect the leaf buffers of ungated clk registers with the branch above each
set branches [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set leaf [driver_of [[$inst findITerm CLK] getNet]]
  if {$leaf eq "" || [dict exists $branches $leaf] || ![string match BUF* [[$leaf getMaster] getName]]} continue
  set nets [branch_nets $leaf]
  if {[llength $nets] && [[lindex [[lindex $nets end] getBTerms] 0] getName] ne "clk"} {
    set nets {}
  }
  dict set branches $leaf $nets
}

# Worst slack at the data inputs of an SRAM, hold at FF in both modes or setup at SS
proc sram_input_slack {inst side} {
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set pins [lmap pin $pins { if {[get_property $pin lib_pin_name] eq "clk"} continue; set pin }]
  set scenes [expr {$side eq "min" ? {func_fast shift_fast} : {func_slow shift_slow}}]
  set worst 1e30
  foreach path [find_timing_paths -path_delay $side -to $pins -scenes $scenes -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Find the macro outlines with their halo, and the placement blockages, in DEF units
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set obstacles {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Measure how much of a straight leg runs over the obstacles
proc blocked_length {x0 y0 x1 y1} {
  global obstacles
  set length 0
  foreach box $obstacles {
    lassign $box left bottom right top
    if {$y0 == $y1 && $y0 > $bottom && $y0 < $top} {
      incr length [expr {max(0, min(max($x0, $x1), $right) - max(min($x0, $x1), $left))}]
    } elseif {$x0 == $x1 && $x0 > $left && $x0 < $right} {
      incr length [expr {max(0, min(max($y0, $y1), $top) - max(min($y0, $y1), $bottom))}]
    }
  }
  return $length
}

# Move a point that falls on an obstacle to the nearest edge outside it
proc clear_of_obstacles {x y} {
  global obstacles
  foreach box $obstacles {
    lassign $box left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  list $x $y
}

# Drive an SRAM clock pin from a net of the tree through a chain of buffers
# The first buffer stands at the driver of the tapped net, so that the chain loads the registers'
# branch with one input pin. With more than one, the last stands beside the SRAM clock pin, whose
# 25 fF would slow the edge at the end of a long wire, and the others are spread evenly along an
# L-shaped path, whichever of the two runs less over macros. Returns the chain's buffers.
proc hang_sram_clock {inst tap count} {
  global block db macro_clock_buffer sram_chains
  set name [string map {. _} [$inst getName]]_clock
  if {[dict exists $sram_chains $inst]} {
    foreach buffer [dict get $sram_chains $inst] {
      foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isInputSignal]} continue
        $iterm disconnect
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $buffer
    }
  }
  set pin_box [[$inst findITerm clk] getBBox]
  set end_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set end_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [[driver_of $tap] getLocation] start_x start_y
  set horizontal_first [expr {[blocked_length $start_x $start_y $end_x $start_y] + [blocked_length $end_x $start_y $end_x $end_y] \
    <= [blocked_length $start_x $start_y $start_x $end_y] + [blocked_length $start_x $end_y $end_x $end_y]}]
  set width [expr {abs($end_x - $start_x)}]
  set height [expr {abs($end_y - $start_y)}]
  set step_x [expr {$end_x >= $start_x ? 1 : -1}]
  set step_y [expr {$end_y >= $start_y ? 1 : -1}]

  set chain {}
  set input_net $tap
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$count == 1 ? 0 : ($width + $height) * $index / ($count - 1)}]
    if {$horizontal_first} {
      set x [expr {$start_x + $step_x * min($along, $width)}]
      set y [expr {$start_y + $step_y * max(0, $along - $width)}]
    } else {
      set x [expr {$start_x + $step_x * max(0, $along - $height)}]
      set y [expr {$start_y + $step_y * min($along, $height)}]
    }
    set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] ${name}_buffer_$index]
    $buffer setLocation {*}[clear_of_obstacles $x $y]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    lappend chain $buffer
    set input_net $net
  }
  [$inst findITerm clk] disconnect
  [$inst findITerm clk] connect $input_net
  dict set sram_chains $inst $chain
  return $chain
}

# Find the worst slew that an SRAM clock chain gives, at the SRAM clock pin and the inputs that
# its own buffers drive
proc sram_clock_slew {inst} {
  global sram_chains
  set pins [list [get_pins [$inst getName]/clk]]
  foreach buffer [lrange [dict get $sram_chains $inst] 1 end] {
    lappend pins [get_pins [$buffer getName]/A]
  }
  set worst 0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# Hang an SRAM clock on a net with as many buffers as its slew needs
# The count starts from the distance and grows until the slew along the chain meets the tree's
# own aim at register clock pins.
proc hang_within_slew {inst tap} {
  global macro_clock_reach macro_clock_slew
  set pin_box [[$inst findITerm clk] getBBox]
  lassign [[driver_of $tap] getLocation] x y
  set distance [expr {(abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $x) + abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - $y)) \
    / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set count [expr {$distance <= $macro_clock_reach ? 1 : int(ceil($distance / $macro_clock_reach)) + 1}]
  while {1} {
    hang_sram_clock $inst $tap $count
    estimate_parasitics -placement
    set slew [sram_clock_slew $inst]
    if {$slew <= $macro_clock_slew} {
      return [list $count $slew]
    }
    if {$count >= 16} {
      error [format "%s: slew %.1f ps with %d clock buffers, over the aim of %.1f ps" [$inst getName] $slew $count $macro_clock_slew]
    }
    incr count
  }
}

# Hang each SRAM clock on the register tree next to it, early enough for hold at its inputs
# The SRAM views ask 50 ps of hold at every input, so an SRAM clocked with the registers needs
# hold buffers on most inputs. Each SRAM clock chain is fed from the nearest ungated branch, one
# level higher at a time, until the worst hold slack at the SRAM's inputs at FF reaches the tree
# stage's hold margin, or until a level up would take the setup slack at its inputs at SS below
# the setup margin (or below that of the level under it, where that is lower still). An earlier
# SRAM clock gives its read path setup slack, and the read data keep their hold through the
# SRAM's own clock-to-output delay (218 ps in its view).
set register_arrival [mean_clock_arrival clk func_slow]
set sram_chains [dict create]
foreach inst $macros {
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best 1e30
  dict for {leaf nets} $branches {
    if {![llength $nets]} continue
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }

  # Climb the branch until hold at the SRAM's inputs is met, as far as setup allows
  # The net of the clock port is left out, so that no SRAM hangs ahead of the root buffer.
  set chosen ""
  foreach branch [lrange [dict get $branches $nearest] 0 end-1] {
    set hung [hang_within_slew $inst $branch]
    set hold [sram_input_slack $inst min]
    set setup [sram_input_slack $inst max]
    if {$chosen ne "" && $setup < min($setup_margin, $chosen_setup)} {
      set hung [hang_within_slew $inst $chosen]
      break
    }
    set chosen $branch
    set chosen_setup $setup
    set chosen_hold $hold
    if {$hold >= $hold_margin_tree} break
  }
  lassign $hung count slew
  puts [format "  %-45s on %-24s %2d buffers, slew %5.1f ps, %6.1f ps (registers %6.1f ps), input hold at FF %6.1f ps, setup at SS %6.1f ps" \
    [$inst getName] [$chosen getName] $count $slew [clock_arrival [$inst getName]/clk] $register_arrival $chosen_hold $chosen_setup]
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Delay the hclk tree to the arrival of the clk tree
# In scan shift both clocks come from one tester waveform, so the functional crossings from hclk
# into clk are checked for hold there. Buffers at the root of the small hclk tree bring its mean
# register arrival at the slow corner up to that of clk. They stand at the hclk pin, because a
# wire from the pin to the first buffer is timed from an ideal edge when the block is timed alone,
# and in a top, whose leaf drives it, the steps from hclk to clk in shift then lost 14 ps, not 7.
set root [[$block findBTerm hclk] getNet]
set pin_box [[lindex [[$block findBTerm hclk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
set delay_stages 0
while {[mean_clock_arrival hclk func_slow] < $register_arrival - $clock_balance_tolerance} {
  set loads [lmap iterm [$root getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set buffer [odb::dbInst_create $block [$db findMaster $clock_delay_buffer] hclk_delay_buffer_$delay_stages]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block hclk_delay_$delay_stages]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  incr delay_stages
  estimate_parasitics -placement
}
global_connect
puts [format "hclk delayed by %d buffers: mean arrival %.1f ps against %.1f ps on clk" \
  $delay_stages [mean_clock_arrival hclk func_slow] $register_arrival]

source flow/early_clock.tcl

# Stitch the scan chains along the trees
# Neighbours on a chain then share a clock leaf or hang on sibling leaves, so a scan link sees
# little skew and needs no hold buffer. Chains stitched by location before the tree crossed
# between leaves on almost half their links.
source flow/scan_stitch.tcl

# Report the tree before repair
set report $build_dir/7_before_repair.rpt
report_clock_skew > $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -format end -group_path_count 10 >> $report
report_checks -path_delay min -format end -group_path_count 10 >> $report

# Count the hold endpoints under the repair margin, by scene and by the pin they end on
set labels {SI "scan SI" D "flop data" sram SRAM gate "clock gate" port port other other}
set line [format "%-11s" scene]
foreach {class label} $labels {
  append line [format " %10s" $label]
}
set census [list "Hold endpoints under the margin of $hold_margin_tree ps before repair" "$line  below 0      worst"]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set counts [dict create]
  set worst $hold_margin_tree
  set negative 0
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_margin_tree -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    incr negative [expr {$slack < 0}]
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      dict incr counts port
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell in $macro_masters} {
      dict incr counts sram
    } elseif {[regexp {^(SDF|DFF)} $cell]} {
      dict incr counts [expr {[get_property $pin lib_pin_name] eq "SI" ? "SI" : "D"}]
    } elseif {[string match ICG* $cell]} {
      dict incr counts gate
    } else {
      dict incr counts other
    }
  }
  set line [format "%-11s" $scene]
  foreach {class label} $labels {
    append line [format " %10d" [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]]
  }
  lappend census [format "%s %8d %10.1f" $line $negative $worst]
}
set output [open $report a]
puts $output [join $census \n]
close $output
puts [join $census \n]

# Repair setup and hold in both modes at both corners
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin_tree
repair_scan_enable placement

# Legalise
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
set report $build_dir/7_cts.rpt
report_clock_skew > $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -format end -group_path_count 5 >> $report
report_checks -path_delay min -format end -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
write_def $build_dir/7_cts.def

# ECO on the routed design

source flow/settings.tcl
set timing_corners {slow fast}
source flow/libraries.tcl

read_def $build_dir/9_route.def
source flow/keep_spares.tcl
source flow/keep_port_buffers.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
read_spef $build_dir/9_route.spef

set block [ord::get_db_block]

# Worst slack in ps over every mode and corner
proc worst_slack {side} {
  expr {[sta::worst_slack_cmd $side] * 1e12}
}

# Worst path end over both modes at one corner
proc worst_end {side corner} {
  lindex [find_timing_paths -path_delay $side -scenes [list func_$corner shift_$corner] \
    -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0
}

# Count logic cells by threshold
proc vt_counts {} {
  global block
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]
        && ![string match {TAPCELL*} [[$inst getMaster] getName]]} {
      dict incr counts $vt
    }
  }
  return $counts
}

# Print the worst slacks, the worst hold at each corner and the Vt mix
proc report_state {label} {
  set counts [vt_counts]
  puts [format "ECO %s: setup %.2f ps, hold %.2f ps, SLVT %d, LVT %d, RVT %d" $label \
    [worst_slack max] [worst_slack min] [dict get $counts SL] [dict get $counts L] [dict get $counts R]]
  set slow [worst_end min slow]
  set fast [worst_end min fast]
  puts [format "ECO %s: hold %.2f ps at SS (%s), %.2f ps at FF (%s)" $label \
    [get_property $slow slack] [get_full_name [get_property $slow endpoint]] \
    [get_property $fast slack] [get_full_name [get_property $fast endpoint]]]
}

# Worst setup slack in ps at the signal pins of a cell
proc cell_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Name the master one threshold higher, or nothing at RVT
proc higher_vt {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

# Collect the cells swapped in this pass on paths that lose their margin
# Setup is held to the margin, paths from and to the ports to the port margin, and hold to its
# floor. For setup the swapped cells on a path are taken back first. Where there are none, every
# swapped cell on a net of a cell of the path is, side inputs and the leaf clock nets of its
# registers too, because the timer carries the slowest input's slew to the output. A step up
# only slows a cell, so on a hold path the swaps of its logic help and are kept. There the
# swapped registers on the clock nets of its registers are taken back, the capture register
# among them, because they move the clock arrival and the hold time. A path under a limit with
# no such swap was there before the pass and is left to the repair below.
proc failing_swaps {swapped} {
  global eco_setup_margin eco_hold_floor eco_port_margin
  set culprits {}
  set checks [list \
    [list max -slack_max $eco_setup_margin] \
    [list min -slack_max $eco_hold_floor] \
    [list max -slack_max $eco_port_margin -from [all_inputs -no_clocks]] \
    [list max -slack_max $eco_port_margin -to [all_outputs]]]
  foreach check $checks {
    set options [lassign $check side]
    foreach end [find_timing_paths -path_delay $side {*}$options -group_path_count 1000000 -endpoint_path_count 1] {
      set on_path {}
      set beside {}
      set on_clock {}
      foreach point [get_property $end points] {
        set inst [sta::sta_to_db_inst [get_cells -quiet -of_objects [get_property $point pin]]]
        if {$inst eq "NULL"} continue
        if {[dict exists $swapped [$inst getName]]} {
          lappend on_path [$inst getName]
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
          foreach other [$net getITerms] {
            if {[dict exists $swapped [[$other getInst] getName]]} {
              lappend beside [[$other getInst] getName]
              if {[$net getSigType] eq "CLOCK"} {
                lappend on_clock [[$other getInst] getName]
              }
            }
          }
        }
      }
      if {$side eq "min"} {
        set names $on_clock
      } else {
        set names [expr {[llength $on_path] ? $on_path : $beside}]
      }
      foreach name $names {
        dict set culprits $name 1
      }
    }
  }
  return [dict keys $culprits]
}

# Read the constraints again
# The port budgets count from the mean register clock arrival, which moves a little as
# registers change threshold. The parasitics follow, so that the port loads are timed right.
proc read_constraints {} {
  global sdc_file shift_sdc_file build_dir
  read_sdc -mode func $sdc_file
  read_sdc -mode shift $shift_sdc_file
  read_spef $build_dir/9_route.spef
}

# Collect the cells swapped in this pass that drive a net over its slew or load limit
proc limit_swaps {swapped} {
  set culprits {}
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  foreach line [split $text "\n"] {
    if {![string match {*(VIOLATED)} $line]} continue
    set pin [sta::find_pin [lindex $line 0]]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {$inst ne "NULL" && [dict exists $swapped [$inst getName]]} {
        dict set culprits [$inst getName] 1
      }
    }
  }
  return [dict keys $culprits]
}

# Read the constraints again on the extracted wires
# The port budgets count from the register nearest the mean clock arrival. The first reading
# picked it before there were wires, and on release 1.1's layout read input hold 8 ps high at SS.
read_constraints

# Note the starting point
# The power report at SS serves for leakage only, because switching is at default activity here.
report_state "start"
set slew_count [sta::max_slew_violation_count]
set load_count [sta::max_capacitance_violation_count]
puts "ECO start: $slew_count slew and $load_count load limit misses"
report_power -scene func_slow

# Find the cells that may change threshold
# Clock buffers, clock gates and the SRAM clock buffers set skew and insertion, so every cell
# that drives a clock net, takes a clock into logic, or is a clock gate keeps its threshold.
set candidates {}
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[higher_vt [$master getName]] eq "" || [$inst isDoNotTouch]} continue
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[$iterm isOutputSignal] || ![$master isSequential]} {
      set on_clock 1
    }
  }
  foreach pattern $eco_keep_masters {
    if {[string match $pattern [$master getName]]} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    incr clock_cells
    continue
  }
  lappend candidates $inst
}
puts "ECO: [llength $candidates] SLVT and LVT cells may change threshold, $clock_cells clock cells keep theirs"

# Show how much slack the candidates have
set bins [lmap slack $eco_swap_slacks { list $slack 0 }]
foreach inst $candidates {
  set slack [cell_slack $inst]
  set bins [lmap bin $bins { lassign $bin least count; list $least [expr {$count + ($slack >= $least)}] }]
}
foreach bin $bins {
  lassign $bin least count
  puts [format "ECO: %6d candidates (%.1f%%) have %s ps of setup slack or more" $count \
    [expr {100.0 * $count / max(1, [llength $candidates])}] $least]
}

# Swap cells one threshold up in passes of falling slack
# Each pass moves every cell with at least that slack one step, then takes back the swaps on
# paths that lose the margin, until none is left with the constraints read again. A cell taken
# back stays where it is.
set held [dict create]
set swap_total 0
foreach least $eco_swap_slacks {
  set swapped [dict create]
  foreach inst $candidates {
    set name [$inst getName]
    if {[dict exists $held $name]} continue
    set master [[$inst getMaster] getName]
    set target [higher_vt $master]
    if {$target eq "" || [cell_slack $inst] < $least} continue
    dict set swapped $name $master
  }
  dict for {name master} $swapped {
    replace_cell $name [higher_vt $master]
  }
  report_state "pass at $least ps, [dict size $swapped] swapped"

  set taken_back 0
  set fresh 0
  while {1} {
    set culprits [failing_swaps $swapped]
    if {[sta::max_slew_violation_count] > $slew_count || [sta::max_capacitance_violation_count] > $load_count} {
      lappend culprits {*}[limit_swaps $swapped]
    }
    if {![llength $culprits]} {
      if {$fresh} break
      read_constraints
      set fresh 1
      report_state "pass at $least ps, constraints read again"
      continue
    }
    set fresh 0
    set culprits [lsort -unique $culprits]
    foreach name $culprits {
      replace_cell $name [dict get $swapped $name]
      dict unset swapped $name
      dict set held $name 1
      incr taken_back
    }
    report_state "pass at $least ps, [llength $culprits] taken back"
  }
  incr swap_total [dict size $swapped]
  puts "ECO pass at $least ps: [expr {[dict size $swapped] + $taken_back}] swapped, $taken_back taken back"
  report_state "after the pass at $least ps"
}
puts "ECO: $swap_total threshold steps kept"
report_power -scene func_slow

# Repair what the routed timing still misses, and hold under its final margin
# Only new, moved or resized cells are placed and routed again. Threshold swaps keep the
# footprint and pins, so they need neither.
set setup_worst [worst_slack max]
set hold_worst [worst_slack min]
if {$setup_worst < 0 || $hold_worst < $eco_hold_margin} {
  puts "ECO: repairing setup $setup_worst ps, hold $hold_worst ps"

  # Note every cell and the pins of every net
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation]]
  }
  set net_pins [dict create]
  foreach net [$block getNets] {
    dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }

  global_route -start_incremental
  set_dont_use $dont_use_cells
  if {$setup_worst < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  repair_hold $eco_hold_margin

  # Let only new and changed cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    set footprint [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}]
    if {$footprint eq [lindex [dict get $before $name] 0]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every net whose pins changed or moved
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name]} continue
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [dict size $touched] nets routed again"

  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $build_dir/9_eco_drc.rpt
  puts "Router violations left: [detailed_route_num_drvs]"
  report_state "after the repair, on estimated wires"
} else {
  puts "ECO: no miss to repair, no wire changed"
}

write_def $build_dir/9_eco.def

# Cell boxes by unit

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(UNITS_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Units by instance path, first match wins
# The bi-prediction adder sits with the crossbar that feeds it, and the vector store with the
# search control that reads its predictors. The core registers hold the clock crossings.
set unit_patterns {
  ingest         {u_front.u_window_ingest.*}
  window_banks   {u_front.u_window_banks.*}
  crossbar       {u_front.u_crossbar.* u_front.u_prediction.*}
  current_block  {u_front.u_current_block.*}
  lanes          {u_front.g_lane?*?.*}
  search_control {u_front.u_search_control.* u_front.u_vector_store.*}
  cost_unit      {u_cost_unit.*}
  viterbi        {u_viterbi.*}
  result_output  {u_result_output.*}
  ahb_crossings  {u_ahb_regs.* u_core_regs.* u_core_reset.* u_bus_reset.*}
}

# Each lane keeps its index, so that the picture can tell the lanes apart
proc unit_of_name {name} {
  set name [string map {\\ {}} $name]
  if {[string first $::design_prefix $name] == 0} {
    set name [string range $name [string length $::design_prefix] end]
  }
  foreach {unit patterns} $::unit_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {$unit eq "lanes" && [regexp {^u_front\.g_lane\[(\d+)\]} $name -> lane]} {
          return lane_$lane
        }
        return $unit
      }
    }
  }
  return ""
}

# Name the units of the instances that keep their path
# Registers and macros keep it. Logic, buffers and scan cells get a unit from their neighbours.
set open {}
set named 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK}} {
    continue
  }
  set unit [unit_of_name [$inst getName]]
  if {$unit eq ""} {
    lappend open $inst
  } else {
    set unit_of($inst) $unit
    incr named
  }
}
puts "Instances named by path: $named, left to their neighbours: [llength $open]"
if {$named == 0} {
  error "No instance path matches a unit, so the picture would show none"
}

# List the neighbours of each open instance
# Nets with many pins (clocks, resets, scan enable) would join unrelated units, so they are skipped.
set max_net_pins 24
foreach inst $open {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > $max_net_pins} {
      continue
    }
    foreach pin $pins {
      set other [$pin getInst]
      if {$other ne $inst} {
        lappend neighbours $other
      }
    }
  }
  set neighbours_of($inst) $neighbours
}

# Give each open instance the unit that most of its named neighbours have
# Each pass works from the units of the passes before, so a unit spreads one logic level a pass.
set pass 0
while {[llength $open] > 0} {
  incr pass
  set taken {}
  set still_open {}
  foreach inst $open {
    array unset votes
    foreach other $neighbours_of($inst) {
      if {[info exists unit_of($other)]} {
        incr votes($unit_of($other))
      }
    }
    set best ""
    set best_votes 0
    foreach {unit count} [array get votes] {
      if {$count > $best_votes} {
        set best $unit
        set best_votes $count
      }
    }
    if {$best eq ""} {
      lappend still_open $inst
    } else {
      lappend taken [list $inst $best]
    }
  }
  foreach entry $taken {
    set unit_of([lindex $entry 0]) [lindex $entry 1]
  }
  puts "Pass $pass: [llength $taken] instances take a unit, [llength $still_open] open"
  if {[llength $taken] == 0} {
    break
  }
  set open $still_open
}

# Write one box a line: unit, macro or cell, corners in um
proc box_line {unit kind box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  return [format "%s %s %.3f %.3f %.3f %.3f" $unit $kind {*}$corners]
}
set out [open $::env(UNITS_FILE) w]
puts $out [box_line die - [$block getDieArea]]
foreach blockage [$block getBlockages] {
  puts $out [box_line keepout - [$blockage getBBox]]
}
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK}} {
    continue
  }
  set unit [expr {[info exists unit_of($inst)] ? $unit_of($inst) : "none"}]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  dict incr counts $unit
  puts $out [box_line $unit $kind [$inst getBBox]]
}
close $out
dict for {unit count} $counts {
  puts [format "  %-16s %6d" $unit $count]
}
puts "Wrote $::env(UNITS_FILE)"

# Spare cell check

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
set def_file $::env(SPARE_DEF)
set plan_file $::env(SPARE_PLAN)
read_def $def_file
puts "check_spares: reading $def_file against $plan_file"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Read the plan of the spares stage
if {![file exists $plan_file]} {
  error "no spare plan $plan_file"
}
set plan [dict create]
set channel [open $plan_file]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[llength $line] != 6} {
    error "unreadable line $line_number of $plan_file: $line"
  }
  lassign $line group name master x y orient
  dict set plan $name [list $group $master $x $y $orient]
}
close $channel
set planned_groups [lsort -unique [lmap {name entry} $plan { lindex $entry 0 }]]

# Spares that a metal-only change has taken keep their place and master, not their ties
set used [dict create]
if {[info exists ::env(SPARE_CHANGES)] && $::env(SPARE_CHANGES) ne ""} {
  set channel [open $::env(SPARE_CHANGES)]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "use"} {
      if {![dict exists $plan [lindex $line 1]]} {
        error "the change list uses [lindex $line 1], which is no planned spare"
      }
      dict set used [lindex $line 1] 1
    }
  }
  close $channel
  puts "check_spares: [dict size $used] spares are taken by $::env(SPARE_CHANGES)"
}
puts "check_spares: the plan has [dict size $plan] cells in [llength $planned_groups] groups"
if {![llength $planned_groups]} {
  error "the plan holds no group"
}

# Hold every planned cell to its master, place and orientation
set intact [dict create]
foreach group $planned_groups {
  dict set intact $group {}
}
dict for {name entry} $plan {
  lassign $entry group master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$group: $name is missing"
    continue
  }
  set problems {}
  if {[[$inst getMaster] getName] ne $master} {
    lappend problems "master [[$inst getMaster] getName], planned $master"
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    lappend problems "at [$inst getLocation] [$inst getOrient], planned $x $y $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "placement [$inst getPlacementStatus], not fixed"
  }

  # Inputs on the group's tie nets, outputs open
  set tie [regexp {_tie[01]$} $name]
  foreach iterm [expr {[dict exists $used $name] ? {} : [$inst getITerms]}] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$tie} {
      set expected ${group}_low[string index $name end]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend problems "$pin not driving $expected"
      }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match ${group}_low* [$net getName]]} {
        lappend problems "$pin not tied ([expr {$net eq "NULL" ? "open" : [$net getName]}])"
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend problems "$pin drives [$net getName]"
    }
  }
  if {[llength $problems]} {
    fail "$group: $name: [join $problems {, }]"
  } elseif {!$tie && ![dict exists $used $name]} {
    dict lappend intact $group [regsub {_\d+$} [string range $name [string length $group]+1 end] {}]
  }
}

# Tie nets carry the group's own pins and nothing else
foreach group $planned_groups {
  foreach row {0 1} {
    set net [$block findNet ${group}_low$row]
    if {$net eq "NULL"} {
      fail "$group: tie net ${group}_low$row is missing"
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match ${group}_* [[$iterm getInst] getName]]} {
        fail "$group: [[$iterm getInst] getName] hangs on ${group}_low$row"
      }
    }
    if {[llength [$net getBTerms]]} {
      fail "$group: ${group}_low$row reaches a port"
    }
  }
}

# Spares outside the plan
set extra 0
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && ![dict exists $plan [$inst getName]]} {
    incr extra
  }
}
if {$extra} {
  fail "$extra cells named as spares are not in the plan"
}

# Count the spares by type
set types [dict keys $spare_cells]
set whole 0
set counts [dict create]
set area 0.0
dict for {name entry} $plan {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [$inst getMaster]
  dict incr counts [$master getName]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
dict for {master count} $counts {
  puts [format "check_spares: %-22s %4d" $master $count]
}
puts [format "check_spares: %d spare cells, %.1f um2" [tcl::mathop::+ 0 {*}[dict values $counts]] $area]

# Find the standard-cell area: rows less the macros with their halos and the blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc outside_obstacles {x y} {
  global obstacles
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# Centres of the groups, and the types each still holds intact
set centres [dict create]
dict for {name entry} $plan {
  lassign $entry group master x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  dict lappend centres $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set type_sets [dict create]
dict for {group kinds} $intact {
  if {![dict exists $centres $group]} continue
  set xs [lmap point [dict get $centres $group] { lindex $point 0 }]
  set ys [lmap point [dict get $centres $group] { lindex $point 1 }]
  set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  set kinds [lsort -unique $kinds]
  dict lappend type_sets $kinds $centre
}

# Sample the standard-cell area every 1.08 um and measure the reach to each type
set step [expr {round(1.08 * $dbu)}]
set worst [dict create]
foreach type $types {
  dict set worst $type [list 0.0 {}]
}
set points 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {[$box yMin] + [$box dy] / 2}]
  if {(([$box yMin] - [[$block getCoreArea] yMin]) / [$box dy]) % 4 != 0} continue
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    if {![outside_obstacles $x $y]} continue
    incr points
    set nearest [dict create]
    dict for {kinds group_centres} $type_sets {
      set least 1e30
      foreach centre $group_centres {
        lassign $centre cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$distance < $least} {
          set least $distance
        }
      }
      foreach kind $kinds {
        if {![dict exists $nearest $kind] || [dict get $nearest $kind] > $least} {
          dict set nearest $kind $least
        }
      }
    }
    foreach type $types {
      set distance [expr {[dict exists $nearest $type] ? [dict get $nearest $type] / $dbu : 1e30}]
      if {$distance > [lindex [dict get $worst $type] 0]} {
        dict set worst $type [list $distance [list [expr {$x / $dbu}] [expr {$y / $dbu}]]]
      }
    }
  }
}
if {$points == 0} {
  error "no point of the standard-cell area was sampled"
}
set farthest 0.0
foreach type $types {
  lassign [dict get $worst $type] distance point
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $spare_reach} {
    fail [format "the nearest intact %s lies %.1f um from (%.2f, %.2f), over %.1f um" $type $distance {*}$point $spare_reach]
  }
}
puts [format "check_spares: %d points sampled, a spare of each type within %.1f um of every one (limit %.1f um)" \
  $points $farthest $spare_reach]

# Verdict
if {[llength $failures]} {
  puts "check_spares: FAIL, [llength $failures] problems"
  exit 1
}
puts "check_spares: PASS, [llength $planned_groups] groups present, fixed and in place, every spare tied but the [dict size $used] that the change list takes"

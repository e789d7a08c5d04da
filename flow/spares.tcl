# Spare cells

source flow/settings.tcl
source flow/libraries.tcl

read_def $build_dir/4_global.def

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]

# Collect the row segments by height
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Collect what a group may not overlap: macros with their halos, taps and the keep-out
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {[[$inst getMaster] isBlock]} {
    set halo [expr {round($macro_halo * $dbu)}]
    set x0 [expr {$x0 - $halo}]
    set y0 [expr {$y0 - $halo}]
    set x1 [expr {$x1 + $halo}]
    set y1 [expr {$y1 + $halo}]
  }
  lappend obstacles [list $x0 $y0 $x1 $y1]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Subtract intervals from a sorted list of free intervals
proc subtract_interval {free cut0 cut1} {
  set result {}
  foreach interval $free {
    lassign $interval lo hi
    if {$cut1 <= $lo || $cut0 >= $hi} {
      lappend result $interval
      continue
    }
    if {$cut0 > $lo} {
      lappend result [list $lo $cut0]
    }
    if {$cut1 < $hi} {
      lappend result [list $cut1 $hi]
    }
  }
  return $result
}

# Free intervals of each row height
set free_rows [dict create]
dict for {y segments} $row_segments {
  set free [lsort -integer -index 0 [lmap segment $segments { lrange $segment 0 1 }]]
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $y || $y0 >= $y + $row_height} continue
    set free [subtract_interval $free $x0 $x1]
  }
  dict set free_rows $y $free
}
set row_ys [lsort -integer [dict keys $free_rows]]

# Intersect two lists of intervals
proc intersect_intervals {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set lo [expr {max([lindex $a 0], [lindex $b 0])}]
      set hi [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$hi > $lo} {
        lappend result [list $lo $hi]
      }
    }
  }
  return $result
}

# Lay out one group in two rows, widest cells first
set group_cells {}
dict for {kind count} $spare_cells {
  set master [$db findMaster ${kind}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    error "spares: no master ${kind}_ASAP7_75t_$spare_vt"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells [list ${kind}_$index $master [$master getWidth]]
  }
}
foreach row {0 1} {
  set master [$db findMaster ${spare_tie_cell}_ASAP7_75t_$spare_vt]
  lappend group_cells [list tie$row $master [$master getWidth] $row]
}
set row_cells {{} {}}
set row_widths {0 0}
foreach cell [lsort -integer -decreasing -index 2 $group_cells] {
  lassign $cell name master width fixed_row
  if {$fixed_row ne ""} {
    set row $fixed_row
  } else {
    set row [expr {[lindex $row_widths 1] < [lindex $row_widths 0]}]
  }
  lset row_cells $row [concat [lindex $row_cells $row] [list [list $name $master $width]]]
  lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
}
set group_width [expr {max([lindex $row_widths 0], [lindex $row_widths 1])}]
set group_area 0.0
foreach cell $group_cells {
  set group_area [expr {$group_area + double([lindex $cell 2]) * $row_height / $dbu / $dbu}]
}
puts [format "spares: a group has %d cells, %.3f um2, %.3f um wide in two rows" \
  [llength $group_cells] $group_area [expr {double($group_width) / $dbu}]]

# Find the free place nearest a target inside a window
proc find_place {target_x target_y window} {
  global free_rows row_ys row_height group_width site_step
  lassign $window wx0 wy0 wx1 wy1
  set best ""
  set best_distance 1e30
  foreach y $row_ys {
    if {$y < $wy0 || $y + 2 * $row_height > $wy1} continue
    set upper [expr {$y + $row_height}]
    if {![dict exists $free_rows $upper]} continue
    set free [intersect_intervals [dict get $free_rows $y] [dict get $free_rows $upper]]
    foreach interval $free {
      lassign $interval lo hi
      set lo [expr {max($lo, $wx0)}]
      set hi [expr {min($hi, $wx1)}]
      if {$hi - $lo < $group_width} continue
      set x [expr {$target_x - $group_width / 2}]
      set x [expr {min(max($x, $lo), $hi - $group_width)}]
      set x [expr {$lo + (($x - $lo) / $site_step) * $site_step}]
      set distance [expr {hypot($x + $group_width / 2 - $target_x, $y + $row_height - $target_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y]
      }
    }
  }
  return $best
}

# Take a placed group out of the free intervals
proc occupy {x y} {
  global free_rows row_height group_width
  foreach row_y [list $y [expr {$y + $row_height}]] {
    dict set free_rows $row_y [subtract_interval [dict get $free_rows $row_y] $x [expr {$x + $group_width}]]
  }
}

# Count the control registers of each tile from the global placement
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set control [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set is_control 0
  foreach prefix $spare_control_units {
    if {[string match $prefix.* $name]} {
      set is_control 1
    }
  }
  if {!$is_control} continue
  lassign [$inst getLocation] x y
  set column [expr {($x - [$core xMin]) / $pitch}]
  set row [expr {($y - [$core yMin]) / $pitch}]
  dict incr control "$column $row"
}

# Place the groups: one a tile, two where the tile holds control registers
set groups {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $pitch}]
    set y0 [expr {[$core yMin] + $row * $pitch}]
    set window [list $x0 $y0 [expr {min($x0 + $pitch, [$core xMax])}] [expr {min($y0 + $pitch, [$core yMax])}]]
    set count 0
    if {[dict exists $control "$column $row"]} {
      set count [dict get $control "$column $row"]
    }
    if {$count >= $spare_control_registers} {
      set targets [list [list [expr {$x0 + $pitch / 4}] [expr {$y0 + $pitch / 4}]] \
        [list [expr {$x0 + 3 * $pitch / 4}] [expr {$y0 + 3 * $pitch / 4}]]]
    } else {
      set targets [list [list [expr {$x0 + $pitch / 2}] [expr {$y0 + $pitch / 2}]]]
    }
    foreach target $targets {
      set place [find_place {*}$target $window]
      if {$place eq ""} continue
      occupy {*}$place
      lappend groups [list {*}$place [expr {$count >= $spare_control_registers}]]
    }
  }
}

# Create each group: cells fixed, inputs on the group's tie cells, outputs open
set plan [open $build_dir/spares.txt w]
set dense 0
set spare_count 0
set spare_area 0.0
set group_index 0
foreach group $groups {
  lassign $group group_x group_y is_dense
  set prefix [format "%sg%03d" $spare_prefix $group_index]
  incr group_index
  incr dense $is_dense
  foreach row {0 1} {
    set y [expr {$group_y + $row * $row_height}]
    set orient [lindex [lindex [dict get $row_segments $y] 0] 2]
    set x $group_x
    foreach cell [lindex $row_cells $row] {
      lassign $cell name master width
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      puts $plan [format "%s %s %s %d %d %s" $prefix [$inst getName] [$master getName] $x $y $orient]
      set x [expr {$x + $width}]
      incr spare_count
      set spare_area [expr {$spare_area + double($width) * $row_height / $dbu / $dbu}]
    }
  }
  foreach row {0 1} {
    set net [odb::dbNet_create $block ${prefix}_low$row]
    [[$block findInst ${prefix}_tie$row] findITerm L] connect $net
  }
  foreach cell [concat {*}$row_cells] {
    set name [lindex $cell 0]
    if {[string match tie* $name]} continue
    set inst [$block findInst ${prefix}_$name]
    set row [expr {[lindex [$inst getLocation] 1] != $group_y}]
    set net [$block findNet ${prefix}_low$row]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        $iterm connect $net
      }
    }
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach row {0 1} {
    [$block findNet ${prefix}_low$row] setDoNotTouch 1
  }
}
close $plan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

puts [format "spares: %d groups (%d of them in control tiles), %d cells, %.1f um2" \
  [llength $groups] $dense $spare_count $spare_area]
write_def $build_dir/4_spares.def

# Floorplan

source flow/settings.tcl
source flow/libraries.tcl

read_verilog $netlist
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Synthesized cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the core for the starting utilisation
# The die is 1.2 wide by 1 tall. The core height is a multiple of 2.16 um, where rows (0.27 um)
# and the M4 tracks of the macro pins (0.048 um) meet, and the width a multiple of a site.
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {round(sqrt($core_target / $aspect_ratio) / $macro_grid_y) * $macro_grid_y}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [expr {round(($aspect_ratio * $die_height - 2 * $core_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, utilisation %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

source $platform_dir/openRoad/make_tracks.tcl

# Order instances of one master by the index in their path
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set index [lindex [regexp -all -inline {\d+} [$inst getName]] end]
      if {$index eq ""} {
        set index 0
      }
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Snap a coordinate to a grid, up or down
proc snap {value grid origin direction} {
  set steps [expr {($value - $origin) / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $grid}]
}

# Place a macro exactly where given, returning its far corner
proc place_on_grid {inst x y orient} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  return [list [expr {$x + [$master getWidth] / double($dbu)}] [expr {$y + [$master getHeight] / double($dbu)}]]
}

# Width and height of a macro master in um
proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place the macros and set the pin ranges of this level
# The level file leaves the ranges of the window, result and south pins, each a pair in um
# along its edge, and keeps them the corner clearance away from macros and corners.
set clear $pin_corner_clearance
set keepout_x0 [expr {$die_width - $keepout_size}]
set keepout_y0 [expr {$die_height - $keepout_size}]
source flow/floorplan_$design.tcl

# Fix the macros and list them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  %-40s %-6s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}

# Keep the northeast corner free for the SoC's monitor
# No cells and no wiring below M5, so rows are cut short there and M1 to M4 are blocked.
set keepout [lmap value [list $keepout_x0 $keepout_y0 $die_width $die_height] { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout 1] || [$box xMax] <= [lindex $keepout 0]} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {([lindex $keepout 0] - [$box xMin]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $spacing
}

# Put the pins on their sides
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set window_ports [ports_matching {win_*}]
set result_ports [ports_matching {res_*}]
set south_ports [ports_matching {h* irq scan_* rst_n}]
set_io_pin_constraint -pin_names $window_ports -region [format "left:%.3f-%.3f" {*}$window_pin_range]
set_io_pin_constraint -pin_names $result_ports -region [format "right:%.3f-%.3f" {*}$result_pin_range]
set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.3f-%.3f" {*}$south_pin_range]

# The core clock enters at the middle of the south edge, under the tree's root.
# The middle itself lies a quarter pitch off the M5 tracks, so the pin goes on the nearest track
# rather than where the pin placer would snap it.
set clock_middle [expr {round($die_width / 2 * $dbu)}]
set clock_x {}
foreach track [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_vertical]] getGridX] {
  if {$clock_x eq "" || abs($track - $clock_middle) < abs($clock_x - $clock_middle)} {
    set clock_x $track
  }
}
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$clock_x / double($dbu)}] 0] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $clear

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report
report_design_area
report_checks -path_delay max -format end -group_path_count 5 > $build_dir/1_floorplan.rpt
report_wns >> $build_dir/1_floorplan.rpt
report_tns >> $build_dir/1_floorplan.rpt
write_def $build_dir/1_floorplan.def

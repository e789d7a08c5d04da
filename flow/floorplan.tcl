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

# Place the window banks along the north edge
# Three facing pairs, pins towards a shared channel that holds the read and write registers.
set bank_height 84.0
set bank_y [snap [expr {$core_y1 - $bank_height}] $macro_grid_y 0 down]
set banks [macros_of fakeram_256x128]
set x $core_x0
foreach pair {0 1 2} {
  lassign [place_on_grid [lindex $banks [expr {2 * $pair}]] $x $bank_y MY] right
  set x [snap [expr {$right + $bank_channel}] $site_width $core_x0 up]
  lassign [place_on_grid [lindex $banks [expr {2 * $pair + 1}]] $x $bank_y R0] right
  set x [snap [expr {$right + $macro_back_gap}] $site_width $core_x0 up]
}
set bank_row_bottom $bank_y

# Place the vector store on the east edge, right under the keep-out
# Two stacks of two banks face each other across one channel.
set keepout_x0 [expr {$die_width - $keepout_size}]
set keepout_y0 [expr {$die_height - $keepout_size}]
set store_width 16.72
set store_height 42.0
set stores [macros_of fakeram_256x64]
set store_upper [snap [expr {$keepout_y0 - $store_height}] $macro_grid_y 0 down]
set store_lower [snap [expr {$store_upper - $store_height}] $macro_grid_y 0 down]
set store_east [snap [expr {$core_x1 - $store_width}] $site_width $core_x0 down]
set store_west [snap [expr {$store_east - $macro_channel - $store_width}] $site_width $core_x0 down]
place_on_grid [lindex $stores 0] $store_west $store_upper MY
place_on_grid [lindex $stores 1] $store_west $store_lower MY
place_on_grid [lindex $stores 2] $store_east $store_upper R0
place_on_grid [lindex $stores 3] $store_east $store_lower R0
set store_bottom $store_lower

# Place the output buffers in the southeast corner, pins facing
set buffer_width 33.25
set buffer_height 46.8
set buffers [macros_of fakeram7_64x256]
set buffer_east [snap [expr {$core_x1 - $buffer_width}] $site_width $core_x0 down]
set buffer_west [snap [expr {$buffer_east - $macro_channel - $buffer_width}] $site_width $core_x0 down]
place_on_grid [lindex $buffers 0] $buffer_west $core_y0 MY
place_on_grid [lindex $buffers 1] $buffer_east $core_y0 R0
set buffer_top [expr {$core_y0 + $buffer_height}]

# Place the cost matrix against the back of the west buffer, pins towards the cost unit
set matrix_width 8.36
set matrix_x [snap [expr {$buffer_west - $matrix_width - $macro_back_gap}] $site_width $core_x0 down]
place_on_grid [lindex [macros_of fakeram7_256x32] 0] $matrix_x $core_y0 R0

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
set clear $pin_corner_clearance
set window_ports [ports_matching {win_*}]
set result_ports [ports_matching {res_*}]
set south_ports [ports_matching {h* irq scan_* rst_n}]
set_io_pin_constraint -pin_names $window_ports \
  -region [format "left:%.3f-%.3f" [expr {$core_y0 + $clear}] [expr {$bank_row_bottom - $clear}]]
set_io_pin_constraint -pin_names $result_ports \
  -region [format "right:%.3f-%.3f" [expr {$buffer_top + $clear}] [expr {$store_bottom - $clear}]]
set_io_pin_constraint -pin_names $south_ports \
  -region [format "bottom:%.3f-%.3f" [expr {$core_x0 + $clear}] [expr {$matrix_x - $clear}]]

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

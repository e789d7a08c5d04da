# Abstract in an empty top

source flow/settings.tcl
set lef_file $::env(VIEW_LEF)
set work_dir $::env(VIEW_WORK)
file mkdir $work_dir
puts "Reading $lef_file in an empty top floorplan"

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $lef_file

set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

# Size from the abstract
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  error "read_lef_top: $lef_file has no macro $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set ratio [expr {$width / $height}]
check [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"
check [expr {abs($ratio / $aspect_ratio - 1) <= 0.01}] \
  [format "size %.3f x %.3f um, ratio %.4f (%.1f within 1%%)" $width $height $ratio $aspect_ratio]

# Build the top
# The block sits 20 um in from each side of the top's die, on the cells' site grid.
set margin 20.0
set top_netlist $work_dir/${design}_top.v
set channel [open $top_netlist w]
puts $channel "module ${design}_top ();\n  $design u_$design ();\nendmodule"
close $channel
read_verilog $top_netlist
link_design ${design}_top
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1 1 [expr {$die_width - 1}] [expr {$die_height - 1}]] -site $site
set block [ord::get_db_block]
set instance [$block findInst u_$design]
$instance setOrient R0
$instance setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setPlacementStatus FIRM
lassign [lmap value [list [[$instance getBBox] xMin] [[$instance getBBox] yMin] [[$instance getBBox] xMax] [[$instance getBBox] yMax]] {
  expr {double($value) / $dbu}
}] block_x0 block_y0 block_x1 block_y1
puts [format "note: u_$design placed at (%.3f, %.3f) in a %.3f x %.3f um die" $block_x0 $block_y0 $die_width $die_height]

# Find the side and layer of every signal pin
set tolerance 0.001
set sides {}
set layers {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x0 [expr {$block_x0 + double([$box xMin]) / $dbu}]
      set y0 [expr {$block_y0 + double([$box yMin]) / $dbu}]
      set x1 [expr {$block_x0 + double([$box xMax]) / $dbu}]
      set y1 [expr {$block_y0 + double([$box yMax]) / $dbu}]
      set side inside
      if {$x0 - $block_x0 <= $tolerance} {
        set side west
      } elseif {$block_x1 - $x1 <= $tolerance} {
        set side east
      } elseif {$y0 - $block_y0 <= $tolerance} {
        set side south
      } elseif {$block_y1 - $y1 <= $tolerance} {
        set side north
      }
      dict lappend sides $name $side
      dict lappend layers $name $layer
      dict set centre $name [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
}

# Hold the pins to the pin plan
# The window stream is on the west edge, the result stream on the east edge, and the AHB port,
# the clocks, the resets and scan on the south edge.
set plan {
  win_*                                  west  horizontal
  res_*                                  east  horizontal
  {h* irq rst_n clk scan_*}              south vertical
}
set placed {}
foreach {patterns side direction} $plan {
  if {$direction eq "horizontal"} {
    set allowed $pin_layer_horizontal
  } else {
    set allowed [list $pin_layer_vertical]
  }
  set count 0
  set wrong {}
  set layer_counts {}
  dict for {name pin_sides} $sides {
    if {![tcl::mathop::+ 0 {*}[lmap pattern $patterns { string match $pattern $name }]]} continue
    if {[dict exists $placed $name]} continue
    dict set placed $name 1
    incr count
    foreach pin_side $pin_sides layer [dict get $layers $name] {
      dict incr layer_counts $layer
      if {$pin_side ne $side || $layer ni $allowed} {
        lappend wrong "$name ($pin_side, $layer)"
      }
    }
  }
  check [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins of $patterns on the $side edge, on $allowed ([join [lmap {layer number} $layer_counts { string cat "$number on $layer" }] {, }])[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]"
}
set unplanned [lmap name [dict keys $sides] { if {[dict exists $placed $name]} continue; set name }]
check [expr {[llength $unplanned] == 0}] "every signal pin is in the pin plan ([llength $unplanned] not: [lrange $unplanned 0 4])"
lassign [dict get $centre clk] clock_x clock_y
puts [format "note: clk at %.3f um from the block's west edge, the south edge is %.3f um long" [expr {$clock_x - $block_x0}] $width]

# Read the obstructions over the keep-out
# The northeast corner must be open to the top below M5 and closed from M5 to M7, which the
# block's own signals may cross.
set keepout [list [expr {$block_x1 - $keepout_size}] [expr {$block_y1 - $keepout_size}] $block_x1 $block_y1]
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}
}
proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  expr {$ox0 <= $ix0 + 1e-3 && $oy0 <= $iy0 + 1e-3 && $ox1 >= $ix1 - 1e-3 && $oy1 >= $iy1 - 1e-3}
}
set over_keepout {}
set whole_block {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set rect [list [expr {$block_x0 + double([$box xMin]) / $dbu}] [expr {$block_y0 + double([$box yMin]) / $dbu}] \
    [expr {$block_x0 + double([$box xMax]) / $dbu}] [expr {$block_y0 + double([$box yMax]) / $dbu}]]
  if {[overlaps $rect $keepout]} {
    dict lappend over_keepout $layer $rect
  }
  dict lappend whole_block $layer $rect
}
set open_layers [lmap layer $keepout_layers { if {[dict exists $over_keepout $layer]} continue; set layer }]
check [expr {$open_layers eq $keepout_layers}] \
  "keep-out ([format %.0f $keepout_size] x [format %.0f $keepout_size] um, northeast) open on $keepout_layers (open on: $open_layers)"
set routing_layers [lmap layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  $layer getName
}]
set upper_layers [lrange $routing_layers [expr {[lsearch $routing_layers [lindex $keepout_layers end]] + 1}] \
  [lsearch $routing_layers $max_signal_layer]]
set closed_layers [lmap layer $upper_layers {
  if {![dict exists $over_keepout $layer]} continue
  if {![tcl::mathop::+ 0 {*}[lmap rect [dict get $over_keepout $layer] { covers $rect $keepout }]]} continue
  set layer
}]
check [expr {[llength $upper_layers] > 0 && $closed_layers eq $upper_layers}] \
  "keep-out closed on $upper_layers, which the block's signals may cross (closed on: $closed_layers)"
set bare {}
foreach layer $keepout_layers {
  set area 0.0
  foreach rect [dict get $whole_block $layer] {
    lassign $rect x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set open_area [expr {$width * $height - $area}]
  if {abs($open_area - $keepout_size * $keepout_size) > 1.0} {
    lappend bare [format "%s %.1f um2" $layer $open_area]
  }
}
check [expr {[llength $bare] == 0}] "the keep-out is the only opening below M5 ([llength $bare] layers differ: $bare)"
set in_keepout [lmap {name point} $centre {
  lassign $point x y
  if {!($x > [lindex $keepout 0] && $y > [lindex $keepout 1])} continue
  set name
}]
check [expr {[llength $in_keepout] == 0}] "no signal pin in the keep-out"

# Write the top's floorplan for a look
write_def $work_dir/${design}_top.def
if {$failures} {
  puts "read_lef_top: FAIL, $failures checks failed"
  exit 1
}
puts "read_lef_top: PASS"

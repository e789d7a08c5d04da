# Floorplan and scan check

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
set def_file $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
read_def $def_file
puts "Checking $def_file at the $stage"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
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

proc microns {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  expr {$ox0 <= $ix0 + 1e-3 && $oy0 <= $iy0 + 1e-3 && $ox1 >= $ix1 - 1e-3 && $oy1 >= $iy1 - 1e-3}
}

# Outline
lassign [microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
check [expr {abs($ratio / $aspect_ratio - 1) <= 0.01}] \
  [format "outline %.3f x %.3f um, ratio %.4f (%.1f within 1%%)" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $ratio $aspect_ratio]

# Utilisation of standard cells and macros over the core
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilisation [expr {100 * $used / $core_area}]
if {$stage eq "floorplan"} {
  check [expr {abs($utilisation - 100 * $target_utilization) <= 1.5}] \
    [format "utilisation %.2f%% (%.0f%% within 1.5 points)" $utilisation [expr {100 * $target_utilization}]]
} else {
  puts [format "note: utilisation %.2f%% after placement" $utilisation]
}

# Keep-out in the northeast corner
set keepout [list [expr {$die_x1 - $keepout_size}] [expr {$die_y1 - $keepout_size}] $die_x1 $die_y1]
set intruders [lmap inst [$block getInsts] {
  if {![overlaps [microns [$inst getBBox]] $keepout]} continue
  $inst getName
}]
check [expr {[llength $intruders] == 0}] "keep-out free of cells ([llength $intruders] inside: [lrange $intruders 0 4])"
set blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [microns [$blockage getBBox]] $keepout]} {
    set blocked 1
  }
}
check $blocked "keep-out under a placement blockage"
foreach layer_name $keepout_layers {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer_name && [covers [microns [$obstruction getBBox]] $keepout]} {
      set blocked 1
    }
  }
  check $blocked "keep-out under a routing blockage on $layer_name"
}
set low_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set layer_names [lmap box [$shape getViaBoxes] { [$box getTechLayer] getName }]
      } else {
        set layer_names [[$shape getTechLayer] getName]
      }
      if {[llength [lmap name $layer_names { if {$name in $keepout_layers} { set name } else continue }]] \
          && [overlaps [microns $shape] $keepout]} {
        incr low_wires
      }
    }
  }
}
check [expr {$low_wires == 0}] "no supply wiring below M5 in the keep-out ($low_wires shapes)"

# Pins on their sides
set sides {}
set misplaced {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
    continue
  }
  if {![llength $bpins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [microns [[lindex $bpins 0] getBBox]] x0 y0 x1 y1
  set edge [expr {$x0 <= $die_x0 + 1e-3 ? "west" : $x1 >= $die_x1 - 1e-3 ? "east" : $y0 <= $die_y0 + 1e-3 ? "south" : $y1 >= $die_y1 - 1e-3 ? "north" : "inside"}]
  set wanted [expr {[string match win_* $name] ? "west" : [string match res_* $name] ? "east" : "south"}]
  if {$edge ne $wanted} {
    lappend misplaced "$name on $edge"
  }
  if {[overlaps [list $x0 $y0 $x1 $y1] $keepout]} {
    lappend misplaced "$name in the keep-out"
  }
  if {$name eq "clk"} {
    set clock_offset [expr {abs(($x0 + $x1) / 2 - ($die_x0 + $die_x1) / 2)}]
  }
}
check [expr {[llength $misplaced] == 0}] "win_* west, res_* east, the rest south ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"
check [expr {[info exists clock_offset] && $clock_offset <= 5.0}] "clk at the middle of the south edge"
if {$stage ne "floorplan"} {
  check [expr {[lsort -unique $supply_layers] eq {M9}}] "supply pins on M9 ([lsort -unique $supply_layers])"
}

# Macros
set expected [dict create fakeram_256x128 6 fakeram_256x64 4 fakeram7_64x256 2 fakeram7_256x32 1]
set found [dict create]
foreach inst $macros {
  dict incr found [[$inst getMaster] getName]
}
check [expr {[lsort -stride 2 $found] eq [lsort -stride 2 $expected]}] "13 macros of the four masters ($found)"
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]
foreach inst $macros {
  set name [$inst getName]
  set box [microns [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  check [expr {[$inst getOrient] in {R0 MY MX R180}}] "$name orientation [$inst getOrient]"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed in place ([$inst getPlacementStatus])"
  check [covers [list $core_x0 $core_y0 $core_x1 $core_y1] $box] "$name inside the core"
  set column [expr {($x0 - $core_x0) / $site_width}]
  set row [expr {($y0 - $die_y0) / $macro_grid_y}]
  check [expr {abs($column - round($column)) < 1e-3 && abs($row - round($row)) < 1e-3}] \
    [format "%s on the placement grid at (%.3f, %.3f)" $name $x0 $y0]
}

# Macro spacing
# Two macros either overlap nothing and leave a channel of at least the rows' minimum,
# or stand so close that the row halo leaves no row between them.
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    lassign [microns [$first getBBox]] ax0 ay0 ax1 ay1
    lassign [microns [$second getBBox]] bx0 by0 bx1 by1
    set pair "[$first getName] and [$second getName]"
    if {[overlaps [list $ax0 $ay0 $ax1 $ay1] [list $bx0 $by0 $bx1 $by1]]} {
      check 0 "$pair do not overlap"
      continue
    }
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_y < 0 && $gap_x < $macro_channel} {
      check [expr {$gap_x <= 2 * $macro_halo}] [format "%s side by side, channel %.2f um" $pair $gap_x]
    }
    if {$gap_x < 0 && $gap_y < $macro_channel} {
      check [expr {$gap_y <= 2 * $macro_halo}] [format "%s stacked, channel %.2f um" $pair $gap_y]
    }
  }
}
if {!$failures} {
  puts "pass: no macro overlaps another, channels of $macro_channel um or none"
}

# Routing layers
check [expr {$max_signal_layer eq "M7" && $max_clock_layer eq "M7"}] "signals and clocks route up to $max_signal_layer and $max_clock_layer"
set channel [open $def_file r]
set text [read $channel]
close $channel
set nets_section [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set high_wires [regexp -all {(?:ROUTED|NEW) M[89] } $nets_section]
check [expr {$high_wires == 0}] "no signal wiring on M8 or M9"

# Scan flip-flops
# A scan enable may reach its flip-flops through buffers and pairs of inverters. The walk gives
# the number of inversions back to scan_en modulo 2, or none where it never gets there.
proc from_scan_enable {net} {
  global scan_nets
  if {[dict exists $scan_nets $net]} {
    return [dict get $scan_nets $net]
  }
  set parity none
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_en"} {
      set parity 0
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    set input [[$driver findITerm A] getNet]
    if {![regexp {^(BUF|INV)x} $master_name -> kind] || $input eq "NULL"} continue
    set upstream [from_scan_enable $input]
    if {$upstream ne "none"} {
      set parity [expr {$kind eq "INV" ? 1 - $upstream : $upstream}]
    }
  }
  dict set scan_nets $net $parity
  return $parity
}
if {$stage ne "floorplan"} {
  set scan_nets [dict create]
  set plain {}
  set loose {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]QNx} $master_name]} {
      lappend plain [$inst getName]
    } elseif {[string match SDF* $master_name] && ![string match $spare_prefix* [$inst getName]]} {
      set net [[$inst findITerm SE] getNet]
      if {$net eq "NULL" || [from_scan_enable $net] ne "0"} {
        lappend loose [$inst getName]
      }
    }
  }
  check [expr {[llength $plain] == 0}] "every plain flip-flop is a scan flip-flop ([llength $plain] left: [lrange $plain 0 2])"
  check [expr {[llength $loose] == 0}] "scan enables follow scan_en through buffers and inverter pairs ([llength $loose] elsewhere: [lrange $loose 0 2])"
}

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check passed"

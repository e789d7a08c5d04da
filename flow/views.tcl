# Hand-off views of the routed block

source flow/settings.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set timing_corners $corner
source flow/libraries.tcl
set views_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)]} {
  set views_dir $::env(VIEW_DIR)
}
file mkdir $views_dir
set def_file $build_dir/final/$design.def
if {[info exists ::env(VIEW_DEF)]} {
  set def_file $::env(VIEW_DEF)
}

read_def $def_file

# Write the abstract and the netlist once
if {$mode eq "func" && $corner eq "slow"} {
  set lef $views_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Open the keep-out below M5 in the abstract
  # The abstract blocks every layer in use over the whole die. Once the layout is seen to hold
  # no cell and no supply shape in the northeast corner, and routing obstructions over it on
  # M1 to M4, those layers' obstructions are cut into two rectangles that leave the corner to
  # the SoC's monitor.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set corner_x [expr {$width - $keepout_size}]
  set corner_y [expr {$height - $keepout_size}]
  set corner_box [lmap value [list $corner_x $corner_y $width $height] { expr {round($value * $dbu)} }]
  proc in_corner {box} {
    upvar corner_box corner_box
    lassign $corner_box x0 y0 x1 y1
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
  }
  set cells [lmap inst [$block getInsts] { if {![in_corner [$inst getBBox]]} continue; $inst getName }]
  set supply_shapes 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [[$box getTechLayer] getName]
        } elseif {[$box getTechVia] ne "NULL"} {
          set layer [[[$box getTechVia] getBottomLayer] getName]
        } else {
          set layer [[[$box getBlockVia] getBottomLayer] getName]
        }
        if {$layer in $keepout_layers && [in_corner $box]} {
          incr supply_shapes
        }
      }
    }
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign $corner_box x0 y0 x1 y1
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set unblocked [lmap layer $keepout_layers { if {$layer in $blocked} continue; set layer }]
  if {[llength $cells] || $supply_shapes || [llength $unblocked]} {
    error "views: the keep-out holds [llength $cells] cells ([lrange $cells 0 3]) and $supply_shapes supply shapes below M5, and has no routing obstruction on $unblocked"
  }
  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel
  set cut_layers {}
  set output {}
  set layer ""
  set in_obstruction 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obstruction && $layer in $keepout_layers
              && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]
              && $x0 == 0 && $y0 == 0 && abs($x1 - $width) < 1e-3 && abs($y1 - $height) < 1e-3} {
      lappend output [format "     RECT  0 0 %.3f %.3f ;" $width $corner_y]
      lappend output [format "     RECT  0 %.3f %.3f %.3f ;" $corner_y $corner_x $height]
      lappend cut_layers $layer
      continue
    }
    lappend output $line
  }
  if {[lsort $cut_layers] ne [lsort $keepout_layers]} {
    error "views: the abstract has no whole-die obstruction on [lsort $keepout_layers] to open the keep-out in (found [lsort $cut_layers])"
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $output \n]
  close $channel
  puts "Wrote $lef, keep-out open on $cut_layers"

  write_verilog $views_dir/$design.v
}

# Extract the wires of this corner
# The functional session of each corner writes the hand-off SPEF, the shift session its own copy.
extract_routed
if {$mode eq "func"} {
  set spef $views_dir/${design}_$corner.spef
} else {
  set spef $build_dir/views_${mode}_$corner.spef
}
write_spef $spef
read_spef $spef

# Read the constraints without the port driver
# The parasitics are read again, because a port load set after them is timed wrongly until then.
set ::clock_tree_built 1
set ::lka_timing_view 1
read_sdc constraints/lka_$mode.sdc
read_spef $spef

# Write the constraints as read, with the reference registers named
if {$corner eq "slow"} {
  write_sdc $views_dir/${design}_$mode.sdc
}

# Functional figures for the integration notes
if {$mode eq "func"} {
  set report $views_dir/${design}_${corner}_boundary.rpt
  set channel [open $report w]
  puts $channel "Block boundary, routed layout, corner $corner ([dict get $corner_voltage $corner] V), extracted parasitics"
  puts $channel "Clock arrival in ps from the block's clock pin, without a port driver, derates applied"
  puts $channel ""
  puts $channel [format "%-6s %-22s %6s %8s %8s %8s %8s" clock sinks count early late_min late_mean late_max]

  # Sort the clock pins of registers and SRAMs
  set data_inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in {clk hclk}} continue
    set port
  }]
  set port_cells [concat \
    [get_fanout -from $data_inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  set port_names {}
  foreach cell $port_cells {
    dict set port_names [get_full_name $cell] 1
  }
  set sram_pins [lmap cell [get_cells -filter "ref_name =~ fakeram*" *] { get_pins [get_full_name $cell]/clk }]
  proc arrivals {pins} {
    set early {}
    set late {}
    foreach pin $pins {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    list $early $late
  }
  proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
  }
  foreach clock {clk hclk} {
    set all_pins {}
    set port_pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match fakeram* [get_property $cell ref_name]]} continue
      lappend all_pins $pin
      if {[dict exists $port_names [get_full_name $cell]]} {
        lappend port_pins $pin
      }
    }
    set groups [list "all registers" $all_pins "port registers" $port_pins]
    if {$clock eq "clk"} {
      lappend groups "SRAM clock pins" $sram_pins
    }
    foreach {name pins} $groups {
      if {[llength $pins] == 0} {
        error "views: no $name on $clock"
      }
      lassign [arrivals $pins] early late
      puts $channel [format "%-6s %-22s %6d %8.1f %8.1f %8.1f %8.1f" $clock $name [llength $pins] \
        [mean $early] [tcl::mathfunc::min {*}$late] [mean $late] [tcl::mathfunc::max {*}$late]]
    }
  }

  puts $channel ""
  puts $channel "SRAM clock pins, late arrival"
  foreach pin $sram_pins {
    puts $channel [format "  %-60s %8.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }

  # Time the reset-gated outputs from their registers
  puts $channel ""
  puts $channel "Outputs gated by a reset, arrival in ps from the clock pin through the worst register"
  foreach output {win_tready res_tvalid hreadyout hresp irq} {
    foreach side {max min} {
      set paths [find_timing_paths -to [get_ports $output] -path_delay $side]
      if {[llength $paths] == 0} {
        error "views: no $side path to $output"
      }
      set path [lindex $paths 0]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      puts $channel [format "%-10s %-3s %8.1f slack %8.1f from %s" $output $side $arrival \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
  }

  # Time the reset assertion through the synchronisers' clear pins
  # The timer leaves set and clear arcs out by default, so these paths are timed nowhere else.
  # The setting is put back before the model is written, which then times the block as sign-off does.
  set sta_preset_clear_arcs_enabled 1
  puts $channel ""
  puts $channel "Outputs gated by a reset, late path delay in ps from the reset pin through the synchroniser's clear pin"
  foreach {reset outputs} {rst_n {win_tready res_tvalid} hresetn {hreadyout hresp irq}} {
    foreach output $outputs {
      set paths [find_timing_paths -from [get_ports $reset] -to [get_ports $output] -path_delay max -unconstrained]
      if {[llength $paths] == 0} {
        error "views: no path from $reset to $output"
      }
      set points [get_property [lindex $paths 0] points]
      set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      puts $channel [format "%-8s to %-10s %8.1f" $reset $output $delay]
    }
  }
  set sta_preset_clear_arcs_enabled 0
  close $channel
  puts "Wrote $report"
}

# Write the timing model of this mode and corner
# One corner a session, so that the fast view gets the fast clock-to-output.
set model $views_dir/${design}_${mode}_$corner.lib
write_timing_model -library_name ${design}_${mode}_$corner $model

# Derate the clock-to-output arcs and the clock tree delays
# The model writer derates the setup, hold and pulse width checks, but writes the arcs to the
# outputs and the clock tree delays without the constraints' derates. Their delay tables are
# scaled here by the constraints' 5%, late in the plain groups and early in the groups with an
# sdf_cond, which hold the early times. Slews take no derate. VIEW_DERATES=0 leaves the model as
# the writer gives it, which the top run must reject.
set derate_early 0.95
set derate_late 1.05

# Stop where an output's path crosses an SRAM
set srams [lmap cell [get_fanin -to [all_outputs] -only_cells] {
  if {![string match fakeram* [get_property $cell ref_name]]} continue
  get_full_name $cell
}]
if {[llength $srams]} {
  error "views: outputs are timed through SRAMs ([lrange $srams 0 3]), whose 10% derate the model can't take"
}
if {![info exists ::env(VIEW_DERATES)] || $::env(VIEW_DERATES)} {
  set channel [open $model]
  set lines [split [read $channel] \n]
  close $channel
  set output {}
  set group {}
  set depth 0
  set derated {}
  foreach line $lines {
    if {![llength $group] && [regexp {^(\s*)comment\s*:} $line -> indent]} {
      lappend output "${indent}comment : \"clock-to-output arcs and clock tree delays derated $derate_early early, $derate_late late\";"
      continue
    }
    if {![llength $group] && ![regexp {^\s*timing\(\)\s*\{} $line]} {
      lappend output $line
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} continue

    # Scale the delay tables of one timing group
    set text [join $group \n]
    set factor 1.0
    set type ""
    regexp {timing_type\s*:\s*(\w+)} $text -> type
    if {$type in {rising_edge falling_edge combinational}} {
      set factor [expr {[regexp {sdf_cond} $text] ? $derate_early : $derate_late}]
    } elseif {$type eq "max_clock_tree_path"} {
      set factor $derate_late
    } elseif {$type eq "min_clock_tree_path"} {
      set factor $derate_early
    }
    if {$factor != 1.0} {
      dict incr derated $type
    }
    set table ""
    foreach entry $group {
      if {[regexp {^\s*(\w+)\s*\(.*\{\s*$} $entry -> name]} {
        set table $name
      }
      if {$factor != 1.0 && $table in {cell_rise cell_fall} && [regexp {^\s*(values\()?"} $entry]} {
        set parts [split $entry \"]
        for {set index 1} {$index < [llength $parts]} {incr index 2} {
          set values [lmap value [split [lindex $parts $index] ,] { format %.3f [expr {$value * $factor}] }]
          lset parts $index [join $values ,]
        }
        set entry [join $parts \"]
      }
      lappend output $entry
    }
    set group {}
  }
  if {![dict exists $derated rising_edge] || ![dict exists $derated max_clock_tree_path]} {
    error "views: $model has no clock-to-output arc or clock tree delay to derate ($derated)"
  }
  set channel [open $model w]
  puts -nonewline $channel [join $output \n]
  close $channel
  puts "Derated the delay tables of $model, early $derate_early, late $derate_late: $derated"
}
puts "Wrote $model"

# Record the register that the port budgets count from
# A top adds its own arrival at the clock pin to these figures. They are measured with the
# specification's driver on the clock pins, whose slew the tree's first stage sees in sign-off,
# less the driver's own delay, which is the change in arrival at the pin's first load. The driver
# is put on only now, because the model writer would count it into every arc.
if {$mode eq "func"} {
  set loads {}
  foreach clock {clk hclk} {
    set load [lindex [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"] 0]
    dict set loads $clock [list $load [get_property $load arrival_min_rise] [get_property $load arrival_max_rise]]
  }
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
  set channel [open $report a]
  puts $channel ""
  puts $channel "Reference registers, arrival in ps from the block's clock pin with BUFx2_ASAP7_75t_R on it, less its delay"
  foreach clock {clk hclk} {
    set pin [lindex [at_mean_arrival $clock] end]
    lassign [dict get $loads $clock] load early late
    set early [expr {[get_property $pin arrival_min_rise] - ([get_property $load arrival_min_rise] - $early)}]
    set late [expr {[get_property $pin arrival_max_rise] - ([get_property $load arrival_max_rise] - $late)}]
    puts $channel [format "reference %-6s %-50s early %8.1f late %8.1f" $clock [get_full_name $pin] $early $late]
  }
  close $channel
  puts "Wrote the reference registers to $report"
}

# Early clock for the window ingest registers

# Find the registers
# A register is moved when its name matches a pattern of the level and its D input is reached
# from the window stream pins. The patterns keep out the handshake registers, which the same
# pins reach through win_tvalid and logic, have hold to spare and would lose setup on their
# internal paths. The query makes sure that every patterned register still takes a pin.
set early_registers {}
if {[llength $early_clock_registers]} {
  foreach pin [get_fanout -from [get_ports $early_clock_ports] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    foreach pattern $early_clock_registers {
      if {[string match $pattern $name]} {
        lappend early_registers [$block findInst $name]
        break
      }
    }
  }
  set early_registers [lsort -unique $early_registers]
  if {![llength $early_registers]} {
    error "early clock: no register matches [join $early_clock_registers] behind $early_clock_ports"
  }
}

if {[llength $early_registers]} {
  puts "Early clock for [llength $early_registers] registers behind $early_clock_ports"

  # Take the registers off their leaves
  set old_leaves [dict create]
  set x_sum 0
  set y_sum 0
  foreach inst $early_registers {
    set iterm [$inst findITerm CLK]
    dict set old_leaves [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set centre_x [expr {$x_sum / [llength $early_registers]}]
  set centre_y [expr {$y_sum / [llength $early_registers]}]

  # Remove the leaf buffers left without loads
  set removed {}
  dict for {name net} $old_leaves {
    if {[llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]} continue
    set leaf [driver_of $net]
    lappend removed $leaf
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
  }
  puts "  [dict size $old_leaves] leaves touched, [llength $removed] left empty and removed"

  # Pick the branch to tap, above the ungated leaf nearest the registers
  set nearest ""
  set best 1e30
  dict for {leaf nets} $branches {
    if {![llength $nets] || $leaf in $removed} continue
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set tap_nets [lrange [dict get $branches $nearest] 0 end-1]

  # Build the branch on a net of its own
  set root [odb::dbInst_create $block [$db findMaster $early_clock_root_buffer] early_clock_root]
  $root setLocation $centre_x $centre_y
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block early_clock]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  foreach inst $early_registers {
    [$inst findITerm CLK] connect $net
  }
  [$root findITerm A] connect [lindex $tap_nets 0]
  global_connect
  clock_tree_synthesis -clk_nets early_clock -max_skew $clock_max_skew -buf_list $clock_buffers {*}$clock_tree_options
  set ::clock_tree_built 1
  read_sdc -mode func $sdc_file
  read_sdc -mode shift $shift_sdc_file
  estimate_parasitics -placement

  # Worst slack from the pins to the registers, hold at FF or setup at SS
  proc early_port_slack {side} {
    global early_clock_ports early_registers
    set pins [lmap inst $early_registers { string cat [$inst getName] /D }]
    set scene [expr {$side eq "min" ? "func_fast" : "func_slow"}]
    set path [find_timing_paths -path_delay $side -from [get_ports $early_clock_ports] -to [get_pins $pins] \
      -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    get_property $path slack
  }

  # Mean clock arrival at the registers, at one corner
  proc early_arrival {scene} {
    global early_registers
    set sum 0.0
    foreach inst $early_registers {
      with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins [$inst getName]/CLK] }
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "early clock: no rising clk arrival at [$inst getName]/CLK"
      }
      set sum [expr {$sum + ($early + $late) / 2}]
    }
    expr {$sum / [llength $early_registers]}
  }

  # Worst hold slack at FF from the registers to everything they feed
  proc early_out_hold {} {
    global early_registers
    set pins [lmap inst $early_registers { string cat [$inst getName] /CLK }]
    set path [find_timing_paths -path_delay min -from [get_pins $pins] -scenes func_fast \
      -group_path_count 1 -endpoint_path_count 1]
    get_property $path slack
  }

  # Climb the branch one tree level at a time, and take the level that best balances hold
  # Each level up takes one tree stage off the registers' clock: hold from the pins gains what
  # hold from the registers to their loads loses. The level taken has the largest of the two
  # sides' smaller hold slack at FF, so that neither side's repair pays for the other. The climb
  # ends at the first level that meets the tree's hold margin from the pins, since a higher one
  # only takes more from the other side, and before a level whose input setup slack at SS falls
  # below the setup margin, because the input delay is a fixed budget of the SoC. In lka4's first layouts the climb stopped at the first
  # level that met hold from the pins, 33 to 60 ps early, and hold repair then put up to 269
  # buffers behind the registers.
  set chosen ""
  set chosen_score ""
  foreach tap $tap_nets {
    [$root findITerm A] disconnect
    [$root findITerm A] connect $tap
    estimate_parasitics -placement
    set hold [early_port_slack min]
    set setup [early_port_slack max]
    set out [early_out_hold]
    puts [format "  on %-28s arrival SS %6.1f ps FF %6.1f ps, input hold at FF %6.1f ps, setup at SS %6.1f ps, hold behind at FF %6.1f ps" \
      [$tap getName] [early_arrival func_slow] [early_arrival func_fast] $hold $setup $out]
    if {$chosen ne "" && $setup < $setup_margin} break
    set score [expr {min($hold, $out)}]
    if {$chosen eq "" || $score > $chosen_score} {
      set chosen $tap
      set chosen_score $score
    }
    if {$hold >= $hold_margin_tree} break
  }
  [$root findITerm A] disconnect
  [$root findITerm A] connect $chosen
  estimate_parasitics -placement
  puts [format "Early clock on %s: arrival SS %.1f ps (registers %.1f ps), FF %.1f ps (registers %.1f ps)" \
    [$chosen getName] [early_arrival func_slow] [mean_clock_arrival clk func_slow] \
    [early_arrival func_fast] [mean_clock_arrival clk func_fast]]
}

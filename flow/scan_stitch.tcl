# Scan chain stitching

source flow/settings.tcl
source flow/libraries.tcl

read_def $build_dir/5_place.def
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the clock port behind a clock pin
# Clock gates and buffers are passed, so a gated register counts with its root clock.
proc clock_root {net} {
  global clock_roots
  if {[dict exists $clock_roots $net]} {
    return [dict get $clock_roots $net]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set root [clock_root [[$driver findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set root [clock_root [[$driver findITerm A] getNet]]
    }
  }
  dict set clock_roots $net $root
  return $root
}

# Collect the scan flip-flops by clock
set clock_roots [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} continue
  if {![string match SDFH* $master_name]} {
    error "[$inst getName] ($master_name) is not a rising-edge scan flip-flop"
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk hclk}} {
    error "no clock port found behind [$inst getName]"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  dict set flops [$inst getName] [list $x $y $clock $inst]
}

# Pair each synchroniser's stages
# The second stage follows the first in its chain, so the first stage feeds nothing else.
set second_stages [dict create]
dict for {name flop} $flops {
  if {[regexp {^(.*)\.stage2\$} $name -> prefix]} {
    dict set second_stages $prefix $name
  }
}
set units [dict create clk {} hclk {}]
set paired 0
dict for {name flop} $flops {
  lassign $flop x y clock
  if {[regexp {^(.*)\.stage2\$} $name]} continue
  set members [list $name]
  if {[regexp {^(.*)\.stage1\$} $name -> prefix]} {
    if {![dict exists $second_stages $prefix]} {
      error "$name has no second stage among the scan flip-flops"
    }
    lappend members [dict get $second_stages $prefix]
    incr paired
  }
  dict lappend units $clock [list $x $y $members]
}
dict for {prefix name} $second_stages {
  if {![dict exists $flops [string map {stage2 stage1} $name]]} {
    dict lappend units [lindex [dict get $flops $name] 2] [list {*}[lrange [dict get $flops $name] 0 1] [list $name]]
  }
}
proc unit_size {units} {
  set size 0
  foreach unit $units {
    incr size [llength [lindex $unit 2]]
  }
  return $size
}
set core_units [dict get $units clk]
set bus_units [dict get $units hclk]
set core_flops [unit_size $core_units]
set bus_flops [unit_size $bus_units]
set total [dict size $flops]
puts "Scan flip-flops: $total ($core_flops on clk, $bus_flops on hclk), $paired synchronisers kept in order"

# Order units in bands of rows, turning at the end of each band
proc serpentine {units band_height} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {int(floor($y / $band_height))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $keyed { lindex $entry 2 }]
}

# Order a stripe up its west half and back down its east half
# Both ends of a chain then lie at the south edge, where the scan ports are.
proc up_and_back {units band_height} {
  set middle [lindex [lsort -real [lmap unit $units { lindex $unit 0 }]] [expr {[llength $units] / 2}]]
  set west {}
  set east {}
  foreach unit $units {
    if {[lindex $unit 0] < $middle} {
      lappend west $unit
    } else {
      lappend east $unit
    }
  }
  concat [serpentine $west $band_height] [lreverse [serpentine $east $band_height]]
}

# Size the chains
# They differ by one flip-flop at most. The hclk flip-flops close the chain of the stripe they
# sit in, so each chain crosses between the clocks once at most. At the end of the chain they
# lie nearer the scan outputs than the inputs, which keeps the crossing from the port short.
set base [expr {$total / $scan_chain_count}]
set longer [expr {$total % $scan_chain_count}]
set core_units [lsort -real -index 0 $core_units]
set bus_x [expr {[tcl::mathop::+ {*}[lmap unit $bus_units { lindex $unit 0 }]] / max(1, [llength $bus_units])}]
set west_of_bus 0
foreach unit $core_units {
  if {[lindex $unit 0] < $bus_x} {
    incr west_of_bus [llength [lindex $unit 2]]
  }
}
set bus_chain [expr {min($scan_chain_count - 1, $west_of_bus * $scan_chain_count / max(1, $core_flops))}]
set sizes {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend sizes [expr {$base + ($chain < $longer)}]
}
if {$bus_flops > [lindex $sizes $bus_chain]} {
  error "$bus_flops hclk flip-flops do not fit one chain of [lindex $sizes $bus_chain]"
}

# Cut the clk flip-flops into stripes from west to east
# A synchroniser pair that would overfill a chain waits for the next single flip-flop.
set chains {}
set remaining $core_units
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set quota [lindex $sizes $chain]
  if {$chain == $bus_chain} {
    set quota [expr {$quota - $bus_flops}]
  }
  set stripe {}
  set count 0
  while {$count < $quota} {
    if {![llength $remaining]} {
      error "chain $chain is short of flip-flops"
    }
    set pick 0
    if {$count + [llength [lindex $remaining 0 2]] > $quota} {
      set pick [lsearch -integer [lmap unit $remaining { llength [lindex $unit 2] }] 1]
      if {$pick < 0} {
        error "chain $chain cannot be filled to exactly $quota flip-flops"
      }
    }
    lappend stripe [lindex $remaining $pick]
    set remaining [lreplace $remaining $pick $pick]
    incr count [llength [lindex $stripe end 2]]
  }
  set order [up_and_back $stripe $scan_band_height]
  if {$chain == $bus_chain} {
    set order [concat $order [list lockup] [serpentine $bus_units $scan_band_height]]
  }
  lappend chains $order
}

# Take a flip-flop's output net, making one where the output is open
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Place a new cell at a point, leaving legalisation to the placer
proc put_cell {master_name name x y} {
  global db block dbu
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Give a long link its own buffer beside the flip-flop that drives it
# The flip-flop's output also drives functional logic, which would otherwise carry the wire.
proc isolate {net from to name} {
  global scan_isolation_length scan_port_buffer block
  lassign $from x0 y0
  lassign $to x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) <= $scan_isolation_length} {
    return $net
  }
  set buffer [put_cell $scan_port_buffer $name $x0 $y0]
  [$buffer findITerm A] connect $net
  set isolated [odb::dbNet_create $block ${name}_output]
  [$buffer findITerm Y] connect $isolated
  return $isolated
}

# Stitch the chains
# Each link runs from a flip-flop's QN to the next SI, so every flip-flop inverts the shifted data.
set core_y0 [expr {[[$block getCoreArea] yMin] / $dbu}]
set isolated_links 0
set listing [open $build_dir/scan_chains.txt w]
puts $listing "# chain scan_in scan_out flip-flops lockup_latches inversion_parity"
puts $listing "# then one line per element from scan_in to scan_out: instance, cell, clock"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    error "scan ports of chain $chain missing"
  }

  # Buffer the input port
  set port_box [[lindex [$input_port getBPins] 0] getBBox]
  set buffer [put_cell $scan_port_buffer scan_in_buffer_$chain [expr {[$port_box xMin] / $dbu}] $core_y0]
  [$buffer findITerm A] connect [$input_port getNet]
  set link [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $link

  set elements {}
  set previous ""
  set flop_count 0
  set latch_count 0
  foreach unit [lindex $chains $chain] {
    if {$unit eq "lockup"} {
      # Hold the last bit of one clock for half a cycle, so the flip-flop of the other clock
      # behind it sees no hold race
      lassign [dict get $flops $previous] x y clock
      set latch [put_cell $scan_lockup_cell scan_lockup_latch $x $y]
      [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
      [$latch findITerm D] connect $link
      set link [odb::dbNet_create $block scan_lockup_output]
      [$latch findITerm Q] connect $link
      lappend elements [list scan_lockup_latch $scan_lockup_cell $clock]
      set previous ""
      incr latch_count
      continue
    }
    foreach name [lindex $unit 2] {
      lassign [dict get $flops $name] x y clock inst
      if {$previous ne ""} {
        set isolated [isolate $link [lrange [dict get $flops $previous] 0 1] [list $x $y] scan_chain${chain}_buffer$flop_count]
        incr isolated_links [expr {$isolated ne $link}]
        set link $isolated
      }
      [$inst findITerm SI] connect $link
      set link [output_net $inst QN scan_chain${chain}_link$flop_count]
      lappend elements [list $name [[$inst getMaster] getName] $clock]
      set previous $name
      incr flop_count
    }
  }

  # Drive the output port from the last flip-flop
  # The port buffer from placement is kept and only its tied input moves to the chain.
  set port_box [[lindex [$output_port getBPins] 0] getBBox]
  set isolated [isolate $link [lrange [dict get $flops $previous] 0 1] [list [expr {[$port_box xMin] / $dbu}] $core_y0] scan_out_buffer_$chain]
  incr isolated_links [expr {$isolated ne $link}]
  set link $isolated
  set driver ""
  foreach iterm [[$output_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a port buffer"
  }
  set tied [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $link
  if {$tied ne "NULL"} {
    set loads [lmap iterm [$tied getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {![llength $loads] && ![llength [$tied getBTerms]]} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }

  puts $listing "chain $chain scan_in\[$chain\] scan_out\[$chain\] $flop_count $latch_count [expr {$flop_count % 2}]"
  foreach element $elements {
    puts $listing "  [string map {\\ {}} [lindex $element 0]] [lindex $element 1] [lindex $element 2]"
  }
  puts [format "Chain %2d: %4d flip-flops, %d lockup latch, inversion parity %d" \
    $chain $flop_count $latch_count [expr {$flop_count % 2}]]
}
close $listing
puts "Links over $scan_isolation_length um buffered: $isolated_links"

# Tie the supply pins of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Buffer the long links and the scan enable
estimate_parasitics -placement
repair_design -case_ports

# Legalise
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_checks -path_delay max -format end -group_path_count 5 > $build_dir/6_stitch.rpt
report_wns >> $build_dir/6_stitch.rpt
report_tns >> $build_dir/6_stitch.rpt
report_design_area >> $build_dir/6_stitch.rpt
write_def $build_dir/6_stitch.def

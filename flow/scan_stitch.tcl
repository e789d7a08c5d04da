# Scan chain stitching

set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the centre of a cell in microns
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

# Walk each clock tree from its port
# Buffers, inverters and clock gates lead on to the nets below them. A net's scan flip-flops
# hang on it as its leaf, so a gated register counts under the net that drives its CLK pin.
set flops [dict create]
set tree_children [dict create]
set leaf_flops [dict create]
set tree_roots [dict create]
foreach clock {clk hclk} {
  set root [[$block findBTerm $clock] getNet]
  dict set tree_roots $clock $root
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    dict set tree_children $net {}
    dict set leaf_flops $net {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set below ""
      if {[string match SDF* $master_name] && $pin eq "CLK"} {
        if {![string match SDFH* $master_name]} {
          error "[$inst getName] ($master_name) is not a rising-edge scan flip-flop"
        }
        dict lappend leaf_flops $net [$inst getName]
        dict set flops [$inst getName] [list {*}[centre $inst] $clock $inst $net]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
        set below [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master_name] && $pin eq "CLK"} {
        set below [[$inst findITerm GCLK] getNet]
      }
      if {$below ne "" && $below ne "NULL" && ![dict exists $tree_children $below]} {
        dict lappend tree_children $net $below
        lappend pending $below
      }
    }
  }
}
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
    incr scan_total
    if {![dict exists $flops [$inst getName]]} {
      error "no clock tree reaches [$inst getName]"
    }
  }
}
set leaf_count [llength [lmap {net names} $leaf_flops { if {[llength $names]} { set net } else continue }]]
puts "Scan flip-flops: $scan_total on $leaf_count clock leaves"

# Total the position of each subtree's flip-flops
proc subtree_centre {net} {
  global tree_children leaf_flops flops subtree_centres
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach name [dict get $leaf_flops $net] {
    lassign [dict get $flops $name] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  foreach child [dict get $tree_children $net] {
    lassign [subtree_centre $child] x y size
    set sum_x [expr {$sum_x + $x * $size}]
    set sum_y [expr {$sum_y + $y * $size}]
    incr count $size
  }
  set result [list [expr {$sum_x / max(1, $count)}] [expr {$sum_y / max(1, $count)}] $count]
  dict set subtree_centres $net $result
  return $result
}

# Take the nearest remaining item each time, starting from a point
# Items are lists whose first two elements are x and y.
proc nearest_first {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lassign $item x y
    lappend order $item
  }
  return $order
}

# Shorten an open path by reversing stretches of it, keeping its first item
# The nearest-first order leaves a few stragglers that it reaches only by long jumps at the end.
proc untangle {items} {
  set count [llength $items]
  set points [lmap item $items { lrange $item 0 1 }]
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 1} {$first < $count - 1} {incr first} {
      lassign [lindex $points [expr {$first - 1}]] ax ay
      lassign [lindex $points $first] bx by
      for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
        lassign [lindex $points $last] cx cy
        set before [expr {abs($bx - $ax) + abs($by - $ay)}]
        set after [expr {abs($cx - $ax) + abs($cy - $ay)}]
        if {$last + 1 < $count} {
          lassign [lindex $points [expr {$last + 1}]] dx dy
          set before [expr {$before + abs($dx - $cx) + abs($dy - $cy)}]
          set after [expr {$after + abs($dx - $bx) + abs($dy - $by)}]
        }
        if {$after < $before - 1e-6} {
          set items [lreplace $items $first $last {*}[lreverse [lrange $items $first $last]]]
          set points [lreplace $points $first $last {*}[lreverse [lrange $points $first $last]]]
          lassign [lindex $points $first] bx by
          set improved 1
        }
      }
    }
  }
  return $items
}

# Order a subtree's flip-flops leaf by leaf, depth first
# Sibling subtrees follow one another from the nearest, so that a chain only leaves a branch
# once it has visited every leaf below it.
proc tree_order {net} {
  global tree_children leaf_flops flops subtree_centres position
  set order {}
  lassign $position x y
  set items [lmap name [dict get $leaf_flops $net] { list {*}[lrange [dict get $flops $name] 0 1] $name }]
  foreach item [untangle [nearest_first [list [list $x $y start] {*}$items] $x $y]] {
    if {[lindex $item 2] eq "start"} continue
    lappend order [lindex $item 2]
    set position [lrange $item 0 1]
  }
  set items {}
  foreach child [dict get $tree_children $net] {
    lassign [dict get $subtree_centres $child] child_x child_y size
    if {$size} {
      lappend items [list $child_x $child_y $child]
    }
  }
  while {[llength $items]} {
    lassign $position x y
    set item [lindex [nearest_first $items $x $y] 0]
    set items [lsearch -all -inline -not -exact $items $item]
    lappend order {*}[tree_order [lindex $item 2]]
  }
  return $order
}

# Pair each synchroniser's stages
# The second stage follows the first in its chain, so a chain never ends on a first stage.
proc order_units {names} {
  global flops
  set units {}
  set paired 0
  foreach name $names {
    if {[string match {*.stage2$*} $name] && [dict exists $flops [string map {.stage2$ .stage1$} $name]]} continue
    set members [list $name]
    if {[string match {*.stage1$*} $name]} {
      set second [string map {.stage1$ .stage2$} $name]
      if {![dict exists $flops $second]} {
        error "$name has no second stage among the scan flip-flops"
      }
      lappend members $second
      incr paired
    }
    lappend units $members
  }
  return [list $units $paired]
}

set subtree_centres [dict create]
set clock_units [dict create]
set paired 0
foreach clock {clk hclk} {
  set root [dict get $tree_roots $clock]
  subtree_centre $root
  set port_box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
  set position [list [expr {[$port_box xMin] / $dbu}] [expr {[$port_box yMin] / $dbu}]]
  lassign [order_units [tree_order $root]] units count
  dict set clock_units $clock $units
  incr paired $count
}
set core_units [dict get $clock_units clk]
set bus_units [dict get $clock_units hclk]
set bus_flops [llength [concat {*}$bus_units]]
set core_flops [llength [concat {*}$core_units]]
if {$core_flops + $bus_flops != $scan_total} {
  error "the tree walk ordered [expr {$core_flops + $bus_flops}] of $scan_total scan flip-flops"
}
puts "Scan flip-flops: $core_flops on clk, $bus_flops on hclk, $paired synchronisers kept in order"

# Size the chains
# They differ by one flip-flop at most. The hclk flip-flops close the chain whose clk part ends
# nearest them, so exactly one chain crosses between the clocks.
set base [expr {$scan_total / $scan_chain_count}]
set longer [expr {$scan_total % $scan_chain_count}]
set sizes {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend sizes [expr {$base + ($chain < $longer)}]
}
set core_order [concat {*}$core_units]
set bus_start [lrange [dict get $flops [lindex $bus_units 0 0]] 0 1]
set bus_chain 0
set best 1e30
for {set candidate 0} {$candidate < $scan_chain_count} {incr candidate} {
  set end [expr {[tcl::mathop::+ 0 {*}[lrange $sizes 0 $candidate]] - $bus_flops - 1}]
  lassign [dict get $flops [lindex $core_order $end]] x y
  set distance [expr {abs($x - [lindex $bus_start 0]) + abs($y - [lindex $bus_start 1])}]
  if {$distance < $best} {
    set best $distance
    set bus_chain $candidate
  }
}
if {$bus_flops > [lindex $sizes $bus_chain]} {
  error "$bus_flops hclk flip-flops do not fit one chain of [lindex $sizes $bus_chain]"
}

# Cut the clk order into chains
# A synchroniser pair that would overfill a chain waits for the next single flip-flop.
set segments {}
set remaining $core_units
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set quota [lindex $sizes $chain]
  if {$chain == $bus_chain} {
    set quota [expr {$quota - $bus_flops}]
  }
  set segment {}
  set count 0
  while {$count < $quota} {
    if {![llength $remaining]} {
      error "chain $chain is short of flip-flops"
    }
    set pick 0
    if {$count + [llength [lindex $remaining 0]] > $quota} {
      set pick [lsearch -integer [lmap unit $remaining { llength $unit }] 1]
      if {$pick < 0} {
        error "chain $chain cannot be filled to exactly $quota flip-flops"
      }
    }
    lappend segment [lindex $remaining $pick]
    set remaining [lreplace $remaining $pick $pick]
    incr count [llength [lindex $segment end]]
  }
  set segment [concat {*}$segment]
  if {$chain == $bus_chain} {
    lappend segment lockup {*}[concat {*}$bus_units]
  }
  lappend segments $segment
}

# Give the chains to the scan ports from west to east
# The chains are sorted by the middle of their two ends, which keeps the port links short.
proc port_x {name} {
  global block dbu
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name missing"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2 / $dbu}
}
set keyed {}
foreach segment $segments {
  set first [lindex [dict get $flops [lindex $segment 0]] 0]
  set last [lindex [dict get $flops [lindex $segment end]] 0]
  lappend keyed [list [expr {($first + $last) / 2}] $segment]
}
set ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend ports [list [port_x "scan_in\[$chain\]"] $chain]
}
set ports [lsort -real -index 0 $ports]
set chains [dict create]
foreach entry [lsort -real -index 0 $keyed] port $ports {
  dict set chains [lindex $port 1] [lindex $entry 1]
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
set same_leaf_links 0
set leaf_changes 0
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
  set latch_leaf ""
  set flop_count 0
  set latch_count 0
  foreach name [dict get $chains $chain] {
    if {$name eq "lockup"} {
      # Hold the last clk bit for half a cycle on the leaf of the flip-flop that launched it,
      # so the hclk flip-flop behind it sees no hold race
      lassign [dict get $flops $previous] x y clock inst latch_leaf
      set latch [put_cell $scan_lockup_cell scan_lockup_latch $x $y]
      [$latch findITerm CLK] connect $latch_leaf
      [$latch findITerm D] connect $link
      set link [odb::dbNet_create $block scan_lockup_output]
      [$latch findITerm Q] connect $link
      lappend elements [list scan_lockup_latch $scan_lockup_cell $clock]
      incr latch_count
      continue
    }
    lassign [dict get $flops $name] x y clock inst leaf
    if {$previous ne ""} {
      set isolated [isolate $link [lrange [dict get $flops $previous] 0 1] [list $x $y] scan_chain${chain}_buffer$flop_count]
      incr isolated_links [expr {$isolated ne $link}]
      set link $isolated
      if {$latch_leaf eq "" && $leaf eq [lindex [dict get $flops $previous] 4]} {
        incr same_leaf_links
      } else {
        incr leaf_changes
      }
    }
    [$inst findITerm SI] connect $link
    set link [output_net $inst QN scan_chain${chain}_link$flop_count]
    lappend elements [list $name [[$inst getMaster] getName] $clock]
    set previous $name
    set latch_leaf ""
    incr flop_count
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
puts "Links within one clock leaf: $same_leaf_links, from one leaf to another: $leaf_changes"
puts "Links over $scan_isolation_length um buffered: $isolated_links"

# Tie the supply pins of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Buffer the long links
estimate_parasitics -placement
repair_design -case_ports

# Metal-only ECO, routing of the changed nets

source flow/settings.tcl
source flow/libraries.tcl

set out_dir $::env(ECO_DIR)
read_def $out_dir/scratch.def
set block [ord::get_db_block]

# Read the branches of gained nets
# Such a net is special in the scratch layout with its base wires, and regular with a new pin and
# the nearest base pin, which the router joins.
set channel [open $out_dir/branches.txt]
set branches [split [string trim [read $channel]] \n]
close $channel
set ends [dict create]
foreach line $branches {
  regexp {^(\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name new_inst new_pin base_inst base_pin
  dict lappend ends $name [[$block findInst $new_inst] findITerm $new_pin] \
    [[$block findInst $base_inst] findITerm $base_pin]
}

# Take the other base pins off the gained nets for the route
# The router routes every pin of a regular net, also one that the special wires reach already.
set parked {}
dict for {name net_ends} $ends {
  set net [$block findNet $name]
  $net clearSpecial
  foreach iterm [$net getITerms] {
    if {$iterm ni $net_ends} {
      lappend parked [list $iterm $net]
      $iterm disconnect
    }
  }
}

# Free the base pins that branches end on
# The router counts the base via on a pin as fixed metal, and that via can sit on the only way
# into the pin. It leaves the scratch layout until the check, and the final layout keeps it.
set freed {}
foreach line $branches {
  regexp {^(\S+) \S+ \S+ (\S+) (\S+)$} $line -> name base_inst base_pin
  set pin_box [[[$block findInst $base_inst] findITerm $base_pin] getBBox]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [[[$box getTechVia] getBottomLayer] getName] ne "M1"} {
        continue
      }
      if {[$box xMax] > [$pin_box xMin] && [$box xMin] < [$pin_box xMax]
          && [$box yMax] > [$pin_box yMin] && [$box yMin] < [$pin_box yMax]} {
        set place "[[$box getTechVia] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        lappend freed [list $swire [$box getTechVia] {*}[$box getViaXY] [$box getWireShapeType] $place]
        odb::dbSBox_destroy $box
      }
    }
  }
}
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend routed $net
  }
}
puts "metal_eco route: [llength $routed] nets to route, [llength $branches] of them branches,\
  [llength $parked] base pins parked, [llength $freed] base vias freed"

# Route on the ECO layers
# Every other net is special in the scratch layout, so its wires stay where they are.
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
  -output_drc $out_dir/metal_eco_route_drc.rpt
puts "metal_eco route: the router reports [detailed_route_num_drvs] violations with the base pins parked"
write_def $out_dir/routed.def

# Put the base pins and vias back
foreach pair $parked {
  lassign $pair iterm net
  $iterm connect $net
}
# A branch that enters the pin where the base via was has a via of its own there, and the final
# layout lists it once.
set new_vias {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net $routed {
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia] && [$shape getTechVia] ne "NULL"} {
      lappend new_vias "[[$shape getTechVia] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
set reused 0
foreach via $freed {
  lassign $via swire tech_via x y shape place
  if {$place in $new_vias} {
    incr reused
  } else {
    odb::dbSBox_create $swire $tech_via $x $y $shape
  }
}
puts "metal_eco route: [llength $parked] base pins and [expr {[llength $freed] - $reused}] base vias put back,\
  $reused base vias taken over by branches"

# Check the rules around the new wires, as in the final layout
set area {}
foreach net $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "metal_eco route: net [$net getName] has no wire"
  }
  set box [$wire getBBox]
  if {[llength $box] == 1} {
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    set box [lrange $box end-3 end]
  }
  if {$area eq {}} {
    set area $box
  }
  lassign $area x1 y1 x2 y2
  lassign $box left bottom right top
  set area [list [expr {min($x1, $left)}] [expr {min($y1, $bottom)}] [expr {max($x2, $right)}] [expr {max($y2, $top)}]]
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
lassign $area x1 y1 x2 y2
set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
drt::check_drc -box $area -output_file $out_dir/metal_eco_drc.rpt
set channel [open $out_dir/metal_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "metal_eco route: $violations violations in [lmap value $area { expr {$value / 1000.0} }] um"
if {$violations > 0} {
  error "metal_eco route: $violations violations left, see $out_dir/metal_eco_drc.rpt"
}

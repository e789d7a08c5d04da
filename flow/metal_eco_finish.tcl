# Metal-only ECO, netlist and checks of the revised layout

source flow/settings.tcl
source flow/libraries.tcl

set out_dir $::env(ECO_DIR)
read_def $out_dir/$design.def
set block [ord::get_db_block]

# Write the revised netlist
write_verilog -remove_cells {TAPCELL* FILLER*} $out_dir/$design.v

# Check the placement
check_placement -verbose -report_file_name $out_dir/metal_eco_placement.rpt

# Find the area of the changed nets
set channel [open $out_dir/changed_nets.txt]
set names [regexp -all -line -inline {^\S+} [read $channel]]
close $channel
set area {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "metal_eco finish: changed net $name has no wire in the revised layout"
  }
  set box [[$net getWire] getBBox]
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

# Check the rules around the changed nets
drt::check_drc -box $area -output_file $out_dir/metal_eco_final_drc.rpt
set channel [open $out_dir/metal_eco_final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "metal_eco finish: $violations violations in [lmap value $area { expr {$value / 1000.0} }] um"
puts "Router violations left: $violations"

# Check the wiring for opens and shorts
# The check comes from the layout tool's hooks. Without them the stage has no such check, and fails.
if {[info procs check_wiring_faults] eq ""} {
  error "metal_eco finish: no wiring check, FLOW_HOOKS names no file that gives check_wiring_faults"
}
set wiring_faults [check_wiring_faults]
puts "metal_eco finish: $wiring_faults wiring faults"

if {$violations > 0 || $wiring_faults > 0} {
  error "metal_eco finish: $violations violations, $wiring_faults wiring faults in the revised layout"
}

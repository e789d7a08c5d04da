# Bad floorplan for the floorplan check

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $build_dir/1_floorplan.def

# Move one vector-store bank up into the keep-out
# It goes to the west edge of the keep-out at the top of the die, wherever the level placed it.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "R0"} {
    set moved $inst
  }
}
set height [[$moved getMaster] getHeight]
set keepout_x0 [expr {[$die xMax] - round($keepout_size * [$block getDbUnitsPerMicron])}]
$moved setPlacementStatus PLACED
$moved setLocation $keepout_x0 [expr {[$die yMax] - $height}]
puts "Moved [$moved getName] into the keep-out"
write_def $build_dir/floorplan_bad.def

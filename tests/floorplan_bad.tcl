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

# Move the upper east vector-store bank up into the keep-out
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "R0"} {
    set moved $inst
  }
}
set height [[$moved getMaster] getHeight]
$moved setPlacementStatus PLACED
$moved setLocation [[$moved getBBox] xMin] [expr {[$die yMax] - $height}]
puts "Moved [$moved getName] into the keep-out"
write_def $build_dir/floorplan_bad.def

# Kit views for every stage

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# Read Liberty for each corner of the stage
# The SRAMs have a typical view only, which serves every corner. A stage with several corners
# reads them all here and ties them to modes in its scenes.
if {![info exists timing_corners]} {
  set timing_corners slow
}
set macro_libs [lmap macro $macro_masters { string cat $lib_dir/$macro.lib }]
foreach corner $timing_corners {
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

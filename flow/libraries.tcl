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

# Extract the routed wires
# Each cut layer gets the platform's via resistance first, as sign-off's extraction does. Without
# it the extractor guessed its own and read about 30% more resistance on signal nets than sign-off.
# The layout tool's settings add extraction_options, which are empty by default.
proc extract_routed {} {
  global via_resistance rcx_rules extraction_options
  foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules {*}$extraction_options
}

# Timing scenes

# Time both modes at every corner of the stage
# Scan shift is timed with the functional mode, because the paths between the two clocks are
# timed only there and take hold repair in the same pass.
foreach {mode file} [list func $sdc_file shift $shift_sdc_file] {
  read_sdc -mode $mode $file
}
foreach mode {func shift} {
  foreach corner $timing_corners {
    define_scene ${mode}_$corner -mode $mode -liberty [concat [set ${corner}_libs] $macro_libs]
  }
}

# Repair the scan enable tree
# The scan enable is held by case analysis in both modes, so estimates and repairs leave its nets
# out until that is lifted. The constraints are read again afterwards.
proc repair_scan_enable {estimate} {
  global sdc_file shift_sdc_file scan_enable_slew_margin
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  estimate_parasitics -$estimate
  repair_design -slew_margin $scan_enable_slew_margin
  read_sdc -mode func $sdc_file
  read_sdc -mode shift $shift_sdc_file
}

# Repair hold, with the delay cells allowed for this repair alone
proc repair_hold {margin} {
  global hold_cells hold_repair_options
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin {*}$hold_repair_options
  set_dont_use $hold_cells
}

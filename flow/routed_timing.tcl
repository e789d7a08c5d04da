# Timing of the routed design

source flow/settings.tcl
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set timing_corners $corner
source flow/libraries.tcl

read_def $build_dir/final/$design.def

# Extract the wires
# One corner a session, as sign-off times them, so that no view of one corner leaks into another.
# TIMING_SPEF names other parasitics to time in place of the extraction, such as sign-off's own.
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  set spef $::env(TIMING_SPEF)
  set parasitics "parasitics of $spef"
} else {
  extract_routed
  set spef $build_dir/timing_${mode}_${corner}.spef
  write_spef $spef
  set parasitics "extracted parasitics"
}
read_spef $spef

# Read the constraints of the built tree
# The parasitics are read again, because a port load set after them is timed wrongly until then.
set ::clock_tree_built 1
read_sdc constraints/lka_${mode}.sdc
read_spef $spef

# Report
set report [expr {[info exists ::env(TIMING_REPORT)] ? $::env(TIMING_REPORT) : "$build_dir/final/timing_${mode}_${corner}.rpt"}]
set channel [open $report w]
puts $channel "Routed design, mode $mode, corner $corner ([dict get $corner_voltage $corner] V), $parasitics"
close $channel
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
if {$corner eq "slow"} {
  report_checks -path_delay max -format end -group_path_count 10 >> $report
  report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $report
} else {
  report_checks -path_delay min -format end -group_path_count 10 >> $report
  report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $report

  # Report hold at the SRAM inputs
  set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]
  report_checks -path_delay min -to $sram_inputs -format end -group_path_count 5 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "Wrote $report"

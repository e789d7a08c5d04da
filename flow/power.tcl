# Power of the routed design on the workload

source flow/settings.tcl
set corner $::env(POWER_CORNER)
set report $::env(POWER_REPORT)

# Take the typical views by name from the slow ones
set typical_libs [string map {_SS_ _TT_} $slow_libs]
set timing_corners $corner
source flow/libraries.tcl

read_def $::env(POWER_DEF)

# Extract the wires
extract_routed
set spef [file rootname $report].spef
write_spef $spef
read_spef $spef

# Read the functional constraints of the built tree
set ::clock_tree_built 1
read_sdc constraints/lka_func.sdc
read_spef $spef

# Set the workload's activity
# The file fills an array in the namespace so, which must exist first. It sets pins through the
# timer's internal setters, in transitions per second. Where those are missing, they are given
# here through set_power_activity, whose density counts per time unit of the design.
namespace eval ::so {}
if {[info commands ::sta::set_power_pin_activity] eq ""} {
  set seconds_per_unit [sta::time_ui_sta 1]
  proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * $::seconds_per_unit}] -duty $duty
  }
  proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * $::seconds_per_unit}] -duty $duty
  }
}
puts "Reading the activity in $::env(POWER_ACTIVITY)"
source $::env(POWER_ACTIVITY)

# Report
set channel [open $report w]
puts $channel "Power of $::env(POWER_DEF), corner $corner, functional mode, workload activity (flow estimate)"
close $channel
report_power -digits 3 >> $report
puts "Wrote $report"

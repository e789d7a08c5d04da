# Timing of the paths that a metal-only change touched

source flow/settings.tcl
set corner $::env(PATHS_CORNER)
set timing_corners $corner
source flow/libraries.tcl

read_def $build_dir/final/$design.def
set ::clock_tree_built 1
read_sdc constraints/lka_func.sdc
read_spef $build_dir/timing_func_${corner}.spef

# Read the spares that the change list uses and the pins it moves
set spares {}
set ends {}
set channel [open $::env(PATHS_CHANGES)]
while {[gets $channel line] >= 0} {
  switch -- [lindex $line 0] {
    use { lappend spares [lindex $line 1] }
    move { lappend ends [lindex $line 1] }
  }
}
close $channel
if {![llength $spares] || ![llength $ends]} {
  error "changed_paths: the change list uses no spare or moves no pin"
}

# Report setup or hold through each spare's output and at each moved pin
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set report $::env(PATHS_REPORT)
set channel [open $report w]
proc report_path {label path} {
  global channel check
  if {$path eq ""} {
    error "changed_paths: no timed path $label"
  }
  set line [format "%-8s %-45s %7.1f ps, %s to %s" $check $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $line
  puts $channel $line
}
foreach spare $spares {
  set pin [get_pins -quiet $spare/Y]
  if {$pin eq ""} {
    error "changed_paths: no pin $spare/Y"
  }
  report_path "through $spare" [lindex [find_timing_paths -path_delay $side -through $pin -group_path_count 1] 0]
}
foreach end $ends {
  set pin [get_pins -quiet $end]
  if {$pin eq ""} {
    error "changed_paths: no pin $end"
  }
  report_path "to $end" [lindex [find_timing_paths -path_delay $side -to $pin -group_path_count 1] 0]
}
close $channel

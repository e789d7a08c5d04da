# Internal timing of the block, flat in a test top or alone

source flow/settings.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set timing_corners $corner
source flow/libraries.tcl

set netlist $::env(FLAT_NETLIST)
set spef $::env(FLAT_SPEF)
set top_netlist [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : ""}]
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set report $::env(FLAT_REPORT)
set table $::env(FLAT_TABLE)
set instance u_$design
set listed_ends 21
set table_slack 40

proc fail {message} {
  puts "flat_top: FAIL: $message"
  exit 1
}

foreach file [list $netlist $spef $top_netlist $top_spef] {
  if {$file ne "" && ![file exists $file]} {
    fail "no file $file"
  }
}
if {($top_netlist eq "") != ($top_spef eq "")} {
  fail "a top needs both its netlist and its parasitics"
}

# Link the block alone or under the top
read_verilog $netlist
if {$top_netlist ne ""} {
  read_verilog $top_netlist
  link_design -hier ${design}_top
  set prefix $instance/
  set view top
  puts "flat_top: $instance of $netlist in $top_netlist, mode $mode, corner $corner"
} else {
  link_design $design
  set prefix ""
  set view alone
  puts "flat_top: $netlist alone, mode $mode, corner $corner"
}
set cell_count [llength [get_cells ${prefix}*]]
set register_count [llength [all_registers]]
if {$cell_count == 0 || $register_count == 0} {
  fail "$cell_count cells and $register_count registers in the block"
}

# Read the block's parasitics under its instance and the top's own
proc read_parasitics {} {
  global spef top_spef instance view
  if {$view eq "top"} {
    read_spef -path $instance $spef
    read_spef $top_spef
  } else {
    read_spef $spef
  }
}
read_parasitics

# Check that every driven net has parasitics
# Unused outputs (an adder's CON with no load) have none in any SPEF, so only drivers with loads count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] driven nets without parasitics ([lrange $unannotated 0 4])"
}

# Check that the top's SPEF holds every net of the top's cells
# A top net that ends on the block's pin joins the block's port net, which the block's SPEF
# annotates, so the check above cannot see a missing top wire there.
if {$view eq "top"} {
  set channel [open $top_spef]
  set spef_nets [regexp -all -inline -line {^\*D_NET (\S+) } [read $channel]]
  close $channel
  set listed [dict create]
  foreach {line name} $spef_nets {
    dict set listed $name 1
  }
  set missing {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {$name eq $instance || [string first $prefix $name] == 0} continue
    foreach pin [get_pins -of_objects $cell] {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} {
        fail "[get_full_name $pin] of the top is not connected"
      }
      set net [get_full_name $net]
      if {![dict exists $listed $net] && $net ni $missing} {
        lappend missing $net
      }
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] top nets without parasitics in $top_spef ([lrange $missing 0 4])"
  }
}
puts "flat_top: $cell_count cells, $register_count registers and SRAMs, parasitics on every driven net"

# Apply the block's constraints
# The top's ports carry the block's names, so the block's own SDC applies to them unchanged. The
# parasitics are read again, because a port load set after them is timed wrongly until then.
set ::clock_tree_built 1
read_sdc constraints/lka_${mode}.sdc
read_parasitics

# Check that every register and SRAM clock pin has a clock
# Spare flip-flops have their clock tied off until a metal-only change uses them.
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  if {[regexp "(^|/)$spare_prefix" [get_full_name [get_cells -of_objects $pin]]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] clock pins without a clock ([lrange $unclocked 0 4])"
}

# Clock at the block's pins
set clock_lines {}
foreach clock {clk hclk} {
  foreach pin [get_pins -quiet -of_objects [get_nets ${prefix}$clock] -filter "direction == input"] {
    lappend clock_lines [format "%-5s %-32s %8.1f %8.1f %6.1f" $clock [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}
if {[llength $clock_lines] != 2} {
  fail "the block's clock pins clk and hclk do not each reach one cell ([llength $clock_lines] found)"
}

# Name the kind of pin that an end lies on
proc end_class {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set port [get_property $pin lib_pin_name]
  if {[string match fakeram* $master]} {
    return sram
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {[string match DLL* $master] || [string match DHL* $master]} {
    return latch
  }
  switch -- $port {
    SI { return scan_link }
    D { return flop_data }
    SE { return scan_enable }
    RESETN - SETN { return reset }
  }
  return other
}

# Clock pin of the register or SRAM behind a pin
proc clock_pin_of {pin} {
  set cell [get_cells -of_objects $pin]
  foreach name {CLK clk} {
    set found [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
    if {[llength $found]} {
      return $found
    }
  }
  return ""
}

proc strip {name} {
  global prefix
  if {$prefix ne "" && [string first $prefix $name] == 0} {
    return [string range $name [string length $prefix] end]
  }
  return $name
}

# Collect the internal hold ends
# Only paths that start at a register or SRAM clock pin and end on a pin of the block count; ports
# are the top's business.
set ends {}
foreach path_end [find_timing_paths -path_delay min -from $clock_pins -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack -slack_max $table_slack] {
  set end_pin [get_property $path_end endpoint]
  set end_name [get_full_name $end_pin]
  if {[string first / $end_name] < 0} continue
  set start_pin [get_property $path_end startpoint]
  set launch_pin [clock_pin_of $start_pin]
  set capture_pin [clock_pin_of $end_pin]
  set launch [expr {$launch_pin eq "" ? "nan" : [get_property $launch_pin arrival_min_rise]}]
  set capture [expr {[$path_end target_clk_delay] * 1e12}]
  set credit [expr {abs([$path_end check_crpr]) * 1e12}]
  lappend ends [list [get_property $path_end slack] [strip $end_name] [end_class $end_pin] \
    [get_name [get_property $path_end startpoint_clock]] [get_name [get_property $path_end endpoint_clock]] \
    $launch $capture $credit [strip [get_full_name $start_pin]] $end_pin]
}
if {![llength $ends]} {
  fail "no internal hold end within $table_slack ps, so nothing was timed"
}
set worst [lindex $ends 0]

# Worst internal setup
set setup_line "not timed at this corner"
if {$corner eq "slow"} {
  set setup_end ""
  foreach path_end [find_timing_paths -path_delay max -from $clock_pins -group_path_count 200 \
      -endpoint_path_count 1 -sort_by_slack] {
    if {[string first / [get_full_name [get_property $path_end endpoint]]] >= 0} {
      set setup_end $path_end
      break
    }
  }
  if {$setup_end eq ""} {
    fail "no internal setup end was timed"
  }
  set setup_line [format "%.2f ps at %s" [get_property $setup_end slack] [strip [get_full_name [get_property $setup_end endpoint]]]]
}

# Write the table of ends
set channel [open $table w]
puts $channel [join {endpoint slack class launch_clock capture_clock launch_early capture_late crpr startpoint} \t]
foreach end $ends {
  lassign $end slack name class from to launch capture credit start
  puts $channel [join [list $name [format %.2f $slack] $class $from $to [format %.2f $launch] \
    [format %.2f $capture] [format %.2f $credit] $start] \t]
}
close $channel

# Write the report
set channel [open $report w]
if {$view eq "top"} {
  puts $channel "Flat timing of $instance in ${design}_top, mode $mode, corner $corner ([dict get $corner_voltage $corner] V)"
  puts $channel "block $netlist with $spef, top $top_netlist with $top_spef"
} else {
  puts $channel "Block timed alone, mode $mode, corner $corner ([dict get $corner_voltage $corner] V)"
  puts $channel "block $netlist with $spef"
}
puts $channel "$cell_count cells, $register_count registers and SRAMs, every driven net annotated, every clock pin clocked"
puts $channel ""
puts $channel "Clock at the block's first cells, ps"
puts $channel [format "%-5s %-32s %8s %8s %6s" clock pin early late slew]
foreach line $clock_lines {
  puts $channel $line
}
puts $channel ""
puts $channel [format "worst internal hold: %.2f ps at %s (%s, %s to %s)" [lindex $worst 0] [lindex $worst 1] \
  [lindex $worst 2] [lindex $worst 3] [lindex $worst 4]]
puts $channel "worst internal setup: $setup_line"
puts $channel ""

# Count the ends by class and clock pair
puts $channel "Internal hold ends within $table_slack ps, by class"
puts $channel [format "%-12s %-11s %6s %6s %6s %8s" class clocks "<5" "<10" "<20" "<$table_slack"]
set counts [dict create]
foreach end $ends {
  lassign $end slack name class from to
  set key [list $class $from>$to]
  foreach limit [list 5 10 20 $table_slack] {
    if {$slack < $limit} {
      dict incr counts [list {*}$key $limit]
    }
  }
  dict set keys $key 1
}
foreach key [lsort [dict keys $keys]] {
  set row [list]
  foreach limit [list 5 10 20 $table_slack] {
    lappend row [expr {[dict exists $counts [list {*}$key $limit]] ? [dict get $counts [list {*}$key $limit]] : 0}]
  }
  puts $channel [format "%-12s %-11s %6d %6d %6d %8d" {*}$key {*}$row]
}
puts $channel ""

# List the worst ends with the clock skew they sit across
# Skew is the capture clock's late arrival less the launch clock's early one and the common path
# credit, which is what the hold check sees beside the uncertainty.
puts $channel "Worst $listed_ends internal hold ends, ps"
puts $channel [format "%3s %7s %-11s %-10s %8s %8s %6s %6s  %s" "" slack class clocks launch capture crpr skew endpoint]
foreach end [lrange $ends 0 [expr {$listed_ends - 1}]] {
  lassign $end slack name class from to launch capture credit start
  incr rank
  set skew [expr {$capture - $launch - $credit}]
  puts $channel [format "%3d %7.2f %-11s %-10s %8.1f %8.1f %6.1f %6.1f  %s" $rank $slack $class $from>$to \
    $launch $capture $credit $skew $name]
  puts $channel [format "%3s %7s %-11s %-10s %8s %8s %6s %6s    from %s" "" "" "" "" "" "" "" "" $start]
}
puts $channel ""
close $channel

# Append the worst path in full, clock trees included
with_output_to_variable path_text {report_checks -path_delay min -from $clock_pins -to [lindex $worst 9] \
  -format full_clock_expanded -fields {slew cap} -digits 2}
set channel [open $report a]
puts $channel $path_text
close $channel

puts [format "flat_top: %s %s %s: worst internal hold %.2f ps at %s (%s, %s to %s)" $view $mode $corner \
  [lindex $worst 0] [lindex $worst 1] [lindex $worst 2] [lindex $worst 3] [lindex $worst 4]]
puts "flat_top: worst internal setup: $setup_line"
puts "flat_top: wrote $report and $table"

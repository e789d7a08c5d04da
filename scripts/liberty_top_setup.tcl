# Top around the timing model

# Write the top from the block's port list
set ports {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend ports $direction [string trim $range] $name
  } elseif {[llength $ports] && ![regexp {^\s*$} $line]} {
    break
  }
}
close $channel
if {[llength $ports] == 0} {
  error "read_liberty_top: no port declarations in $netlist"
}
set top_netlist $work_dir/${design}_top_${mode}_$corner.v
set channel [open $top_netlist w]
puts $channel "module ${design}_top ([join [lmap {direction range name} $ports { set name }] {, }]);"
foreach {direction range name} $ports {
  puts $channel "  $direction $range $name;"
}
puts $channel "  $design u_$design ([join [lmap {direction range name} $ports { string cat ".$name\($name\)" }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top_netlist
link_design ${design}_top

# Clocks and the port environment of the specification
if {$mode eq "func"} {
  set periods {clk 670 hclk 2500}
} else {
  set periods {clk 10000 hclk 10000}
}
set uncertainty {clk {20 8} hclk {75 8}}
foreach {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
  lassign [dict get $uncertainty $clock] setup hold
  set_clock_uncertainty -setup $setup [get_clocks $clock]
  set_clock_uncertainty -hold $hold [get_clocks $clock]
}
set_propagated_clock [get_clocks {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# Derate the top's own cells and wires
# The model carries the block's derates in its tables, so the top's derates leave it out.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -cell_check -early 1.0 [get_lib_cells */$design]
set_timing_derate -cell_delay -cell_check -late 1.0 [get_lib_cells */$design]

# Count the budgets from the block's reference registers
# Each port budget counts from the clock arrival at the register that the block's constraints
# name. The top adds its own arrival at the block's clock pin to the block's figure, and puts
# the sum on a virtual clock as its latency.
set references {}
set channel [open $boundary]
while {[gets $channel line] >= 0} {
  if {[regexp {^reference\s+(\S+)\s+\S+\s+early\s+(\S+)\s+late\s+(\S+)} $line -> clock early late]} {
    dict set references $clock [list $early $late]
  }
}
close $channel
foreach {clock period} $periods {
  if {![dict exists $references $clock]} {
    error "read_liberty_top: $boundary gives no reference arrival for $clock"
  }
  lassign [dict get $references $clock] early late
  set pin [get_pins u_$design/$clock]
  set early [expr {$early + [get_property $pin arrival_min_rise]}]
  set late [expr {$late + [get_property $pin arrival_max_rise]}]
  create_clock -name ${clock}_budget -period $period
  set_clock_latency -min $early [get_clocks ${clock}_budget]
  set_clock_latency -max $late [get_clocks ${clock}_budget]
  lassign [dict get $uncertainty $clock] setup hold
  set_clock_uncertainty -setup $setup [get_clocks ${clock}_budget]
  set_clock_uncertainty -hold $hold [get_clocks ${clock}_budget]
  puts [format "note: %s budgets count from %.1f ps (early) and %.1f ps (late), %.1f and %.1f at the block's pin" \
    $clock $early $late [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Port budgets
foreach {group inputs outputs clock budget} $budgets {
  set_input_delay -clock ${clock}_budget -max $budget [get_ports $inputs]
  set_input_delay -clock ${clock}_budget -min 0 [get_ports $inputs]
  set_output_delay -clock ${clock}_budget -max $budget [get_ports $outputs]
  set_output_delay -clock ${clock}_budget -min 0 [get_ports $outputs]
}

# Bound the crossings as the block does
# In functional operation the two clocks are asynchronous, and every path between them is held
# to one core period.
if {$mode eq "func"} {
  foreach {from to} {clk hclk hclk clk} {
    set_max_delay 670 -ignore_clock_latency -from [get_clocks [list $from ${from}_budget]] -to [get_clocks [list $to ${to}_budget]]
    set_false_path -hold -from [get_clocks [list $from ${from}_budget]] -to [get_clocks [list $to ${to}_budget]]
  }
}

# In functional operation scan_out carries no data. The chain that ends on an hclk flip-flop
# is timed in shift, and its model arc holds the clock insertion, which the crossing bound
# above can't leave out.
if {$mode eq "func"} {
  set_false_path -from [get_clocks {hclk hclk_budget}] -to [get_ports scan_out*]
}

# The core reset keeps the block's own bound
set_max_delay 670 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

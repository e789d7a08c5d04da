# Timing model in a top

source flow/settings.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set model $::env(VIEW_LIB)
set boundary $::env(VIEW_BOUNDARY)
set netlist $::env(VIEW_NETLIST)
set work_dir $::env(VIEW_WORK)
file mkdir $work_dir
puts "Timing $model in a top, mode $mode, corner $corner"

foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_liberty $model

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
set top_netlist $work_dir/lka_top_${mode}_$corner.v
set channel [open $top_netlist w]
puts $channel "module lka_top ([join [lmap {direction range name} $ports { set name }] {, }]);"
foreach {direction range name} $ports {
  puts $channel "  $direction $range $name;"
}
puts $channel "  lka u_lka ([join [lmap {direction range name} $ports { string cat ".$name\($name\)" }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top_netlist
link_design lka_top

# Clocks and the port environment of the specification
# No derate is set, because the model's arcs carry the block's own.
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
  set pin [get_pins u_lka/$clock]
  set early [expr {$early + [get_property $pin arrival_min_rise]}]
  set late [expr {$late + [get_property $pin arrival_max_rise]}]
  create_clock -name ${clock}_budget -period $period
  set_clock_latency -min $early [get_clocks ${clock}_budget]
  set_clock_latency -max $late [get_clocks ${clock}_budget]
  lassign [dict get $uncertainty $clock] setup hold
  set_clock_uncertainty -setup $setup [get_clocks ${clock}_budget]
  set_clock_uncertainty -hold $hold [get_clocks ${clock}_budget]
  puts [format "note: %s budgets count from %.1f ps (early) and %.1f ps (late)" $clock $early $late]
}

# Port budgets
if {$mode eq "func"} {
  set budgets {
    window {win_tdata* win_tvalid win_tlast win_tuser} {win_tready} clk 270
    result {res_tready} {res_tdata* res_tvalid res_tlast res_tuser} clk 335
    bus {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn} {hreadyout hrdata* hresp irq} hclk 1100
    scan {scan_en scan_in*} {scan_out*} clk 270
  }
} else {
  set budgets {
    core {win_tdata* win_tvalid win_tlast win_tuser res_tready scan_en scan_in*} {win_tready res_tdata* res_tvalid res_tlast res_tuser scan_out*} clk 3000
    bus {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn} {hreadyout hrdata* hresp irq} hclk 3000
  }
}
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

# Report the worst slack of every port group
# Word access reads neither the byte lanes of haddr nor the SEQ bit of htrans, so the model has
# no arc from them. The scan enable is held by case analysis in both modes, and open scan ports
# in functional operation are timed in shift.
set unread {haddr[0] haddr[1] htrans[0]}
set failures 0
set report $work_dir/lka_top_${mode}_$corner.rpt
set channel [open $report w]
puts $channel "Top with the block's $mode model at $corner ([file tail $model]), slack in ps"
puts $channel [format "%-8s %-10s %6s %10s %10s" group direction ports setup hold]
foreach {group inputs outputs clock budget} [concat $budgets {reset rst_n {} clk 670}] {
  foreach direction {input output} patterns [list $inputs $outputs] {
    if {[llength $patterns] == 0} continue
    set setup {}
    set hold {}
    set open {}
    set port_list [get_ports $patterns]
    foreach port $port_list {
      if {[get_full_name $port] in $unread || [get_full_name $port] eq "scan_en"} continue
      set port_setup [get_property $port slack_max]
      set port_hold [get_property $port slack_min]
      if {$port_setup eq "INF" || $port_setup > 1e20} {
        lappend open [get_full_name $port]
        continue
      }
      lappend setup $port_setup
      if {!($port_hold eq "INF" || $port_hold > 1e20)} {
        lappend hold $port_hold
      }
    }
    set worst_setup [expr {[llength $setup] ? [format %.1f [tcl::mathfunc::min {*}$setup]] : "-"}]
    set worst_hold [expr {[llength $hold] ? [format %.1f [tcl::mathfunc::min {*}$hold]] : "-"}]
    set line [format "%-8s %-10s %6d %10s %10s" $group $direction [llength $port_list] $worst_setup $worst_hold]
    if {[llength $open]} {
      append line "  unconstrained: [llength $open] ([lrange $open 0 3])"
      if {!($mode eq "func" && $group eq "scan")} {
        incr failures
      }
    }
    if {($worst_setup ne "-" && $worst_setup < 0) || ($worst_hold ne "-" && $worst_hold < 0)} {
      append line "  negative"
      incr failures
    }
    puts $channel $line
    puts $line
  }
}
close $channel
puts "Wrote $report"
if {$failures} {
  puts "read_liberty_top: FAIL, $failures port groups unconstrained or negative"
  exit 1
}
puts "read_liberty_top: PASS"

# Timing model in a top

source flow/settings.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set netlist $::env(VIEW_NETLIST)
set work_dir $::env(VIEW_WORK)
file mkdir $work_dir

# Port groups and budgets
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

# Time the netlist with its SPEF and the block's own constraints
# This is the reference for the model: the same port groups, read in the block alone. With
# VIEW_CRPR=0 the common clock path earns no credit, as in a top that sees only the model.
if {[info exists ::env(VIEW_SPEF)]} {
  set spef $::env(VIEW_SPEF)
  set view block
  puts "Timing $netlist with $spef, mode $mode, corner $corner"
  set timing_corners $corner
  source flow/libraries.tcl
  read_verilog $netlist
  link_design $design
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc constraints/lka_$mode.sdc
  read_spef $spef
  if {[info exists ::env(VIEW_CRPR)] && !$::env(VIEW_CRPR)} {
    set sta_crpr_enabled 0
    set view block_without_crpr
  }
} else {
  set model $::env(VIEW_LIB)
  set boundary $::env(VIEW_BOUNDARY)
  set view model
  puts "Timing $model in a top, mode $mode, corner $corner"
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_liberty $model
  source scripts/liberty_top_setup.tcl
}

# Report the worst slack of every port group
# Word access reads neither the byte lanes of haddr nor the SEQ bit of htrans, so the model has
# no arc from them. The scan enable is held by case analysis in both modes, and open scan ports
# in functional operation are timed in shift.
set unread {haddr[0] haddr[1] htrans[0]}
set failures 0
set mismatches 0
set worst {}
set report $work_dir/ports_${view}_${mode}_$corner.rpt
set channel [open $report w]
puts $channel "Block read as $view, $mode mode at $corner, slack in ps"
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
    dict set worst "$group $direction" [list $worst_setup $worst_hold]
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

# Compare the model with the block timed alone
# The model must come within 2 ps of the block timed without the common path credit, which it
# can't earn, and may read no group better than either block run by more than 0.5 ps, which
# covers the rounding of the reports and the top's lighter load on the clock driver. The model's
# tables interpolate each arc, so their error grows with the path, and a model that reads a
# group worse than the block by up to a thousandth of the block's slack also passes: in the
# 10 ns shift mode the bus inputs keep over 6 ns of slack, and 3 ps less costs a top nothing.
# rst_n has only a recovery arc in the model, which compares with none of the block's bound.
if {$view eq "model"} {
  set reference_dir $work_dir
  if {[info exists ::env(VIEW_REFERENCE)]} {
    set reference_dir $::env(VIEW_REFERENCE)
  }
  set tolerance 2.0
  set rounding 0.5
  set references {}
  foreach reference {block block_without_crpr} {
    set file $reference_dir/ports_${reference}_${mode}_$corner.rpt
    if {![file exists $file]} {
      error "read_liberty_top: no reference run $file to compare the model with"
    }
    set reference_channel [open $file]
    while {[gets $reference_channel line] >= 0} {
      if {[regexp {^(\S+)\s+(input|output)\s+\d+\s+(\S+)\s+(\S+)} $line -> group direction setup hold]} {
        dict set references $reference "$group $direction" [list $setup $hold]
      }
    }
    close $reference_channel
  }
  set lines [list "" "Model against the block alone, slack in ps, tolerance $tolerance or 0.1% of the slack, optimism allowed $rounding" \
    [format "%-8s %-10s %-6s %8s %8s %10s %8s  %s" group direction check model block "no credit" model-nc result]]
  dict for {key slacks} $worst {
    lassign $key group direction
    if {$group eq "reset"} continue
    foreach check {setup hold} slack $slacks {
      set with "-"
      set without "-"
      if {[dict exists $references block $key] && [dict exists $references block_without_crpr $key]} {
        set with [lindex [dict get $references block $key] [expr {$check eq "hold"}]]
        set without [lindex [dict get $references block_without_crpr $key] [expr {$check eq "hold"}]]
      }
      if {$slack eq "-" && $with eq "-" && $without eq "-"} continue
      set difference "-"
      if {"-" in [list $slack $with $without]} {
        set result "FAIL, not compared"
      } else {
        # The slacks are read at 0.1 ps, so the differences are rounded to that too: taken in
        # floating point, 31.2 - 33.2 reads 2.0000000000000036 and fails a tolerance of 2.0.
        set difference [format %.1f [expr {$slack - $without}]]
        set difference_with [format %.1f [expr {$slack - $with}]]
        if {$difference > $rounding || $difference_with > $rounding} {
          set result "FAIL, optimistic"
        } elseif {abs($difference) > $tolerance && abs($difference) > 0.001 * $without} {
          set result "FAIL, outside the tolerance"
        } else {
          set result "pass"
        }
      }
      if {$result ne "pass"} {
        incr mismatches
      }
      lappend lines [format "%-8s %-10s %-6s %8s %8s %10s %8s  %s" $group $direction $check $slack $with $without \
        $difference $result]
    }
  }
  foreach line $lines {
    puts $channel $line
    puts $line
  }
}
close $channel
puts "Wrote $report"
if {$failures} {
  puts "read_liberty_top: FAIL, $failures port groups unconstrained or negative"
}
if {$mismatches} {
  puts "read_liberty_top: FAIL, the model disagrees with the block alone in $mismatches checks"
}
if {$failures || $mismatches} {
  exit 1
}
puts "read_liberty_top: PASS"

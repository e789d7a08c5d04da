# Clock arrivals at every register and SRAM clock pin of a layout, by clock, gated and free apart
#
# SKEW_DEF     layout to read
# SKEW_CORNER  slow or fast
# SKEW_SPEF    parasitics of that corner, or 'extract' to extract a routed layout here; when
#              empty, the placement estimate of the tree stage
# SKEW_REPORT  report to write
#
# The spread of a clock is the latest minus the earliest rising arrival at its register clock pins
# (flip-flops and latches), in the functional mode. SRAMs and the registers of the early
# window-ingest branch are summed apart, with the branch's offset. Each register is put under the
# clock gate that its clock passes, if any, and the report lists the gates whose registers are
# latest and earliest, with the leaf buffer that drives them.

source flow/settings.tcl
set corner $::env(SKEW_CORNER)
set timing_corners $corner
source flow/libraries.tcl

set def_file $::env(SKEW_DEF)
set spef_file [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]
set report_file $::env(SKEW_REPORT)
read_def $def_file

set block [ord::get_db_block]
if {![llength [$block getInsts]]} {
  error "clock skew: no instances in $def_file"
}

set ::clock_tree_built 1
read_sdc $sdc_file
if {$spef_file eq "extract"} {
  extract_routed
  set parasitics "extracted here"
} elseif {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    error "clock skew: no parasitics file $spef_file"
  }
  read_spef $spef_file
  set parasitics "extracted ($spef_file)"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_as_extracted
  estimate_parasitics -placement
  set parasitics "placement estimate of the tree stage"
}

# Find the driver of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Walk from a clock pin up to the clock port: the port, the first clock gate met and the leaf driver
# Results are kept by net, since a leaf serves many pins.
proc trace_clock {net} {
  global trace_cache
  set key [$net getName]
  if {[info exists trace_cache($key)]} {
    return $trace_cache($key)
  }
  set leaf [driver_of $net]
  set gate ""
  set port ""
  set at $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$at getBTerms]]} {
      set port [[lindex [$at getBTerms] 0] getName]
      break
    }
    set source [driver_of $at]
    if {$source eq ""} break
    set master [[$source getMaster] getName]
    if {[string match ICG* $master] && $gate eq ""} {
      set gate [$source getName]
    }
    set input [$source findITerm A]
    if {$input eq "NULL" || $input eq ""} {
      set input [$source findITerm CLK]
    }
    if {$input eq "NULL" || $input eq ""} break
    set at [$input getNet]
    if {$at eq "NULL" || $at eq ""} break
  }
  set leaf_name [expr {$leaf eq "" ? "-" : [$leaf getName]}]
  set leaf_master [expr {$leaf eq "" ? "-" : [[$leaf getMaster] getName]}]
  set fanout [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
  set trace_cache($key) [list $port $gate $leaf_name $leaf_master $fanout]
  return $trace_cache($key)
}

# Tell the registers of the early window-ingest branch
# They are held apart from the skew, as sign-off's clock check holds them by their offset entry.
proc on_early_branch {name} {
  global early_clock_registers
  set plain [string map {\\ {}} $name]
  foreach pattern $early_clock_registers {
    if {[string match $pattern $plain]} {
      return 1
    }
  }
  return 0
}

# Collect the arrivals
set rows {}
set unclocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind sram
    set iterm [$inst findITerm clk]
  } elseif {[string match $spare_prefix* [$inst getName]]} {
    continue
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    set kind register
    set iterm [$inst findITerm CLK]
  } else {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    incr unclocked
    continue
  }
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
    continue
  }
  lassign [trace_clock $net] port gate leaf leaf_master fanout
  if {$port eq ""} {
    incr unclocked
    continue
  }
  set class [expr {$kind eq "sram" ? "sram" : ($gate eq "" ? "free" : "gated")}]
  if {$class ne "sram" && [on_early_branch [$inst getName]]} {
    set class early
  }
  lappend rows [list $port $class $arrival [$inst getName] $gate $leaf $leaf_master $fanout]
}
if {$unclocked} {
  error "clock skew: $unclocked register or SRAM clock pins have no clock arrival"
}
if {![llength $rows]} {
  error "clock skew: no register clock pins in $def_file"
}

# Summaries
proc summary {rows} {
  set values [lsort -real [lmap row $rows { lindex $row 2 }]]
  set count [llength $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  list $count [lindex $values 0] [expr {$sum / $count}] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]
}

set out [open $report_file w]
puts $out "Clock arrivals at SS/FF rising edge, functional mode"
puts $out "layout: $def_file"
puts $out "corner: $corner ([dict get $corner_voltage $corner] V), parasitics: $parasitics"
puts $out ""
puts $out [format "%-6s %-10s %7s %9s %9s %9s %9s" clock pins count earliest mean latest spread]
set clocks [lsort -unique [lmap row $rows { lindex $row 0 }]]
foreach clock $clocks {
  set of_clock [lsearch -all -inline -index 0 $rows $clock]
  set registers [lmap row $of_clock { if {[lindex $row 1] in {free gated}} { set row } else continue }]
  foreach {label subset} [list registers $registers \
      free [lsearch -all -inline -index 1 $of_clock free] \
      gated [lsearch -all -inline -index 1 $of_clock gated] \
      early [lsearch -all -inline -index 1 $of_clock early] \
      sram [lsearch -all -inline -index 1 $of_clock sram]] {
    if {![llength $subset]} continue
    lassign [summary $subset] count low mean high spread
    puts $out [format "%-6s %-10s %7d %9.1f %9.1f %9.1f %9.1f" $clock $label $count $low $mean $high $spread]
    set mean_of($clock,$label) $mean
    if {$label eq "registers"} {
      set skew($clock) $spread
    }
  }
}
puts $out ""
foreach clock $clocks {
  puts $out [format "skew %s %.1f ps" $clock $skew($clock)]
}

# Offset of the early branch
# The offset is the mean arrival of the other registers of the clock minus the branch's mean.
set offsets {}
foreach clock $clocks {
  if {![info exists mean_of($clock,early)]} continue
  set offset [expr {$mean_of($clock,registers) - $mean_of($clock,early)}]
  lappend offsets $clock $offset
  puts $out [format "early branch %s %.1f ps before the mean register arrival" $clock $offset]
}
if {[llength $early_clock_registers] && ![llength $offsets]} {
  error "clock skew: no register on the early branch ([join $early_clock_registers])"
}
if {![llength $early_clock_registers]} {
  puts $out "early branch: none on this level"
}

# Clock gates by the mean arrival of their registers
foreach clock $clocks {
  set gated [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $rows $clock] gated]
  if {![llength $gated]} continue
  set by_gate [dict create]
  foreach row $gated {
    dict lappend by_gate [lindex $row 4] $row
  }
  set gate_rows {}
  dict for {gate members} $by_gate {
    lassign [summary $members] count low mean high spread
    set gate_pin [get_pins $gate/CLK]
    set gate_arrival [get_property $gate_pin arrival_max_rise]
    set leaves [llength [lsort -unique [lmap row $members { lindex $row 5 }]]]
    lappend gate_rows [list $gate $count $leaves $gate_arrival $low $mean $high]
  }
  set gate_rows [lsort -real -index 5 -decreasing $gate_rows]
  puts $out ""
  puts $out "Clock gates of $clock by the mean arrival of their registers ([llength $gate_rows] gates; latest 12 and earliest 6)"
  puts $out [format "%-58s %6s %6s %8s %8s %8s %8s" gate regs leaves "gate CLK" earliest mean latest]
  foreach row [concat [lrange $gate_rows 0 11] {---} [lrange $gate_rows end-5 end]] {
    if {$row eq "---"} {
      puts $out "  ..."
      continue
    }
    lassign $row gate count leaves gate_arrival low mean high
    puts $out [format "%-58s %6d %6d %8.1f %8.1f %8.1f %8.1f" $gate $count $leaves $gate_arrival $low $mean $high]
  }
}

# The latest and earliest registers with their leaf
foreach clock $clocks {
  set registers [lmap row [lsearch -all -inline -index 0 $rows $clock] { if {[lindex $row 1] in {free gated}} { set row } else continue }]
  set ordered [lsort -real -index 2 $registers]
  foreach {label subset} [list latest [lreverse [lrange $ordered end-9 end]] earliest [lrange $ordered 0 9]] {
    puts $out ""
    puts $out "$label registers of $clock"
    puts $out [format "%8s %-6s %-60s %-28s %s" arrival class register "leaf (master, fanout)" gate]
    foreach row $subset {
      lassign $row port class arrival inst gate leaf leaf_master fanout
      puts $out [format "%8.1f %-6s %-60s %-28s %s" $arrival $class $inst "$leaf_master $fanout" [expr {$gate eq "" ? "-" : $gate}]]
    }
  }
}

# SRAM clocks against their registers
puts $out ""
puts $out "SRAM clock pins"
foreach row [lsort -index 3 [lsearch -all -inline -index 1 $rows sram]] {
  lassign $row port class arrival inst gate leaf leaf_master fanout
  puts $out [format "%8.1f %-6s %s" $arrival $port $inst]
}
close $out

foreach clock $clocks {
  puts [format "clock skew: %s %.1f ps at %s" $clock $skew($clock) $corner]
}
foreach {clock offset} $offsets {
  puts [format "clock skew: early branch of %s %.1f ps before the mean at %s" $clock $offset $corner]
}
puts "clock skew: wrote $report_file"

# Hold buffer census

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
set def_file $::env(CENSUS_DEF)
read_def $def_file
puts "Counting hold buffers in $def_file"

set block [ord::get_db_block]
if {![llength [$block getInsts]]} {
  error "no instances in $def_file"
}

# Name the class of a pin that a hold buffer chain ends on
proc sink_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  set master_name [$master getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $master_name]} {
    return [expr {$pin eq "SI" ? "scan" : "data"}]
  }
  if {[string match ICG* $master_name]} {
    return gate
  }
  return logic
}

proc is_hold_buffer {inst} {
  string match hold* [$inst getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a hold buffer to the pins behind it and collect their classes
# Hold buffers in a row feed one another, so the walk passes through them.
proc sinks_of {buffer} {
  set classes {}
  set sinks {}
  set net [[$buffer findITerm Y] getNet]
  if {$net eq "NULL"} {
    return [list {} {}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold_buffer $inst]} {
      lassign [sinks_of $inst] more_classes more_sinks
      lappend classes {*}$more_classes
      lappend sinks {*}$more_sinks
    } elseif {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend classes [sink_class $iterm]
      lappend sinks $iterm
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend classes port
  }
  return [list [lsort -unique $classes] $sinks]
}

# Find the flip-flop that launches into a net, through buffers and inverters
proc launching_flop {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DLL)} $master_name]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} $master_name]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Count by class
# A buffer counts once, in the class of the pins behind it, or as mixed where they differ.
set counts [dict create]
set chain_roots {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr total
  lassign [sinks_of $inst] classes sinks
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : [llength $classes] ? "mixed" : "open"}]
  dict incr counts $class
  set input [[$inst findITerm A] getNet]
  set source [driver_of $input]
  if {$source eq "" || ![is_hold_buffer [$source getInst]]} {
    lappend chain_roots [list $inst $class $sinks]
  }
}

# Count the buffers behind each input port
# A chain whose first buffer is fed from an input port, directly or through the port buffer,
# counts under the port's bus name with every buffer in it.
proc chain_size {buffer} {
  set size 1
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [is_hold_buffer [$iterm getInst]]} {
      incr size [chain_size [$iterm getInst]]
    }
  }
  return $size
}

proc input_port_of {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set port_buffers [dict create]
foreach root $chain_roots {
  set port [input_port_of [[[lindex $root 0] findITerm A] getNet]]
  if {$port ne ""} {
    dict incr port_buffers [regsub {\[[0-9]+\]$} $port ""] [chain_size [lindex $root 0]]
  }
}

# Compare the clock leaves across scan links
# A link whose two flip-flops hang on one leaf net sees no skew, the others see the skew between
# their leaves. Links behind hold buffers are counted apart.
set buffered_links [dict create]
foreach root $chain_roots {
  lassign $root inst class sinks
  foreach sink $sinks {
    if {[[$sink getMTerm] getName] eq "SI"} {
      dict set buffered_links [[$sink getInst] getName] 1
    }
  }
}
set links [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} continue
  set input [[$inst findITerm SI] getNet]
  set launch [expr {$input eq "NULL" ? "" : [launching_flop $input]}]
  if {$launch eq ""} {
    set kind port
  } elseif {[string match DLL* [[$launch getMaster] getName]]} {
    set kind latch
  } elseif {[[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
    set kind same
  } else {
    set kind other
  }
  dict incr links $kind
  if {[dict exists $buffered_links [$inst getName]]} {
    dict incr links buffered_$kind
  }
}

# Report
set labels {
  scan  "scan input (SI)"
  data  "flip-flop data (D)"
  logic "functional logic input"
  gate  "clock gate enable"
  sram  "SRAM input"
  port  "output port"
  mixed "several classes"
  open  "no load"
}
puts [format "%-26s %8s" class buffers]
foreach {class label} $labels {
  if {[dict exists $counts $class]} {
    puts [format "%-26s %8d" $label [dict get $counts $class]]
  }
}
puts [format "%-26s %8d" total $total]
puts "Hold buffer chains: [llength $chain_roots]"
puts [format "%-26s %8s" "behind input port" buffers]
set port_total 0
foreach port [lsort [dict keys $port_buffers]] {
  puts [format "%-26s %8d" $port [dict get $port_buffers $port]]
  incr port_total [dict get $port_buffers $port]
}
puts [format "%-26s %8d" "all input ports" $port_total]
puts [format "%-26s %8s %8s" "scan link" links buffered]
foreach {kind label} {same "within one clock leaf" other "between clock leaves" latch "from a lockup latch" port "from a scan input port"} {
  set count [expr {[dict exists $links $kind] ? [dict get $links $kind] : 0}]
  set buffered [expr {[dict exists $links buffered_$kind] ? [dict get $links buffered_$kind] : 0}]
  puts [format "%-26s %8d %8d" $label $count $buffered]
}

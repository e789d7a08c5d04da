# Macro pin transitions against their Liberty limits

source flow/settings.tcl
set corner $::env(MACRO_SLEW_CORNER)
set def_file $::env(MACRO_SLEW_DEF)
set spef_file $::env(MACRO_SLEW_SPEF)
set sdc $::env(MACRO_SLEW_SDC)
set report_file $::env(MACRO_SLEW_REPORT)
set timing_corners $corner
source flow/libraries.tcl

foreach file [list $def_file $spef_file $sdc] {
  if {![file exists $file]} {
    puts "macro slew: FAIL: no file $file"
    exit 1
  }
}

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL: $text"
}

# Read the limits of one Liberty file
# Returns the time unit in ps, the library's default_max_transition (or an empty string), and
# for each cell a dictionary of its pins and buses with their own max_transition (or empty).
proc liberty_limits {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set scale ""
  if {[regexp {time_unit\s*:\s*"?1(ns|ps)"?} $text -> unit]} {
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  }
  set default ""
  set cells [dict create]
  set stack {}
  foreach token [regexp -all -inline {\w+\s*\([^)]*\)\s*\{|\}|\w+\s*:\s*[^;\n]+;} $text] {
    if {$token eq "\}"} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{$} $token -> group name]} {
      lappend stack [list $group $name]
      if {$group eq "cell"} {
        dict set cells $name {}
      }
    } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;$} $token -> key value]} {
      set inner [lindex $stack end]
      set cell [lsearch -inline -index 0 $stack cell]
      if {$key eq "default_max_transition" && [llength $stack] == 1} {
        set default $value
      } elseif {$cell ne "" && [lindex $inner 0] in {pin bus} && $key in {direction max_transition}} {
        set pin [lindex $inner 1]
        set limits [dict get $cells [lindex $cell 1]]
        if {![dict exists $limits $pin]} {
          dict set limits $pin ""
        }
        if {$key eq "max_transition"} {
          dict set limits $pin $value
        }
        dict set cells [lindex $cell 1] $limits
      }
    }
  }
  list $scale $default $cells
}

# Time the layout with its parasitics
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef_file

# Find each macro master's Liberty view among those read
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
if {![llength $macros]} {
  puts "macro slew: FAIL: no macros in $def_file"
  exit 1
}
set views [dict create]
foreach master [lsort -unique [lmap inst $macros { [$inst getMaster] getName }]] {
  set file ""
  foreach lib [get_libs *] {
    if {[llength [get_lib_cells -quiet [get_name $lib]/$master]]} {
      set file [get_property $lib filename]
    }
  }
  if {$file eq "" || ![file exists $file]} {
    puts "macro slew: FAIL: no Liberty view of $master"
    exit 1
  }
  lassign [liberty_limits $file] scale default cells
  if {$scale eq "" || ![dict exists $cells $master]} {
    puts "macro slew: FAIL: $file gives no time unit or no cell $master"
    exit 1
  }
  dict set views $master [list $scale $default [dict get $cells $master] $file]
  set shown [expr {$default eq "" ? "none" : [format "%.1f ps" [expr {$default * $scale}]]}]
  puts "macro slew: $master from $file, default_max_transition $shown"
}

# List the loaded nets without parasitics
# A driver whose net has no load (an unused read data bit) has no wire, so the extractor writes
# nothing for it, and its transition is read at the driver alone.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts $annotation
  puts "macro slew: FAIL: the annotation report has no count of unannotated drivers"
  exit 1
}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set net NULL
  if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name] && [set inst [$block findInst $inst_name]] ne "NULL"} {
    set net [[$inst findITerm $pin_name] getNet]
  } elseif {[set port [$block findBTerm $name]] ne "NULL"} {
    set net [$port getNet]
  }
  if {$net eq "NULL"} continue
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads} {
    dict set unannotated [$net getName] 1
  }
}

# Read every signal pin of every macro
set rows {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  lassign [dict get $views $master] scale default pins
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin_name [$mterm getName]
    set name [$inst getName]/$pin_name
    set bus [regsub {\[\d+\]$} $pin_name ""]
    if {[dict exists $pins $pin_name]} {
      set own [dict get $pins $pin_name]
    } elseif {[dict exists $pins $bus]} {
      set own [dict get $pins $bus]
    } else {
      fail "$name is not in the Liberty view of $master"
      continue
    }
    set limit [expr {$own ne "" ? $own * $scale : ($default ne "" ? $default * $scale : "")}]
    if {$limit eq ""} {
      fail "$name has no max_transition and $master no default_max_transition"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "$name is not connected, so its transition is unread"
      continue
    }
    if {[dict exists $unannotated [$net getName]]} {
      fail "$name: net [$net getName] has no parasitics in $spef_file"
      continue
    }
    set pin [get_pins $name]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise <= 0 || $fall <= 0 || max($rise, $fall) > 1e6} {
      fail "$name has no transition at $corner (rise $rise, fall $fall)"
      continue
    }
    set slew [expr {max($rise, $fall)}]
    lappend rows [list $name $slew $limit [$iterm getIoType] [expr {$own ne "" ? "pin" : "library default"}]]
    if {$slew > $limit} {
      fail [format "%s: transition %.1f ps over its limit of %.1f ps at %s" $name $slew $limit $corner]
    }
  }
}

# Report the worst pins of each macro, clock first
set out [open $report_file w]
puts $out "Macro pin transitions at $corner ([dict get $corner_voltage $corner] V) against their Liberty limits"
puts $out "layout: $def_file"
puts $out "parasitics: $spef_file"
puts $out ""
puts $out [format "%-44s %8s %12s %8s %8s %8s" macro pins "worst input" slew limit clk]
foreach inst $macros {
  set name [$inst getName]
  set own [lsearch -all -inline -glob -index 0 $rows $name/*]
  set inputs [lsort -real -decreasing -index 1 [lsearch -all -inline -index 3 $own INPUT]]
  set clock [lsearch -inline -index 0 $own $name/clk]
  lassign [lindex $inputs 0] worst slew limit
  puts $out [format "%-44s %8d %12s %8.1f %8.1f %8s" $name [llength $own] [lindex [split $worst /] end] $slew $limit \
    [expr {$clock eq "" ? "-" : [format %.1f [lindex $clock 1]]}]]
}
set outputs [lsort -real -decreasing -index 1 [lsearch -all -inline -index 3 $rows OUTPUT]]
if {[llength $outputs]} {
  lassign [lindex $outputs 0] name slew limit
  puts $out [format "\nworst output: %s %.1f ps (limit %.1f ps)" $name $slew $limit]
}
puts $out ""
foreach text $failures {
  puts $out "FAIL: $text"
}
close $out

set worst [lindex [lsort -real -decreasing -index 1 $rows] 0]
if {[llength $failures]} {
  puts "macro slew: FAIL: [llength $failures] faults among the pins of [llength $macros] macros at $corner"
  exit 1
}
puts [format "macro slew: PASS: %d pins of %d macros at %s, worst %s %.1f ps against %.1f ps" \
  [llength $rows] [llength $macros] $corner [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]]
puts "macro slew: wrote $report_file"

# Netlist with one gate changed

# Arguments: netlist, bad copy, and the prefix of the engine's instances in a wrapper
lassign $argv source target prefix

# Change a gate before the AHB read data register
# A read shows the change at hrdata within a few cycles of reset, so the counterexample stays short.
set register "${prefix}u_ahb_regs.hrdata\[0\]"
set gate_pins {Y CON SN}
set twins {AND OR OR AND NAND NOR NOR NAND XOR XNOR XNOR XOR}

# Read the statements
if {![file exists $source]} {
  puts "equiv_bad: FAIL: $source is not built"
  exit 1
}
set file [open $source]
set statements [split [read $file] ";"]
close $file

# Index instances and net drivers
set drivers [dict create]
set masters [dict create]
set start ""
set index 0
foreach statement $statements {
  if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> left right]} {
    dict set drivers $left [list assign $index [list A $right]]
  } elseif {[regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$} $statement -> master name body]
            && $master ni {module input output inout wire reg}} {
    dict set masters $master 1
    set name [string trimleft $name \\]
    set pins [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body]
    set inputs {}
    foreach {-> pin net} $pins {
      if {$pin ni $gate_pins} {
        lappend inputs $pin $net
      }
    }
    foreach {-> pin net} $pins {
      if {$pin in $gate_pins} {
        dict set drivers $net [list $master $index $inputs]
      }
      if {$pin eq "D" && [string first "$register\$" $name] == 0} {
        set start $net
        set start_name $name
      }
    }
  }
  incr index
}
if {$start eq ""} {
  puts "equiv_bad: FAIL: no register $register in $source"
  exit 1
}
puts "equiv_bad: [llength $statements] statements, tracing back from $start_name"

# Walk back from the register to the nearest gate with a twin
# A twin must already be used in the netlist, so that the changed cell is a real library cell.
set queue [list $start]
set seen [dict create $start 1]
set changed ""
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {![dict exists $drivers $net]} {
    continue
  }
  lassign [dict get $drivers $net] master index inputs
  if {[regexp {^(N?AND|N?OR|XN?OR)(\d+x\w+)$} $master -> function rest]} {
    set twin "[dict get $twins $function]$rest"
    if {[dict exists $masters $twin]} {
      set changed $index
      break
    }
  }
  if {$master eq "assign" || ![regexp {^(DFF|SDF|DLL|DHL|ICG|fakeram)} $master]} {
    foreach {pin input} $inputs {
      if {![dict exists $seen $input]} {
        dict set seen $input 1
        lappend queue $input
      }
    }
  }
}
if {$changed eq ""} {
  puts "equiv_bad: FAIL: no gate with a twin before $register"
  exit 1
}

# Write the copy with the gate changed
set statement [lindex $statements $changed]
regexp {^\s*\S+\s+(\S+)} $statement -> instance
regsub $master $statement $twin statement
lset statements $changed $statement
file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file [join $statements ";"]
close $file
puts "equiv_bad: $instance changed from $master to $twin in $target"

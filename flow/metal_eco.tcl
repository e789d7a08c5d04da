# Metal-only ECO on spare cells

source flow/settings.tcl
source flow/libraries.tcl

set base_def $::env(ECO_BASE_DEF)
set change_file $::env(ECO_CHANGES)
set out_dir $::env(ECO_DIR)
file mkdir $out_dir
read_def $base_def
set block [ord::get_db_block]
puts "metal_eco: base $base_def, changes $change_file"

# Read the change list
# use SPARE PIN=NET ...   connects the pins of a spare; @INST/PIN names the net on that pin in
#                         the base, any other name a new net
# move INST/PIN NET       takes a pin of a base cell onto another net
set changes {}
set channel [open $change_file]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] ni {use move} || [llength $words] < 3} {
    error "metal_eco: line $line_number of $change_file is not a change: $line"
  }
  lappend changes [list $line_number {*}$words]
}
close $channel

# Find the net on a pin of the base
proc base_net {reference} {
  global block
  if {![regexp {^@(.+)/([^/]+)$} $reference -> inst_name pin]} {
    error "metal_eco: $reference names no pin"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal_eco: no cell $inst_name in the base"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "metal_eco: $reference is on no net"
  }
  return [$iterm getNet]
}

# Resolve every base net before the first change
set resolved [dict create]
foreach change $changes {
  foreach word [lrange $change 2 end] {
    foreach part [split $word =] {
      if {[string index $part 0] eq "@"} {
        dict set resolved $part [base_net $part]
      }
    }
  }
}

# Name a net: one of the base, or a new one
set touched [dict create]
proc eco_net {name} {
  global block resolved touched
  if {[dict exists $resolved $name]} {
    set net [dict get $resolved $name]
  } else {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      puts "metal_eco: new net $name"
    }
  }
  dict set touched [$net getName] $net
  return $net
}

# Take a pin onto a net, noting the net it leaves
# A base net that only gains pins keeps its wires, and each new pin gets a branch to them.
set gained [dict create]
set left [dict create]
set added [dict create]
proc reconnect {iterm net} {
  global touched gained left added
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
    dict set left [$old getName] 1
    dict unset gained [$old getName]
    $iterm disconnect
  }
  set name [$net getName]
  if {[$net getWire] ne "NULL" && ![dict exists $left $name]} {
    dict set gained $name 1
  }
  dict lappend added $name $iterm
  $iterm connect $net
}

# Make the changes
set used {}
foreach change $changes {
  set words [lassign $change line_number verb target]
  if {$verb eq "use"} {
    set inst [$block findInst $target]
    if {$inst eq "NULL" || ![string match $spare_prefix* $target]} {
      error "metal_eco: line $line_number: $target is no spare cell"
    }
    if {$target in $used} {
      error "metal_eco: line $line_number: $target is used twice"
    }
    lappend used $target
    $inst setDoNotTouch 0
    foreach word $words {
      lassign [split $word =] pin name
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "metal_eco: line $line_number: $target has no pin $pin"
      }
      reconnect $iterm [eco_net $name]
    }
  } else {
    lassign [split $target /] inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "metal_eco: line $line_number: no pin $target"
    }
    reconnect [$inst findITerm $pin] [eco_net [lindex $words 0]]
  }
}
puts "metal_eco: [llength $used] spare cells used, [dict size $touched] nets changed"

# Sort the changed nets by how they are routed
# New nets and nets that lost a pin are routed whole. A net that only gained pins keeps its
# wires, and a branch joins each new pin to the nearest pin of the base.
set kinds [dict create]
dict for {name net} $touched {
  if {[dict exists $gained $name]} {
    dict set kinds $name gained
  } elseif {[dict exists $left $name]} {
    dict set kinds $name lost
  } else {
    dict set kinds $name new
  }
}

# List the changed nets with their kind and pins
set net_list [open $out_dir/changed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  puts $net_list "$name [dict get $kinds $name] [join $pins]"
}
close $net_list

# Plan a branch from each new pin of a gained net
proc pin_distance {first second} {
  lassign [$first getAvgXY] found x1 y1
  lassign [$second getAvgXY] found x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
proc pin_words {iterm} {
  return "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}
set branch_list [open $out_dir/branches.txt w]
set branches 0
foreach name [lsort [dict keys $gained]] {
  set net [dict get $touched $name]
  set new_pins [dict get $added $name]
  set base_pins {}
  foreach iterm [$net getITerms] {
    if {$iterm ni $new_pins} {
      lappend base_pins $iterm
    }
  }
  foreach iterm $new_pins {
    set nearest [lindex $base_pins 0]
    foreach base $base_pins {
      if {[pin_distance $iterm $base] < [pin_distance $iterm $nearest]} {
        set nearest $base
      }
    }
    incr branches
    puts $branch_list "$name [pin_words $iterm] [pin_words $nearest]"
  }
}
close $branch_list
puts "metal_eco: [llength [lsearch -all [dict values $kinds] gained]] gained nets with $branches branches,\
  [llength [lsearch -all [dict values $kinds] lost]] nets that lost pins, [llength [lsearch -all [dict values $kinds] new]] new nets"

write_def $out_dir/patched.def

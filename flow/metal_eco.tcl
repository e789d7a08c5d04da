# Metal-only ECO on spare cells

source flow/settings.tcl
set timing_corners {slow fast}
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
# A base net that only gains pins keeps its wires, and the router joins the new pins to them.
set tapped [dict create]
set left [dict create]
proc reconnect {iterm net} {
  global touched tapped left
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
    dict set left [$old getName] 1
    dict unset tapped [$old getName]
    $iterm disconnect
  }
  if {[$net getWire] ne "NULL" && ![dict exists $left [$net getName]]} {
    dict set tapped [$net getName] 1
  }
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

# List the changed nets with their pins
set net_list [open $out_dir/changed_nets.txt w]
dict for {name net} [lsort -stride 2 -index 0 $touched] {
  puts $net_list "$name [lsort [lmap iterm [$net getITerms] { $iterm getName }]]"
}
close $net_list

# Route the changed nets alone
# Every other net keeps its wires. The global routes of the changed nets stay on the layers that
# the change may use, and the router follows them. Its own layer range stays the base's, because
# it routes anew every net with wires above its top layer.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL" && ![dict exists $tapped $name]} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer -clock $min_clock_layer-$max_clock_layer
global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $out_dir/metal_eco_drc.rpt
puts "Router violations left: [detailed_route_num_drvs]"

write_def $out_dir/lka.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out_dir/lka.v

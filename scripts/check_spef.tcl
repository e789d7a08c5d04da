# Routed netlist and its parasitics

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set netlist $::env(VIEW_NETLIST)
set spef $::env(VIEW_SPEF)
set def_file $::env(VIEW_DEF)
set timing_corners $corner
source flow/libraries.tcl
puts "Reading $netlist with $spef against $def_file"

set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

read_verilog $netlist
link_design $design
read_spef $spef

# Count the nets without parasitics
# A driver whose net has no load (an unused carry output) has no wire, so the extractor
# writes nothing for it.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts $annotation
  error "check_spef: the annotation report has no count of unannotated drivers"
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set loaded {}
set dangling 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet [get_full_name $net]]] > 1} {
    lappend loaded $name
  } else {
    incr dangling
  }
}
if {$unannotated != [llength $loaded] + $dangling} {
  error "check_spef: $unannotated unannotated drivers reported, [expr {[llength $loaded] + $dangling}] listed"
}
set nets [llength [get_nets *]]
check [expr {[llength $loaded] == 0 && $partial == 0}] \
  "parasitics on every loaded net of $nets ([llength $loaded] loaded nets without, $partial in part, $dangling drivers without a load: [lrange $loaded 0 4])"

# Compare the instances with the layout
# The netlist leaves out cells without a logic function, which must be fill and taps alone.
set netlist_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set netlist_cells [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
}
set layout_cells {}
set channel [open $def_file]
set in_components 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    dict set layout_cells [string map {\\ {}} $name] $master
  }
}
close $channel
if {[dict size $layout_cells] == 0} {
  error "check_spef: no components in $def_file"
}
set physical_only {FILLER* TAPCELL*}
set missing {}
set other {}
set skipped 0
dict for {name master} $layout_cells {
  if {[tcl::mathop::+ 0 {*}[lmap pattern $physical_only { string match $pattern $master }]]} {
    incr skipped
    continue
  }
  if {![dict exists $netlist_cells $name]} {
    lappend missing "$name ($master)"
  } elseif {[dict get $netlist_cells $name] ne $master} {
    lappend other "$name ([dict get $netlist_cells $name] for $master)"
  }
}
set extra [lmap name [dict keys $netlist_cells] { if {[dict exists $layout_cells $name]} continue; set name }]
check [expr {[llength $missing] == 0}] \
  "every cell of the layout but fill and taps is in the netlist ([dict size $layout_cells] in the layout, $skipped fill and taps, [llength $missing] missing: [lrange $missing 0 4])"
check [expr {[llength $other] == 0}] "every cell has the layout's master ([llength $other] differ: [lrange $other 0 4])"
check [expr {[llength $extra] == 0}] \
  "every netlist cell is in the layout ([dict size $netlist_cells] in the netlist, [llength $extra] not: [lrange $extra 0 4])"

if {$failures} {
  puts "check_spef: FAIL, $failures checks failed"
  exit 1
}
puts "check_spef: PASS"

# Picture of the metal-only change: the changed nets highlighted over the region of the change

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# The list names each changed net and its kind. New nets go to highlight group 0 (drawn green),
# nets that gained a branch to group 1 (yellow, their base wiring included) and nets that
# lost a pin to group 2 (cyan).
set count 0
set fh [open $::env(CHANGED_NETS)]
while {[gets $fh line] >= 0} {
  if {[string trim $line] eq ""} continue
  set name [lindex $line 0]
  set kind [lindex $line 1]
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco picture: net $name of the list is not in the layout"
  }
  set group [expr {$kind eq "new" ? 0 : ($kind eq "gained" ? 1 : 2)}]
  gui::highlight_net $name $group
  incr count
}
close $fh
if {$count == 0} {
  error "eco picture: no changed nets in $::env(CHANGED_NETS)"
}
puts "eco picture: $count changed nets highlighted"

save_image -area $::env(IMAGE_AREA) -width $image_width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false} \
  $::env(IMAGE_FILE)
puts "Wrote $::env(IMAGE_FILE)"

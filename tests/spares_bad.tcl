# Layout without one spare group

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(SPARE_GOOD_DEF)
set block [ord::get_db_block]

# Remove every cell of the middle group of the plan
set channel [open $::env(SPARE_PLAN)]
set groups [lsort -unique [lmap line [split [string trim [read $channel]] "\n"] { lindex $line 0 }]]
close $channel
set group [lindex $groups [expr {[llength $groups] / 2}]]
set removed 0
foreach inst [$block getInsts] {
  if {[string match ${group}_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "spares_bad: removed $removed cells of $group"
if {!$removed} {
  error "no cell of $group found"
}
write_def $::env(SPARE_BAD_DEF)

# A layout with one register clock pin left open, for the clock skew report to reject

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(SKEW_GOOD_DEF)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    puts "skew_bad: clock pin of [$inst getName] left open"
    break
  }
}
write_def $::env(SKEW_BAD_DEF)

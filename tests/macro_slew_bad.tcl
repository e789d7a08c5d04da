# A layout whose first SRAM clock is driven by a delay cell, for the macro slew check to reject

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(MACRO_SLEW_GOOD_DEF)
set block [ord::get_db_block]

# Swap the driver of the first SRAM clock pin by name for the kit's weakest delay cell
# The cell keeps the pins A and Y, so the routed wires and their parasitics still fit.
set macros [lsort [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getName } else continue }]]
set macro [$block findInst [lindex $macros 0]]
set driver ""
foreach iterm [[[$macro findITerm clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq ""} {
  error "macro_slew_bad: no driver on the clock pin of [$macro getName]"
}
set weak HB1xp67_ASAP7_75t_R
puts "macro_slew_bad: [$driver getName] ([[$driver getMaster] getName]) drives [$macro getName]/clk, now as $weak"
$driver swapMaster [[ord::get_db] findMaster $weak]

set channel [open $::env(MACRO_SLEW_BAD_PIN) w]
puts $channel [$macro getName]/clk
close $channel
write_def $::env(MACRO_SLEW_BAD_DEF)

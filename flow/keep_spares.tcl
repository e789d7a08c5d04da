# Spare cells kept

# Mark the spares and their tie nets untouchable again
# A DEF carries no such mark, so every stage that repairs sets it after reading the layout. The
# spare flip-flop stays free, because the tree builder stops on an untouchable register.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[string match $spare_prefix* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

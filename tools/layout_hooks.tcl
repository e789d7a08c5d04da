# laypnr settings beyond OpenROAD's commands, sourced by flow/settings.tcl through FLOW_HOOKS

# Estimates follow the extraction rules (set_extraction_rules_file), so that the clock tree stage
# and global routing time the design with the wire values that extraction will give. Without
# them the tree stage read hold 8.6 ps better than global routing did on the same cells.
proc estimate_as_extracted {} {
  global rcx_rules
  set_extraction_rules_file $rcx_rules
}

# The tree is built for skew alone (-no_timing). Left to itself, the tree builder spends skew on
# data paths, which the block's skew figure then shows.
set clock_tree_options {-no_timing}

# Hold repair pads the ends that miss its margin and no others (-hold_missed_only). By default it
# also pads ends that meet the margin narrowly, against coupling, which sign-off does not time.
set hold_repair_options {-hold_missed_only}

# Opens, dead ends, rings and joints in the wiring of a routed layout, by metal alone
# (check_wiring); returns the fault count.
proc check_wiring_faults {} {
  return [check_wiring]
}

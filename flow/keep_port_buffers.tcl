# Port buffers kept

# Each data port meets the logic through one buffer, which sign-off checks (electrical). Setup
# repair may otherwise move a critical load from a buffer's output onto the port's own net: in
# lka4's first layout it did so on win_tdata[2]. Once a port's net holds only its buffer (or the
# delay buffer that hold repair sized it to), the net is marked untouchable, so that repair can
# still size that buffer and work behind it, but no longer connects loads to the port. A DEF
# carries no such mark, so every stage that repairs sets it again after reading the layout. The
# clock ports clk and hclk are left to the tree builder, and a port whose net is not yet so
# buffered is left alone and counted (unread inputs, and scan_en, whose tree repair builds).
set port_buffer_marked 0
set port_buffer_open {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk hclk} || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
    set master [[lindex $iterms 0] getInst]
    set master [$master getMaster]
    if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
      $net setDoNotTouch 1
      incr port_buffer_marked
      continue
    }
  }
  lappend port_buffer_open [$bterm getName]
}
puts "port buffers: [llength $port_buffer_open] ports without a single buffer, $port_buffer_marked port nets kept"
if {[llength $port_buffer_open] > 0 && [llength $port_buffer_open] <= 20} {
  puts "port buffers: not yet buffered: $port_buffer_open"
}

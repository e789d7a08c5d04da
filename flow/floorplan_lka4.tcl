# Macros and pin ranges of lka4

# Place the window banks along the north edge
# Three facing pairs from the west edge, pins towards the channels that hold the read registers
# and write buffers. The crossbar then lies under the middle pair, and the four lanes fit
# between it and the south edge.
lassign [macro_size fakeram_256x128] bank_width bank_height
set bank_y [snap [expr {$core_y1 - $bank_height}] $macro_grid_y 0 down]
set banks [macros_of fakeram_256x128]
set x $core_x0
foreach pair {0 1 2} {
  lassign [place_on_grid [lindex $banks [expr {2 * $pair}]] $x $bank_y MY] right
  set x [snap [expr {$right + $bank_channel}] $site_width $core_x0 up]
  lassign [place_on_grid [lindex $banks [expr {2 * $pair + 1}]] $x $bank_y R0] right
  set x [snap [expr {$right + $macro_back_gap}] $site_width $core_x0 up]
}
set bank_row_bottom $bank_y

# Place the vector store on the east edge under the keep-out
# Two stacks face each other across one channel. The search control fills the gap between
# them and the bank row, where it reaches the predictors, the bank addresses and the lanes.
lassign [macro_size fakeram_256x64] store_width store_height
set stores [macros_of fakeram_256x64]
set store_upper [snap [expr {$keepout_y0 - $store_height}] $macro_grid_y 0 down]
set store_lower [snap [expr {$store_upper - $store_height}] $macro_grid_y 0 down]
set store_east [snap [expr {$core_x1 - $store_width}] $site_width $core_x0 down]
set store_west [snap [expr {$store_east - $macro_channel - $store_width}] $site_width $core_x0 down]
place_on_grid [lindex $stores 0] $store_west $store_upper MY
place_on_grid [lindex $stores 1] $store_west $store_lower MY
place_on_grid [lindex $stores 2] $store_east $store_upper R0
place_on_grid [lindex $stores 3] $store_east $store_lower R0
set store_bottom $store_lower

# Place the output buffers in the southeast corner, pins facing
lassign [macro_size fakeram7_64x256] buffer_width buffer_height
set buffers [macros_of fakeram7_64x256]
set buffer_east [snap [expr {$core_x1 - $buffer_width}] $site_width $core_x0 down]
set buffer_west [snap [expr {$buffer_east - $macro_channel - $buffer_width}] $site_width $core_x0 down]
place_on_grid [lindex $buffers 0] $buffer_west $core_y0 MY
place_on_grid [lindex $buffers 1] $buffer_east $core_y0 R0
set buffer_top [expr {$core_y0 + $buffer_height}]

# Place the cost matrix against the back of the west buffer, pins towards the cost unit
lassign [macro_size fakeram7_256x32] matrix_width
set matrix_x [snap [expr {$buffer_west - $matrix_width - $macro_back_gap}] $site_width $core_x0 down]
place_on_grid [lindex [macros_of fakeram7_256x32] 0] $matrix_x $core_y0 R0

# Set the pin ranges
# The window pins take the upper half of the west edge under the bank row. The ingest control
# sits under the bank row, where it writes the banks, and drives the select of all 258 bits of
# the skid registers by the pins. Over the whole edge that select was the longest path before
# repair at placement.
set window_pin_range [list [expr {($core_y0 + $bank_row_bottom) / 2}] [expr {$bank_row_bottom - $clear}]]
set result_pin_range [list [expr {$buffer_top + $clear}] [expr {$store_bottom - $clear}]]
set south_pin_range [list [expr {$core_x0 + $clear}] [expr {$matrix_x - $clear}]]

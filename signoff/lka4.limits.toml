# Lookahead engine, four-lane derivative (8K30 and 4K120): limits of the specification

kind = "block"
kit = "asap7"
cells = 140000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power estimates for the drop check
[power]
macro_mw.fakeram_256x128 = 8.0
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeram7_64x256 = 6.0
macro_mw.fakeram7_256x32 = 3.0

[timing]
max_delay_ns = 0.670

# Functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.670
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Window stream, west edge
[[timing.port]]
name = ["win_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Result stream, east edge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AHB-Lite and interrupt, south edge
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hresetn", "hreadyout", "hrdata", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Steady-state block interval at four lanes
# At 670 ps, 384 cycles a block is 0.03% over both frame times below, so those goals bind.
[[goal]]
figure = "bench_cycles_per_block"
max = 384

# 8K30 at 670 ps: 480 x 270 blocks, 269 row changes and the fill within 1/30 s
[[goal]]
figure = "frame_cycles_8k30"
value = "bench_cycles_per_block * 129600 + bench_row_change_cycles * 269 + bench_frame_fill_cycles"
max = 49751243

# 4K120 at 670 ps: 240 x 135 blocks, 134 row changes and the fill within 1/120 s
[[goal]]
figure = "frame_cycles_4k120"
value = "bench_cycles_per_block * 32400 + bench_row_change_cycles * 134 + bench_frame_fill_cycles"
max = 12437810

# Outline fixed at the first full pass: 225.504 x 187.92 um (1.2:1, 63% starting utilisation)
[[goal]]
figure = "die_area_um2"
min = 42376
max = 42377

include = ["signoff/lka4.limits.toml", "signoff/lka4.bumps.toml"]
design = "design_lka4.json"
patience = 3

[files]
synth = "build/lka4/synth/lka4.v"
def = "build/lka4/flow/final/lka4.def"
gds = "build/lka4/flow/final/lka4.gds"

[[mode]]
name = "func"
sdc = ["constraints/lka_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lka_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched along the clock tree, once it is built"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch where a scan chain passes from clk to hclk flip-flops, transparent while clk is low"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "every register access is a word (hsize 2), so the byte lanes of haddr carry nothing, and a SEQ transfer is served as a NONSEQ one"

[[crossing]]
scheme = "other"
from = ["u_lka.u_ahb_regs.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the bus register that ends the scan chain passing from clk to hclk, which the clock tree stage picks by location, so the register changes with the layout; in functional operation scan_en is 0 and scan_out carries no data, and the chain step is timed in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_lka.u_ahb_regs.cfg_request", "u_lka.u_ahb_regs.ctx_request", "u_lka.u_ahb_regs.event_ack", "u_lka.u_ahb_regs.bus_reset_flag", "u_lka.u_core_regs.cfg_ack", "u_lka.u_core_regs.core_idle", "u_lka.u_core_regs.ctx_ack", "u_lka.u_core_regs.ctx_refused", "u_lka.u_core_regs.event_request"]
reason = "levels of the four-phase configuration, context and event handshakes (the context acknowledge as two levels, served and refused), the core's idle state and the bus side's reset state, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_lka.u_core_regs.core_reset_flag"]
reason = "the core's reset state, seen by the bus side through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_lka.u_ahb_regs.cfg_width_m1", "u_lka.u_ahb_regs.cfg_height_m1", "u_lka.u_ahb_regs.cfg_lambda", "u_lka.u_ahb_regs.cfg_ratio", "u_lka.u_ahb_regs.cfg_flush", "u_lka.u_ahb_regs.data_write", "u_lka.u_ahb_regs.data_addr", "u_lka.u_ahb_regs.ctx_request_wdata", "u_lka.u_core_regs.event_causes", "u_lka.u_core_regs.ctx_answer"]
reason = "held by the four-phase handshakes. The shadow set and the context request stay stable while the request is high, and the event causes and the context answer while acknowledge or request is high. The far side takes them only under its synchronised request or acknowledge. The context request's direction, address and write data take no reset, so a bus reset cannot change them under the request, and the event causes and the context answer take none either, so a core reset cannot change them. A shadow that a bus reset changes during a copy is dropped by the core's four-cycle window"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously, released through u_lka.u_core_reset"

[[timing.offset]]
name = ["u_lka.u_front.u_window_ingest.skid_head*", "u_lka.u_front.u_window_ingest.skid_spare*"]
reason = "the skid registers behind win_tdata hang on an early clock branch of their own, so that hold from the pins (minimum input delay 0) needs no buffers; the tree stage taps the branch at the level above the nearest ungated leaf that best balances hold at FF from the pins against hold from the registers to their loads, climbs no higher once hold from the pins meets the tree's 10 ps margin, and never to a level that leaves input setup at SS from the pins (maximum input delay 270 ps) under 10 ps; the offset is therefore between 0 and the tree's insertion delay above that leaf, follows the layout, and is given for each layout by the clock report (make clock-skew) and in the run records"

include = ["signoff/lka.limits.toml", "signoff/lka.bumps.toml"]
name = "lka-eco"
design = "build/lka/eco/src/design.json"
patience = 3

[files]
synth = "build/lka/eco/synth/lka.v"
def = "build/lka/eco/flow/final/lka.def"
gds = "build/lka/eco/flow/final/lka.gds"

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
from = ["u_ahb_regs.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the bus register that ends the scan chain passing from clk to hclk, which the clock tree stage picks by location, so the register changes with the layout; in functional operation scan_en is 0 and scan_out carries no data, and the chain step is timed in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_request", "u_ahb_regs.ctx_request", "u_ahb_regs.event_ack", "u_ahb_regs.bus_reset_flag", "u_core_regs.cfg_ack", "u_core_regs.core_idle", "u_core_regs.ctx_ack", "u_core_regs.event_request"]
reason = "levels of the four-phase configuration, context and event handshakes, the core's idle state and the bus side's reset state, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_core_regs.core_reset_flag"]
reason = "the core's reset state, seen by the bus side through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cfg_width_m1", "u_ahb_regs.cfg_height_m1", "u_ahb_regs.cfg_lambda", "u_ahb_regs.cfg_ratio", "u_ahb_regs.cfg_flush", "u_ahb_regs.data_write", "u_ahb_regs.data_addr", "u_ahb_regs.ctx_request_wdata", "u_core_regs.event_causes", "u_core_regs.ctx_answer", "u_core_regs.ctx_error"]
reason = "held by the four-phase handshakes: the shadow set and the context request stay stable while the request is high, the event causes and the context answer while acknowledge or request is high, and the far side takes them only under its synchronised request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously, released through u_core_reset"

# A metal-only change on the routed database of the base (release 1.3 on release 1.2 was one)
[frozen]
start = "build/lka/flow/final/lka.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change connects spare cells of the base and routes only the changed nets on M1 to M4, so the base layers and every layer from V4 up keep the base's masks"

[[fault]]
name = "moved_base_cell"
build = "python3 tests/metal_eco_bad.py --revised build/lka/eco/flow/final/lka.def --changed-nets build/lka/eco/flow/metal_eco/changed_nets.txt --out build/lka/eco/flow/final/lka.def --names build/lka/eco/flow/metal_eco/fault_names.txt --move-only"
fails = "frozen"

include = ["signoff/lka.limits.toml", "signoff/lka.bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/lka.v"
def = "build/flow/final/lka.def"
gds = "build/flow/final/lka.gds"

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
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch where a scan chain passes from clk to hclk flip-flops, transparent while clk is low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously, released through u_core_reset"

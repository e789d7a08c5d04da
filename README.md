# lka: lookahead frame-type engine

`lka` is the lookahead engine of an 8K video encoder SoC. For every 8x8 block of a
quarter-resolution luma frame it scores the block against five reference windows
(intra, four forward searches, one backward search, six bi-predicted pairs), adds
the costs into per-frame sums, flags scene cuts and picks the mini-GOP structure
with a Viterbi search over a sixteen-frame lookahead. It is one flat ASAP7 block
at 670 ps (1.493 GHz) with 13 SRAM macros and eight SATD lanes.

![routed layout](doc/lka_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, records and
registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip integration
are in [doc/integration.rst](doc/integration.rst).

## Targets and results

Figures come from the layout built at commit `b06a42c` (RTL freeze) and from
the whole sign-off run on it (`signoff run signoff/lka.toml`), unless the
row names another run. SRAM timing and power rest on the kit's typical-only
SRAM views, so those figures are estimates.

| target | limit | measured | from |
|---|---|---|---|
| core clock `clk`, setup at SS | 670 ps, slack >= 0 | +22.3 ps | sign-off slack, func and shift |
| hold at FF | slack >= 0 | +7.9 ps | sign-off slack |
| fabric clock `hclk` | 2.5 ns | met in both modes | sign-off slack |
| cycles per block | <= 192 | 184 | sign-off bench, `test=workload` |
| 8K frame at 670 ps | <= 24,875,622 cycles | 23,908,583 | sign-off bench figures in the limits' formula |
| clock skew / slew / port skew | ASAP7 limits | 29 ps / 30 ps / 16 ps | sign-off clocks |
| outline | 1.2:1, 63% at the floorplan | 243.648 x 203.040 um, 62.6% | floorplan check (`make check-floorplan`) |
| keep-out, pin sides, macros | as specified | clean | floorplan check |
| routing | M1 to M7, no DRC | 0 router violations | sign-off routing |
| static drop | <= 3% per rail | 2.37% worst rail | sign-off ir, at the assumed bumps |
| Vt mix | SLVT <= 32%, RVT >= 30% | SLVT 11.9%, LVT 19.8%, RVT 68.3% | `make vt-mix` on the routed layout |
| cells | about 80,000 (estimate) | 94,665 synthesized (13 of them macros), 109,193 in the routed layout | synthesis log of the freeze, sign-off placement |
| bench coverage | 90% lines and branches | 99.6% lines, 99.0% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off mutants (`runs/mutant_reader.rst`) |
| equivalence, RTL to routed netlist | proved | proved (scan_en = 0) | `make equiv`, sign-off equiv and rtl |

## Floorplan

![placed cells by unit](doc/lka_placed_units.png)

The picture colours each placed cell by its unit. The macros and the units
follow the data flow from the window stream at the west edge to the result
stream at the east edge. `make unit-picture` draws it from the placed layout
and copies it to `doc/`, and the floorplan section of the specification
derives the outline and gives the macro and pin positions.

## Status

The RTL is frozen at commit `b06a42c`; later RTL changes need a reason
from a report, a review or a failing test. The outline is fixed at 243.648 by
203.040 um (49,470 um2), sized for 63% starting utilisation.

The whole sign-off run on this layout, with the configuration of commit
`816e741`, ends in SIGNOFF PASS: every check passed or had nothing to judge
(antenna, since ASAP7 has no antenna rules; frozen, rebuilt, levels and
faults, which this block does not use). Its figures are in
`runs/signoff.csv`, and `runs/signoff_1.rst` records the run before it, whose
two failures were missing configuration entries. The design has no
partitions, so there is no timing across a hierarchy to add. `make signoff`
was not run as one command from a clean checkout here; its parts were
(`make ci` from a fresh clone through routing and the own checks, and the
whole sign-off on the repository's build).

Open points:

- The flow's early drop run on the placed design with default activity read
  VSS at 2.86%, close to the limit, because the north row of VSS bumps falls
  off the die; the sign-off figure with the workload's activity is 2.37%.
- Drop and power (197 mW on the workload, sign-off power) rest on the
  SRAMs' estimated power, and SRAM timing on typical-only views.
- Two mutants survive in the whole sign-off run (8 and 11): one that the
  simulator evaluates as the original design (a negative byte-select index),
  and one that changes no output.
- The scan chains are now stitched along the clock tree, which took the hold
  buffers from 7,636 to 2,319 (`runs/hold_buffers.rst`). The targets table
  above still gives the sign-off run before that change, until the next whole
  sign-off run.
- The lane count stays at the planned eight. Six lanes would come nearer the
  estimated 80,000 cells but take 232 cycles a block, which misses the 8K60
  frame time (see `runs/trial_synthesis.rst`).
- The design is flat, so there is no timing across a hierarchy to add up.

The tools that run each step and their versions are listed in
[tools/README.rst](tools/README.rst). The installed `signoff` command is the
project's sign-off and is needed to run `make ci` and `make signoff`.

## Using the repository

You need the installed `signoff` command (the project's sign-off), the ASAP7
platform of the OpenROAD flow scripts in `$FLOW_HOME`, Verilator, Yosys, KLayout,
OpenROAD and the four tools that [tools/README.rst](tools/README.rst) lists with
their versions and the step each one runs. `build/` holds everything that is
built; make it a link to a roomy folder if you like.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design, bench and mutants, the flow at full size through detailed routing, the floorplan and scan check, the early sign-off on the placed layout, the equivalence check of the routed netlist, and the project's own checks |
| `make layout` | synthesis, floorplan, power grid, scan, placement, clock trees, routing, fill, GDS, pictures, static drop and routed timing |
| `make signoff` | the whole layout from a clean checkout, then `signoff run signoff/lka.toml` and the project's own checks |
| `make views` | the hand-off views of the routed block: GDS, LEF abstract, Liberty at the slow and fast corners, netlist, SPEF and SDC, in `build/flow/views/` |
| `make xcheck`, `make scan-shift`, `make vt-mix`, `make equiv` | the project's own checks, each with a `-catches` target that shows it failing on a bad input |

Each layout stage reads the previous stage's DEF and is redone only when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the four SRAM macros |
| `tb/` | the testbench and the reference model |
| `tests/` | the X-check testbench and the bad inputs of the own checks |
| `constraints/` | the SDC of the functional and the scan-shift mode |
| `flow/` | the layout stages and their settings |
| `scripts/` | the schedule table generator and the own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and the records of the runs that decided something |
| `doc/` | the specification, interface, design review and integration notes |

# lka: lookahead frame-type engine, release 1.1

`lka` is the lookahead engine of an 8K video encoder SoC. For every 8x8 block of a
quarter-resolution luma frame it scores the block against five reference windows
(intra, four forward searches, one backward search, six bi-predicted pairs), adds
the costs into per-frame sums, flags scene cuts and picks the mini-GOP structure
with a Viterbi search over a sixteen-frame lookahead. It is one flat ASAP7 block
at 670 ps (1.493 GHz), 243.648 by 203.040 um, with 13 SRAM macros and eight SATD
lanes.

![routed layout](doc/lka_routed.png)

This is release 1.1. Its figures come from commit `06f7f49`, built by
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone, which ended in SIGNOFF
PASS with every own check passing (`runs/signoff_4.rst`). Release 1.1 keeps
1.0's RTL, outline, bumps, pins and macro positions, and rebuilds the clock
tree and hold repair: 306 hold cells instead of 2,319, 30.0 ps of clock
skew instead of 43.4 ps, less area and less power (`runs/clock_tree_2.rst`).
Release 1.0 (commit `3efcdf9`, figures from `3236673`, `runs/release.rst`)
stays buildable from its commit; its figures stand beside 1.1's below.
The release commit `972f655` passed `make signoff SIGNOFF_FLAGS=--release`
from a fresh clone: SIGNOFF PASS, every own check passing, the same figures
(`runs/release.rst`).
The release note is
[doc/release.rst](doc/release.rst). The specification is
[doc/spec.rst](doc/spec.rst), the ports, records and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst).

## Targets and results

Each row names the run that measured it. "Sign-off" is the whole
`signoff run signoff/lka.toml` of `runs/signoff_4.rst` for 1.1 and of
`runs/signoff_3.rst` for 1.0. SRAM timing rests on the
kit's typical-only SRAM views and SRAM power on the specification's estimates,
so timing through the SRAMs, power and drop are estimates.

| target | limit | 1.1 | 1.0 | run |
|---|---|---|---|---|
| core clock `clk`, setup at SS | 670 ps, slack >= 0 | +11.9 ps (func), +544.7 ps (shift) | +12.8, +542.6 ps | sign-off slack |
| hold at FF | slack >= 0 | +2.7 ps in both modes | +8.5 ps | sign-off slack |
| fabric clock `hclk` | 2.5 ns | met in both modes | met | sign-off slack |
| cycles per block | <= 192 | 184 | 184 | sign-off bench, `test=workload` |
| 8K frame at 670 ps | <= 24,875,622 cycles | 23,908,583 | 23,908,583 | sign-off bench figures in the limits' formula |
| clock skew / slew / port skew | none / 60 ps / 5% of the period or 30 ps | 30.0 ps / 38.9 ps / 7.9 ps | 43.4 / 34.3 / 16.8 ps | sign-off clocks; `make clock-skew` reads 31.1 ps (SS) and 26.7 ps (FF) on the flow's extraction |
| outline | 1.2:1, 63% at the floorplan | 243.648 x 203.040 um (49,470 um2), 62.6% | same | sign-off goals; floorplan check |
| keep-out, pin sides, macros | as specified | clean | clean | floorplan check (`make check-floorplan`), sign-off placement and macros |
| routing | M1 to M7, no DRC | 0 router violations, 0 markers in judged rules | same | sign-off routing and drc |
| static drop | <= 3% per rail | 2.30% (VSS) | 2.31% (VSS), 1.30% (VDD) | sign-off ir, at the assumed bumps |
| static drop, bumps half a pitch off | <= 3% per rail | 2.06% worst (VDD, shifted in x and y) | same | `make ir-drop-shifted`, early check on the placed layout, which 1.1 keeps |
| Vt mix | SLVT <= 32%, RVT >= 30% | SLVT 8.4%, LVT 13.0%, RVT 78.7% | 9.3%, 11.9%, 78.8% | `make vt-mix` on the final layout |
| power on the workload | none | 194.5 mW, of which 137.1 mW SRAM | 195.8 mW | sign-off power |
| standard-cell area | none | 17,316 um2 (67.7% utilisation) | 17,565 um2 (68.2%) | sign-off placement |
| cells | about 80,000 (estimate) | 94,652 synthesized (13 of them macros), 101,893 in the routed layout | 94,652, 104,257 | sign-off size and placement |
| bench coverage | 90% lines and branches | 99.6% lines, 99.0% branches | same | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | same | sign-off mutants (`runs/mutant_reader.rst`) |
| equivalence, RTL to routed netlist | proved | proved (scan_en = 0) | proved | `make equiv`, sign-off equiv and rtl |
| scan shift | 24 balanced chains | 24 chains of 1,010 or 1,011, all shift | same | `make scan-shift` on the routed netlist |
| hold buffers | none (1.1 aimed at 1,200 or fewer) | 306 | 2,319 | `make hold-census` |

## Floorplan

![placed cells by unit](doc/lka_placed_units.png)

The picture colours each placed cell by its unit. The macros and the units
follow the data flow from the window stream at the west edge to the result
stream at the east edge. `make unit-picture` draws it from the placed layout
and copies it to `doc/`, and the floorplan section of the specification
derives the outline and gives the macro and pin positions.

## Status

The RTL is frozen at commit `b06a42c`; later RTL changes need a reason
from a report, a review or a failing test, and none was made since. The
outline is fixed at 243.648 by 203.040 um (49,470 um2), sized for 63%
starting utilisation, and the locked limits hold it.

Closed in release 1.1 (`runs/signoff_3.rst` against `runs/signoff_4.rst`,
trials in `runs/clock_tree_2.rst`):

- Clock skew, at its cause. The tree is built for skew alone, and the tree
  stage and global routing time with estimates that follow the extraction
  rules. Sign-off reads 30.0 ps (43.4 in 1.0; the aim was 30 ps or less).
  `make clock-skew` lists the arrival at every register and SRAM clock pin,
  by clock, gated and free apart, at SS and FF.
- Skew kept on purpose: each SRAM clock is hung early, until hold at its
  inputs meets the tree stage's margin as far as setup allows, because the
  SRAM views ask for 50 ps of hold. The SRAM clocks lead the mean register
  arrival by up to about 100 ps at SS; the cost matrix SRAM, whose input
  setup is tight, leads by about 1 ps.
- Hold repair. The margin is 6 ps at the tree stage and 4 ps at global
  routing (10 ps at both in 1.0), repair pads only the ends that miss, and
  the kit's RVT delay cells may pad. Hold cells 2,319 -> 306, placed cells
  104,257 -> 101,893, standard-cell area 17,565 -> 17,316 um2, workload
  power 195.8 -> 194.5 mW (clock 11.4 -> 10.5 mW).
- The ECO stage ran again with its 10 ps setup margin and 25 ps on port
  paths: 11,955 threshold steps, and for the first time a repair of a hold
  miss that its own swaps left (3 cells, `runs/signoff_4.rst`).

Closed in release 1.0: scan chains stitched along the clock tree, threshold
swaps after routing, interleaved M9 straps, `make signoff` from a clean
checkout (`runs/hold_buffers.rst`, `runs/eco_1.rst`, `runs/ir_drop.rst`).

Open points:

- Hold at FF is +2.7 ps at sign-off (8.5 ps in 1.0), and the input ports
  keep 3.3 to 12.1 ps of hold in the top run of the views: the smaller
  margins trade hold slack for cells. The routed layout entered the ECO
  stage at -1.69 ps of hold in the flow's timing, and the ECO's threshold
  swaps took one scan link to -9.87 ps before its repair; why its take-back
  rule missed that swap was not traced.
- 246 of the 306 hold cells pad the `win_tdata` inputs, whose minimum
  delay of 0 from the mean clock arrival no tree can meet; clocking the
  window ingest registers early was not tried.
- Drop and power rest on the SRAMs' estimated power, and SRAM timing on
  typical-only views. The sign-off drop is limited by the M4 to M8 stack
  over the SRAMs, not by the bump feed.
- Two mutants survive in the whole sign-off run (8 and 11): one that the
  simulator evaluates as the original design (a negative byte-select index),
  and one that changes no output.
- The reset assertion reaches five outputs through a synchroniser's clear
  pin, which no timing view covers; the integration notes give the delay.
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
| `make ci` | the test command: sign-off of the lock, design, bench, mutants and coverage, the flow at full size through the ECO stage and GDS, the floorplan and scan check, the early sign-off on the placed layout, the equivalence check of the routed netlist, the views read as a top, and the project's own checks |
| `make layout` | synthesis, floorplan, power grid, scan, placement, clock trees with the scan chains stitched along them, routing, ECO, fill, GDS, pictures, static drop and routed timing |
| `make signoff` | the whole layout from a clean checkout, the project's own checks, then `signoff run signoff/lka.toml` (`SIGNOFF_FLAGS=--record` or `--release` are passed on) |
| `make views`, `make views-read` | the hand-off views of the routed block (GDS, LEF abstract, Liberty of each mode at SS and FF, netlist, SPEF, SDC) in `build/flow/views/`, and their reading as a top would read them |
| `make eco`, `make power` | the ECO stage on the routed database, and the flow's estimate of workload power before and after it |
| `make hold-census`, `make clock-skew`, `make ir-drop-shifted`, `make unit-picture` | hold buffers by the pins they protect, clock arrivals by clock (gated and free apart) at the tree stage and on the routed layout at SS and FF, the early drop with the bumps half a pitch off, and the placement picture by unit |
| `make xcheck`, `make scan-shift`, `make vt-mix`, `make equiv` | the project's own checks, each with a `-catches` target that shows it failing on a bad input (`make clock-skew-catches` for the clock report) |

Each layout stage reads the previous stage's DEF and is redone only when the
content of its inputs changes. `make ci` (through `.ci/run`, with an empty
HOME) took 22 minutes in a fresh clone of commit `972f655`, beside a running
`make signoff`.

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

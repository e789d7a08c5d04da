# lka: lookahead frame-type engine, release 1.0

`lka` is the lookahead engine of an 8K video encoder SoC. For every 8x8 block of a
quarter-resolution luma frame it scores the block against five reference windows
(intra, four forward searches, one backward search, six bi-predicted pairs), adds
the costs into per-frame sums, flags scene cuts and picks the mini-GOP structure
with a Viterbi search over a sixteen-frame lookahead. It is one flat ASAP7 block
at 670 ps (1.493 GHz), 243.648 by 203.040 um, with 13 SRAM macros and eight SATD
lanes.

![routed layout](doc/lka_routed.png)

This is release 1.0. Its figures come from commit `3236673`, built by
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone, which ended in SIGNOFF
PASS with every own check passing (`runs/signoff_3.rst`). The release commit
`3efcdf9` then passed `make signoff SIGNOFF_FLAGS=--release` from a fresh
clone: SIGNOFF PASS, every own check passing, the same figures
(`runs/release.rst`). The release note is
[doc/release.rst](doc/release.rst). The specification is
[doc/spec.rst](doc/spec.rst), the ports, records and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst).

## Targets and results

Each row names the run that measured it. "Sign-off" is the whole
`signoff run signoff/lka.toml` of `runs/signoff_3.rst`. SRAM timing rests on the
kit's typical-only SRAM views and SRAM power on the specification's estimates,
so timing through the SRAMs, power and drop are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock `clk`, setup at SS | 670 ps, slack >= 0 | +12.8 ps (func), +542.6 ps (shift) | sign-off slack |
| hold at FF | slack >= 0 | +8.5 ps in both modes | sign-off slack |
| fabric clock `hclk` | 2.5 ns | met in both modes | sign-off slack |
| cycles per block | <= 192 | 184 | sign-off bench, `test=workload` |
| 8K frame at 670 ps | <= 24,875,622 cycles | 23,908,583 | sign-off bench figures in the limits' formula |
| clock skew / slew / port skew | none / 60 ps / 5% of the period or 30 ps | 43.4 ps / 34.3 ps / 16.8 ps | sign-off clocks |
| outline | 1.2:1, 63% at the floorplan | 243.648 x 203.040 um (49,470 um2), 62.6% | sign-off goals; floorplan check |
| keep-out, pin sides, macros | as specified | clean | floorplan check (`make check-floorplan`), sign-off placement and macros |
| routing | M1 to M7, no DRC | 0 router violations, 0 markers in judged rules | sign-off routing and drc |
| static drop | <= 3% per rail | 2.31% (VSS), 1.30% (VDD) | sign-off ir, at the assumed bumps |
| static drop, bumps half a pitch off | <= 3% per rail | 2.06% worst (VDD, shifted in x and y) | `make ir-drop-shifted`, early check |
| Vt mix | SLVT <= 32%, RVT >= 30% | SLVT 9.3%, LVT 11.9%, RVT 78.8% | `make vt-mix` on the final layout (`runs/vt_mix.rst`) |
| power on the workload | none | 195.8 mW, of which 137.1 mW SRAM | sign-off power |
| cells | about 80,000 (estimate) | 94,665 synthesized (13 of them macros), 104,257 in the routed layout | synthesis log of the freeze, sign-off placement |
| bench coverage | 90% lines and branches | 99.6% lines, 99.0% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off mutants (`runs/mutant_reader.rst`) |
| equivalence, RTL to routed netlist | proved | proved (scan_en = 0) | `make equiv`, sign-off equiv and rtl |
| scan shift | 24 balanced chains | 24 chains of 1,010 or 1,011, all shift | `make scan-shift` on the routed netlist |
| hold buffers | none | 2,319 (7,636 at the freeze) | `make hold-census` (`runs/hold_buffers.rst`) |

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

Closed since the freeze layout (`runs/signoff_2.rst` against
`runs/signoff_3.rst`):

- Hold buffers. The scan chains are stitched along the clock tree once it is
  built, which took the hold buffers from 7,636 to 2,319 and the placed cells
  from 109,193 to 104,257 (`runs/hold_buffers.rst`).
- Leakage. The ECO stage raises thresholds after routing where setup keeps
  10 ps (25 ps on port paths). It cut the standard cells' leakage by a
  quarter, but the total power by under 1%, because the SRAM views give most
  of the leakage (`runs/eco_1.rst`).
- Drop. Interleaved M9 straps feed the bank row from the VSS pads further
  south, which took the early VSS drop from 2.86% to 1.90% and the sign-off
  drop from 2.37% to 2.31% (`runs/ir_drop.rst`).
- `make signoff` runs as one command from a clean checkout, and CI runs the
  coverage check.

Open points:

- Drop and power rest on the SRAMs' estimated power, and SRAM timing on
  typical-only views. The sign-off drop is limited by the M4 to M8 stack
  over the SRAMs, not by the bump feed.
- Two mutants survive in the whole sign-off run (8 and 11): one that the
  simulator evaluates as the original design (a negative byte-select index),
  and one that changes no output.
- Clock skew rose from 29 to 43 ps. No limit applies to it. The tree
  builder saw the same sinks as at the freeze but chose smaller buffers on
  gated branches; the latest registers are window bank 5's read registers
  behind their clock gate (`runs/hold_buffers.rst`).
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
| `make hold-census`, `make ir-drop-shifted`, `make unit-picture` | hold buffers by the pins they protect, the early drop with the bumps half a pitch off, and the placement picture by unit |
| `make xcheck`, `make scan-shift`, `make vt-mix`, `make equiv` | the project's own checks, each with a `-catches` target that shows it failing on a bad input |

Each layout stage reads the previous stage's DEF and is redone only when the
content of its inputs changes. `make ci` (through `.ci/run`, with an empty
HOME) took 24 minutes in a fresh clone of commit `3efcdf9`, beside a running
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

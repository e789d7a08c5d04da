# lka: lookahead frame-type engine, releases 1.3 and 1.4 in progress

`lka` is the lookahead engine of an 8K video encoder SoC. For every 8x8 block of a
quarter-resolution luma frame it scores the block against five reference windows
(intra, four forward searches, one backward search, six bi-predicted pairs), adds
the costs into per-frame sums, flags scene cuts and picks the mini-GOP structure
with a Viterbi search over a sixteen-frame lookahead. It is one flat ASAP7 block
at 670 ps (1.493 GHz), 243.648 by 203.040 um, with 13 SRAM macros and eight SATD
lanes. A four-lane level, `lka4` (225.504 by 187.92 um, the same 13 macros),
serves the SoC's lower grades at 8K30 or 4K120.

![routed layout](doc/lka_routed.png)

The last signed-off release is 1.3 (release commit `e341460`), a metal-only
revision of release 1.2 (release commit `ea98d3c`): a SCENE_RATIO of 0 turns
scene-cut detection off, and the ID register reads version 2. The figures
of 1.3, 1.2 and 1.1 in the table below come from their record runs. Each
release builds from its own release commit; the rebuild of `e341460` gave
base and revision DEFs equal to its release run's
(`runs/metal_eco_spacing.rst`). The release note is
[doc/release.rst](doc/release.rst), which also says how a release is made.
The specification is [doc/spec.rst](doc/spec.rst), the ports, records and
registers are in [doc/interface.rst](doc/interface.rst), the review is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst).

## Work towards release 1.4

Release 1.4 rebuilds `lka` on all layers from the function of release 1.3,
with the fixes of the review of releases 1.2 and 1.3 (rows R-1.3-a to
R-1.3-f in [doc/design_review.rst](doc/design_review.rst)), and adds the
four-lane level `lka4`. It is not released. The figures of this section come
from the layouts that commit `9121351` builds: `.ci/run` in a fresh clone of
that commit, with an empty HOME, passed in 32 minutes beside a sign-off
run, and its final DEFs of both levels are equal by SHA-256 to the ones that
were signed off. Later commits change only documents and records; at
commit `9d2d7d3` a whole `signoff run` of each level without `--record`
compared the figures with the committed record rows and ended in SIGNOFF
PASS (29 checks passed on each).

- `lka`, rebuilt: `signoff run signoff/lka.toml --record` ended in
  **SIGNOFF PASS** (`runs/signoff_8.rst`). Setup +11.3 ps at SS, hold
  +8.6 ps at FF (1.3: +4.8), skew 27.3 ps, SRAM clock pins 31.6 to 39.0 ps
  at SS (1.3: up to 342 ps), 522 hold buffers, 95,083 synthesized and
  104,969 placed cells, 17,557 um2 (68.2%), 194.6 mW, drop 2.31%, Vt 7.7%
  SLVT and 79.0% RVT.
- `lka4`: `signoff run signoff/lka4.toml --record` ended in **SIGNOFF PASS**
  (`runs/signoff_lka4_2.rst`). Setup +13.2 ps at SS, hold +8.3 ps at FF,
  skew 43.4 ps, SRAM clock pins 31.6 to 33.0 ps at SS, 200 hold buffers,
  68,277 synthesized and 76,343 placed cells, 12,987 um2 (68.6%),
  177.8 mW, drop 2.37%, Vt 5.7% SLVT and 83.7% RVT, mutants 27 of 30 and
  20 of 20. Its first whole run failed on a missing port buffer
  (`runs/signoff_lka4_1.rst`).
- `rtl/` and `tb/` hold release 1.3's function and build both levels
  (`LEVEL=lka` or `LEVEL=lka4`, each in `build/LEVEL/`). The RTL's
  assertions wait for their domain's first reset, so every bench run passes
  under the simulator; the synthesized netlist of `lka` is byte-identical to
  the one before.
- The SRAM clocks hang on buffer chains held to the tree's 42 ps aim, and
  `make macro-slew` holds every macro pin's transition to its Liberty limit
  at SS and FF (R-1.3-f); the flow's routed extraction takes the platform's
  via resistance and agrees with sign-off's within 2% (R-1.3-e). The
  metal-only stage checks new wire against the clock nets' double spacing
  (R-1.3-c), and the release procedure asks for CI in a fresh clone before a
  commit is named (R-1.3-d).
- Each repairing stage keeps every port's buffer (`lka4`'s first sign-off
  failed on `win_tdata[2]`, whose load setup repair had moved onto the
  port).
- `lka4`: 68,277 synthesized cells against the estimate of about 70,000;
  312 cycles a block, 136 a row change and 2,055 of fill, so an 8K30 frame
  takes 40,473,839 cycles (limit 49,751,243) and a 4K120 frame 10,129,079
  (limit 12,437,810). Its floorplan is its own (`flow/floorplan_lka4.tcl`,
  the specification's floorplan section): outline 225.504 x 187.92 um
  (42,377 um2) from 63% starting utilisation, which is to be locked as its
  outline goal.
- `lka4` clocks its window-ingest skid registers from an early branch,
  tapped where hold at FF from the pins and from the registers to their
  loads is best balanced: 200 hold buffers (307 without the branch), none
  behind `win_tdata`, input setup +27.6 ps at SS
  (`runs/early_clock_lka4.rst`). `lka` does not use the branch yet, and 264
  of its 522 hold buffers sit behind `win_tdata`.

Open for release 1.4: the lock of `lka4`'s outline goal, the hand-off views
and integration notes of both levels (`doc/integration.rst` still gives
release 1.1's figures), and the release itself.

![routed layout of lka4](doc/lka4_routed.png)

## Targets and results

The table gives the released figures; those of release 1.4's work on both
levels are in the section above, in `runs/signoff_8.rst` (against 1.3) and
in `runs/signoff_lka4_2.rst`. Each row names the run that measured it.
"Sign-off" is the whole
`signoff run signoff/lka_eco.toml` of `runs/signoff_6.rst` for 1.3, and the
whole `signoff run signoff/lka.toml` of `runs/signoff_5.rst` for 1.2 and of
`runs/signoff_4.rst` for 1.1. SRAM timing rests on the
kit's typical-only SRAM views and SRAM power on the specification's estimates,
so timing through the SRAMs, power and drop are estimates.

| target | limit | 1.3 | 1.2 | 1.1 | run |
|---|---|---|---|---|---|
| core clock `clk`, setup at SS | 670 ps, slack >= 0 | +11.7 ps (func), +542.9 ps (shift); changed paths +129.6 ps | +11.7 ps (func), +542.9 ps (shift) | +11.9, +544.7 ps | sign-off slack |
| hold at FF | slack >= 0 | +4.8 ps in both modes; changed paths +46.0 ps or more | +4.8 ps in both modes | +2.7 ps | sign-off slack |
| fabric clock `hclk` | 2.5 ns | met in both modes | met | met | sign-off slack |
| cycles per block | <= 192 | 184 | 184 | 184 | sign-off bench, `test=workload` |
| 8K frame at 670 ps | <= 24,875,622 cycles | 23,908,583 | 23,908,583 | 23,908,583 | sign-off bench figures in the limits' formula |
| scene cuts at SCENE_RATIO 0 | none, ID version 2 (release 1.3) | none, version 2 | cuts, version 1 | cuts, version 1 | sign-off bench `test=scenecut`, on the RTL and the routed netlist (gatesim) |
| clock skew / slew / port skew | none / 60 ps / 5% of the period or 30 ps | 31.8 ps / 38.5 ps / 9.1 ps | 31.8 ps / 38.5 ps / 9.0 ps | 30.0 / 38.9 / 7.9 ps | sign-off clocks |
| outline | 1.2:1, 63% at the floorplan | 243.648 x 203.040 um (49,470 um2), 62.6% | same | same | sign-off goals; floorplan check |
| keep-out, pin sides, macros | as specified | clean | clean | clean | floorplan check, sign-off placement and macros |
| pins on a top's tracks | on the kit's track grid | 532 of 532 | 532 of 532 | 532 of 532 (not checked then) | `make check-pins` |
| routing | M1 to M7, no DRC | 0 violations, 0 markers in judged rules | same | same | sign-off routing and drc |
| masks kept from the base | base layers and all unchanged layers | base layers, fill, V4 and M5 to M9 as in 1.2 | n/a | n/a | sign-off frozen, `make metal-eco-check` |
| static drop | <= 3% per rail | 2.31% (VSS) | 2.31% (VSS) | 2.30% (VSS) | sign-off ir, at the assumed bumps |
| Vt mix | SLVT <= 32%, RVT >= 30% | SLVT 8.1%, LVT 13.1%, RVT 78.8% | same | 8.4%, 13.0%, 78.7% | `make vt-mix` on the final layout |
| power on the workload | none | 194.9 mW; 1.808 mW leakage | 194.9 mW; 1.808 mW leakage | 194.5 mW; 1.809 mW | sign-off power |
| standard-cell area | none | 17,571 um2 with the spares (68.2%) | same | 17,316 um2 (67.7%) | sign-off placement |
| spare cells | 1 to 2% of the standard-cell area | 2,442 in 111 groups, 12 of them used | 2,442 in 111 groups, 218.5 um2 (1.24%), each type within 17.5 um (limit 20 um) | none | `make check-spares` |
| cells | about 80,000 (estimate) | 95,083 synthesized from the patched RTL, 104,911 placed | 94,652 synthesized, 104,911 placed | 94,652, 101,893 | sign-off size and placement |
| bench coverage | 90% lines and branches | 99.6%, 99.0% | 99.6%, 99.0% | same | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | same | sign-off mutants |
| equivalence, RTL to routed netlist | proved | proved against the patched RTL (scan_en = 0) | proved | proved | `make equiv`, sign-off equiv and rtl |
| scan shift | 24 balanced chains | 24 chains, all shift | same | same | `make scan-shift` on the routed netlist |
| hold buffers | none | 510 | 510 | 306 | `make hold-census` |

## Floorplan

![placed cells by unit](doc/lka_placed_units.png)

The picture colours each placed cell by its unit. The macros and the units
follow the data flow from the window stream at the west edge to the result
stream at the east edge. `make unit-picture` draws it from the placed layout
and copies it to `doc/`, and the floorplan section of the specification
derives the outline and gives the macro and pin positions.

## Status

The RTL was frozen at commit `b06a42c`, and release 1.2 builds from its
release commit. Release 1.3's change, asked for by the encoder's firmware,
was made as a metal-only ECO and is now folded into `rtl/` and `tb/`. The
outline of `lka` is fixed at 243.648 by 203.040 um (49,470 um2), sized for
63% starting utilisation, and the locked limits hold it.

Closed in release 1.3 (`runs/signoff_6.rst`, `doc/release.rst`):

- The firmware change, as a design change first: specification, interface
  and integration notes, reference model, RTL (one term of the cut decision
  and the ID constant, no new register), an assertion that no frame starts
  during a frame's end (`make bench-sim-catches` shows it failing without
  that interlock), and testbench cases for real cuts under ratio 0, ratio
  0x0001, commits between frames and a commit swept across a FRAME record.
- The change on the routed 1.2 database (`make eco-layout`): 12 spare cells,
  40 nets, 387 um of wire on M2 to M4, routed on a scratch copy that holds
  every other net fixed. `make metal-eco-check` finds the same cells in the
  same places and only the changed nets rewired, on M1 to M4 and V1 to V3,
  and `make metal-eco-check-catches` sees it fail on a moved cell and a
  rewired net. Sign-off's `frozen` keeps ports, placement, base layers,
  clock tree, pins, pin order, outline and V4 to M9 against the 1.2
  database, and its fault that moves one base cell fails it.
- The revision is proved equal to the resynthesised patched RTL and matches
  it in the rtl check; the bench, the new cases included, passes on its
  routed netlist (gatesim).

Closed in release 1.2 (`runs/signoff_4.rst` against `runs/signoff_5.rst`,
review rows R-1.1-a to R-1.1-e in `doc/design_review.rst`):

- Spare cells. A stage after global placement puts 111 groups of 22 RVT
  cells on a 21.6 um grid, two in each tile that holds control registers,
  fixed, inputs tied, outputs open and out of the scan chains. `make
  check-spares` holds the routed layout to the stage's plan and measures the
  reach to each type; `make check-spares-catches` removes a group and sees
  it fail. The integration notes say how a change uses them, the spare
  flip-flop's clock included.
- Hold. The ECO stage reads its budgets on the extracted wires, takes back
  only swaps that move a clock, and pads every end under 7 ps at FF; global
  routing reports every scene and repairs hold last, to 8 ps. Shift takes
  10 ps more hold uncertainty between `hclk` and `clk` for a top whose two
  clock trees share no path (`make flat-top`, `runs/flat_top.rst`). Sign-off
  hold +4.8 ps at FF with 510 hold cells.
- The timing views carry the block's derates on every arc and are held to
  the netlist timed alone within 2 ps by `make views-read`.
- Every pin lies on its layer's track grid as a top sees it (`make
  check-pins`), and the integration notes give the origin grid.

Closed in release 1.1: clock skew at its cause (30.0 ps), SRAM clocks hung
for their input hold, hold repair with delay cells (`runs/clock_tree_2.rst`).
Closed in release 1.0: scan chains stitched along the clock tree, threshold
swaps after routing, interleaved M9 straps, `make signoff` from a clean
checkout (`runs/hold_buffers.rst`, `runs/eco_1.rst`, `runs/ir_drop.rst`).

Open points:

- In release 1.3, hold at FF is +4.8 ps at sign-off, at one SRAM input that
  sign-off reads 2.5 ps below the flow's own extraction. The 1.4 rebuild
  reads +8.6 ps (`runs/signoff_8.rst`). The flat run in a test top read the
  ends within one clock as alone, so the margin holds inside a top.
- Clock skew is 31.8 ps at sign-off in 1.2 (30.0 in 1.1). `make
  clock-skew` on the layouts rebuilt from `972f655` and `e341460` reads the
  spread of the register clocks on the flow's extraction as 31.1 and
  31.8 ps at SS, and 26.7 and 31.2 ps at FF. At FF the early end moved from
  lane 0 and bank 5's port gate (184.1 ps) to the leaves under lane 5's
  top gate (180.4 ps), and the late end from the leaves of bank 5, entry 1
  (210.9 ps) to a leaf of four registers under bank 0's port gate
  (211.7 ps) and a free leaf of 52 registers in the search control
  (210.2 ps). The tree is built anew on the placement that the spares
  stage changes, and its leaves fall differently; no change to the tree
  stage was tried, since the skew has no limit and setup and hold are met.
- The metal-only change's router sees the base wires as fixed shapes without
  their non-default rules. `make metal-eco-check` now measures the new wire
  against them and found none within the rule on release 1.3; the router
  itself is unchanged.
- 278 of release 1.2's 510 hold cells pad functional inputs, mostly
  `win_tdata`. `lka4` now clocks its window-ingest skid registers early;
  `lka` does not yet.
- Drop and power rest on the SRAMs' estimated power, and SRAM timing on
  typical-only views. The sign-off drop is limited by the M4 to M8 stack
  over the SRAMs, not by the bump feed.
- Two mutants survive in the whole sign-off run (8 and 11): one that the
  simulator evaluates as the original design (a negative byte-select index),
  and one that changes no output.
- The reset assertion reaches five outputs through a synchroniser's clear
  pin, which no timing view covers; the integration notes give the delay.
- `lka` stays at the planned eight lanes. Six lanes would come nearer the
  estimated 80,000 cells but take 232 cycles a block, which misses the 8K60
  frame time (see `runs/trial_synthesis.rst`). `lka4` has four.
- Mutants on `lka4`'s RTL: 27 of 30 and 20 of 20 with its new tests; of
  the three survivors, one (a pair sum's bit 0 stuck at 0) changes no
  output because both terms have the same parity, and two rely on inputs
  that stay stable between load and use, which was read from the RTL and
  not proved.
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
| `make ci` | the test command, for `lka` and `lka4` side by side: sign-off of the lock, design, bench, mutants and coverage, the flow at full size through the ECO stage and GDS, the floorplan and scan check, the early sign-off on the placed layout, the equivalence check of the routed netlist, the views read as a top and the project's own checks |
| `make layout`, `make LEVEL=lka4 layout` | for the level named (`lka` by default), in `build/LEVEL/`: synthesis, floorplan, power grid, scan, placement, clock trees with the scan chains stitched along them, routing, ECO, fill, GDS, pictures, static drop and routed timing |
| `make signoff` | each level in turn from a clean build: its layout, its own checks and `signoff run signoff/LEVEL.toml` (`SIGNOFF_FLAGS=--record` or `--release` are passed on) |
| `make eco-sources`, `make eco-synth`, `make eco-layout`, `make eco-checks`, `make eco-picture`, `make signoff-eco` | a late change made metal-only, as release 1.3 was: the sources with `eco/*.patch` applied, their synthesis, the change file in `eco/` made on the routed base, the revision's own checks and picture, and its sign-off with `signoff/lka_eco.toml`; no change is pending, and these ask for a change file |
| `make views`, `make views-read` | the hand-off views of the routed block (GDS, LEF abstract, Liberty of each mode at SS and FF, netlist, SPEF, SDC) in `build/LEVEL/flow/views/`, and their reading as a top would read them |
| `make eco`, `make power` | the ECO stage on the routed database, and the flow's estimate of workload power before and after it |
| `make hold-census`, `make clock-skew`, `make ir-drop-shifted`, `make unit-picture` | hold buffers by the pins they protect, clock arrivals by clock (gated and free apart) at the tree stage and on the routed layout at SS and FF, the early drop with the bumps half a pitch off, and the placement picture by unit |
| `make check-spares`, `make check-pins`, `make flat-top` | the spare groups of the routed layout against their plan and their reach, the pins against a top's routing tracks, and the routed netlist timed flat in a test top with its own clock trees |
| `make xcheck`, `make scan-shift`, `make vt-mix`, `make equiv` | the project's own checks, each with a `-catches` target that shows it failing on a bad input (`make clock-skew-catches` for the clock report) |

Each layout stage reads the previous stage's DEF and is redone only when the
content of its inputs changes. `make ci` (through `.ci/run`, with an empty
HOME) ran both levels side by side and passed in 32 minutes in a fresh clone
of commit `9121351`, beside a whole sign-off run of `lka4`. The release commits `ea98d3c` (1.2) and
`e341460` (1.3) fail it at `make clock-skew-catches`, whose bad case took a
spare flip-flop; `9eece1d` mends that test alone.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the four SRAM macros |
| `tb/` | the testbench and the reference model |
| `tests/` | the X-check testbench and the bad inputs of the own checks |
| `eco/` | not in the tree while no late change is pending: a metal-only change puts its patch of the RTL and tests and its change list on the spare cells here |
| `constraints/` | the SDC of the functional and the scan-shift mode |
| `flow/` | the layout stages and their settings |
| `scripts/` | the schedule table generator and the own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and the records of the runs that decided something |
| `doc/` | the specification, interface, design review and integration notes |

# lka: lookahead frame-type engine

`lka` is the lookahead engine of an 8K video encoder SoC. For every 8x8 block
of a quarter-resolution luma frame it scores the block against five reference
windows, adds the costs into per-frame sums, flags scene cuts and picks the
mini-GOP structure with a Viterbi search over a sixteen-frame lookahead. It is
hardened as one flat ASAP7 block at 670 ps (1.493 GHz) with 13 SRAM macros, at
two levels built from the same RTL in `rtl/`. Both have the same ports, records
and registers, and only the lane field of the ID register differs.

| level | top | lanes | outline | frame rate | ID |
|---|---|---|---|---|---|
| `lka` | `rtl/lka.v` | 8 | 243.648 x 203.040 um | 8K60 | `0x4C4B0208` |
| `lka4` | `rtl/lka4.v` | 4 | 225.504 x 187.92 um | 8K30 or 4K120 | `0x4C4B0204` |

<img src="doc/lka_routed.png" width="360" alt="routed layout of lka">

The routed release layout of `lka`, as `make layout` draws it (`flow/images.tcl`)
in the release run of commit `989adba`; `doc/lka4_routed.png` is `lka4`'s.

The macros and units follow the data flow from the window stream at the west
edge to the result stream at the east edge. The specification with the floorplan and clocking of both levels is
[doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the runs in
[runs/README.rst](runs/README.rst). [doc/release.rst](doc/release.rst) gives
every release with its figures and says how a release is made.

## Release 1.4

Release 1.4 rebuilds `lka` on all layers from the function of release 1.3,
with the fixes of the review rows R-1.3-a to R-1.3-f, and adds `lka4`. It
changes no function. Its release commit is `989adba`: the release run,
`make signoff SIGNOFF_FLAGS=--release` from a fresh clone of it with an
empty build folder, ended in SIGNOFF PASS on both levels with the recorded
figures matched and every own check passing (`runs/release.rst`), and
`.ci/run` passed on it in 30.6 minutes.

The table holds the targets against the figures of the release run, which
equal those of the record runs (`runs/signoff_9.rst`). The release layouts
are those that commit `34e62ce` first built, with the early ingest branch on
both levels and the `hclk` delay chain at its pin.
Timing through the SRAMs rests on the kit's typical-only SRAM views and SRAM
power on the specification's estimates, so those slacks, power and drop are
estimates.

| figure | target | lka 1.4 | lka4 1.4 |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 checks, record 19 of 19) | SIGNOFF PASS (29 checks, record 20 of 20) |
| clock period, `clk` | 670 ps (`hclk` 2.5 ns, both 10 ns in scan shift) | 670 ps | 670 ps |
| setup slack at SS, func / shift | >= 0 with 5% OCV and the port budgets (`win_*` 270 ps, `res_*` 335 ps, AHB 1.1 ns) | +12.2 / +518.7 ps | +13.7 / +556.5 ps |
| hold slack at FF, func / shift | >= 0 | +6.2 / +6.2 ps | +6.7 / +6.6 ps |
| port skew | 5% of the period or 30 ps | 9.8 ps | 11.4 ps |
| clock slew at registers | 60 ps | 37.3 ps | 39.2 ps |
| clock skew | none | 52.1 ps (early branch counted) | 45.3 ps (early branch counted) |
| SRAM clock pin slew at SS | SRAM Liberty limit, 227 ps | 31.6 to 39.0 ps | 31.6 to 33.1 ps |
| die area | 1.2:1 from 63% starting utilisation; 49,470 to 49,471 um2 (`lka`), 42,376 to 42,377 um2 (`lka4`) | 49,470.3 um2 | 42,376.7 um2 |
| standard-cell area | none | 17,532 um2 | 13,028 um2 |
| cells synthesized / placed | about 80,000 at eight lanes (estimate) | 95,083 / 104,638 | 68,277 / 76,293 |
| workload power, clock, leakage | none | 194.8, 10.7, 1.808 mW | 178.1, 8.3, 1.769 mW |
| static drop | 3% per rail | 2.31% | 2.37% |
| Vt mix, SLVT / LVT / RVT | SLVT <= 32%, RVT >= 30% | 8.0 / 13.2 / 78.7% | 7.8 / 7.4 / 84.8% |
| cycles per block | 192 (`lka`), 384 (`lka4`) | 184 | 312 |
| cycles of an 8K frame | 24,875,622 for 8K60 (`lka`), 49,751,243 for 8K30 (`lka4`) | 23,908,583 | 40,473,839 |
| cycles of a 4K frame | 12,437,810 for 4K120 (`lka4`) | not measured | 10,129,079 |
| coverage, lines / branches | 90% / 90% | 99.6 / 99.1% | 99.6 / 99.1% |
| mutants caught, all / control | 85% of 30 / 70% of 20 | 28 of 30 / 20 of 20 | 27 of 30 / 20 of 20 |
| hold buffers | none | 270 | 174 |
| own checks of `make signoff` on the same layout | pass | passed | passed |

Closed for release 1.4: the review rows R-1.3-a to R-1.3-f and R-1.4-a
to R-1.4-f (R-1.4-c with a reason and no fix), the record and
release runs of both levels ending in SIGNOFF PASS, CI within 32 minutes, the lock
of the `lka4` outline goal, and the hand-off views and integration notes of
both levels. The release note gives the changes and compares the figures
with release 1.3. Open in release 1.4:

- The surviving mutants. On `lka`, the simulator evaluates 8 as the original
  design and 11 changes no output. On `lka4`, 2 and 24 are equivalent under
  assertions that run in every bench run (`runs/mutants_lka4.rst`) and 26
  changes no output. The assertions hold over the bench runs, and are not
  proved.
- The reset assertion reaches five outputs through a synchroniser's clear
  pin, which no timing view covers. The integration notes give the delay.
- The layout tool's extraction reads about 17% more capacitance than
  sign-off's (median over nets), and no setting of it correlates within 5%
  on every class of net (`runs/extraction_1.rst`).
- CI takes 30.6 minutes on the release commit, within the 32 that the
  release allows and above the requirements' aim of 30.
- `lka` has more cells than the estimate of about 80,000. Six lanes would
  take 232 cycles a block and miss the 8K60 frame time
  (`runs/trial_synthesis.rst`).

## Tools

You need the installed `signoff` command, which is the project's sign-off, and
only its verdict SIGNOFF PASS is signed off. You also need the ASAP7 platform
of the OpenROAD flow scripts in `$FLOW_HOME`, Verilator, Yosys, KLayout,
OpenROAD, Python 3 and the tools that [tools/README.rst](tools/README.rst)
lists with their versions and the step that each one runs.

## Using the repository

The test command is `make ci`, which `.ci/run` calls from an empty build
folder. Every target takes `LEVEL=lka` (the default) or `LEVEL=lka4` and
builds in `build/LEVEL/`, which may be a link to a roomy folder.

| command | what it does |
|---|---|
| `make ci` | both levels side by side: `make signoff-sources` (sign-off of the lock, design, bench, mutants and coverage), the layout through GDS, `make early` (the early sign-off on the placed layout), the floorplan, route, equivalence, X-check, scan, Vt mix, view, macro slew, spare and pin checks with their `-catches` cases, and every bench run under the simulator |
| `make signoff` | each level from a clean build: its layout, its own checks and `signoff run signoff/LEVEL.toml` (`SIGNOFF_FLAGS=--record` or `--release` are passed on) |
| `make layout` | synthesis, floorplan, power grid, scan, placement, spares, clock trees, routing, ECO, fill, GDS, pictures, static drop, routed timing and clock skew |
| `make views`, `make views-read` | the hand-off views (GDS, LEF abstract, Liberty of each mode at SS and FF, netlist, SPEF, SDC) in `build/LEVEL/flow/views/`, and their reading as a top would read them |
| `make vt-mix`, `make hold-census`, `make clock-skew`, `make macro-slew` | Vt mix by instance count, hold buffers by the pins they protect, clock arrivals by clock at SS and FF, and every macro pin's transition against its Liberty limit |
| `make route-check`, `make check-floorplan`, `make check-spares`, `make check-pins` | the routed layout's violations and slack against `signoff/pending`, the floorplan and scan targets, the spare groups, and the pins against a top's tracks |
| `make xcheck`, `make scan-shift`, `make equiv`, `make bench-sim` | the reset X-check, scan shift through every chain, equivalence of the routed netlist, and every bench run under the simulator with live assertions |
| `make flat-top`, `make eco`, `make power`, `make ir-drop-shifted`, `make unit-picture` | the routed netlist timed flat in a test top with its own clock trees, the ECO stage, workload power before and after it, the drop with the bumps half a pitch off, and the placement picture by unit |
| `make eco-sources`, `make eco-layout`, `make eco-checks`, `make signoff-eco` | a late change made metal-only, as release 1.3 was, from a change file in `eco/` |

Each own check has a `-catches` target that shows it failing on a bad input
(`make vt-mix-catches`, for example). Each layout stage reads the previous
stage's DEF and runs again only when the content of its inputs changes.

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
in the release run of commit `92eea65`; `doc/lka4_routed.png` is `lka4`'s.

The macros and units follow the data flow from the window stream at the west
edge to the result stream at the east edge. The specification with the floorplan and clocking of both levels is
[doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the runs in
[runs/README.rst](runs/README.rst). [doc/release.rst](doc/release.rst) gives
every release with its figures and says how a release is made.

## Release 1.5

Release 1.5 mends four faults at the crossings between the window stream,
the core and the bus side (review rows R-1.4-g to R-1.4-j) and lays both
levels out again from the mended RTL of commit `d835d3d`. After a stream
error the window port drops every beat, the cycle of `frame_start` counts as
busy for a context access and a flush, a refused context access crosses on a
synchronised level of its own, and the context request's direction and
address take no reset. It adds no function. Its release commit is `92eea65`: the
release run, `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of it
with an empty build folder, ended in SIGNOFF PASS on both levels with the
recorded figures matched and every own check passing (`runs/release.rst`),
and `.ci/run` passed on it in 37.0 minutes beside the release run's last
sign-off.

The table holds the targets against the figures of the record runs
(`runs/signoff_10.rst`), which the release run repeated exactly.
Timing through the SRAMs rests on the kit's typical-only SRAM views and SRAM
power on the specification's estimates, so those slacks, power and drop are
estimates.

| figure | target | lka 1.5 | lka4 1.5 |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 checks, record 19 of 19) | SIGNOFF PASS (29 checks, record 20 of 20) |
| clock period, `clk` | 670 ps (`hclk` 2.5 ns, both 10 ns in scan shift) | 670 ps | 670 ps |
| setup slack at SS, func / shift | >= 0 with 5% OCV and the port budgets (`win_*` 270 ps, `res_*` 335 ps, AHB 1.1 ns) | +11.5 / +469.7 ps | +12.3 / +567.3 ps |
| hold slack at FF, func / shift | >= 0 | +4.8 / +4.8 ps | +8.0 / +7.0 ps |
| port skew | 5% of the period or 30 ps | 9.7 ps | 12.0 ps |
| clock slew at registers | 60 ps | 41.5 ps | 39.0 ps |
| clock skew | none | 44.0 ps (early branch counted) | 36.0 ps (early branch counted) |
| SRAM clock pin slew at SS | SRAM Liberty limit, 227 ps | 31.7 to 37.4 ps | 31.6 to 38.4 ps |
| die area | 1.2:1 from 63% starting utilisation; 49,470 to 49,471 um2 (`lka`), 42,376 to 42,377 um2 (`lka4`) | 49,470.3 um2 | 42,376.7 um2 |
| standard-cell area | none | 17,687 um2 | 12,916 um2 |
| cells synthesized / placed | about 80,000 at eight lanes (estimate) | 95,181 / 105,857 | 67,490 / 75,674 |
| workload power, clock, leakage | none | 195.6, 10.7, 1.810 mW | 177.9, 8.5, 1.768 mW |
| static drop | 3% per rail | 2.30% | 2.35% |
| Vt mix, SLVT / LVT / RVT | SLVT <= 32%, RVT >= 30% | 8.0 / 12.0 / 80.0% | 7.9 / 9.1 / 83.0% |
| cycles per block | 192 (`lka`), 384 (`lka4`) | 184 | 312 |
| cycles of an 8K frame (sign-off's formula; worst legal order in `doc/spec.rst`) | 24,875,622 for 8K60 (`lka`), 49,751,243 for 8K30 (`lka4`) | 23,908,583 (23,885,423) | 40,473,839 (40,474,351) |
| cycles of a 4K frame | 12,437,810 for 4K120 (`lka4`) | not measured | 10,129,079 (10,129,591) |
| coverage, lines / branches | 90% / 90% | 99.6 / 99.1% | 99.6 / 99.1% |
| mutants caught, all / control | 85% of 30 / 70% of 20 | 28 of 30 / 19 of 20 | 26 of 30 / 20 of 20 |
| hold buffers | none | 569 | 334 |
| own checks of `make signoff` on the same layout | pass | passed | passed |

Closed for release 1.5: the review rows R-1.4-g to R-1.4-j, with a bench
case for each of the first three in the runs `core_reset`, `config` and
`both_resets,seed=3` (each fails on the RTL before its mend), and the whole
sign-off of both levels on the mended RTL. The release note gives the changes
and compares the figures with release 1.4. Open in release 1.5:

- Hold at FF on `lka` is +4.8 ps, below the review's aim of +6 ps (release
  1.4 had +6.2 ps). This layout's `clk` tree spreads 49.6 ps at SS where
  release 1.4's spread 28.3 ps, and its hold buffers rose from 270 to 569,
  359 of them on scan inputs. On `lka4`, 79 hold buffers stand behind
  `win_tdata` again (none in release 1.4).
- The surviving mutants. On `lka`, the simulator evaluates 8 as the
  original design and 11 changes no output. The sign-off of the new layout
  left a third, 95 (the `!flush_pending` term of the core's idle test stuck
  at 1), which a check added in commit `3d5799b` catches: 20 of 20 control
  mutants at that commit (`runs/signoff_10.rst`). On `lka4`, 2 and 24 are
  equivalent under assertions that run in every bench run
  (`runs/mutants_lka4.rst`), and 6 (the port tracker's ROW count) and 27
  change no output. The assertions hold over the bench runs, and are not
  proved.
- A context request still high when the core leaves a reset is not served
  again only because the reset lasts at least 10 ns (review row R-1.4-i). No
  test shows it, and the bus-reset case of R-1.4-j rests on reasoning, since
  RTL simulation cannot split flip-flops.
- `make views-read` now lets a model read up to a thousandth of the slack
  worse than the block, after the shift model of `lka` read 2.9 ps worse on
  6.5 ns of slack (`runs/signoff_10.rst`). No bad input exercises that bound.
- The reset assertion reaches five outputs through a synchroniser's clear
  pin, which no timing view covers. The integration notes give the delay.
- The layout tool's extraction reads about 17% more capacitance than
  sign-off's (median over nets), and no setting of it correlates within 5%
  on every class of net (`runs/extraction_1.rst`).
- CI took 37.0 minutes on the release commit, started beside a sign-off
  run, and 34.8 minutes on `5e13ade` beside two. It was not timed alone on
  this release; release 1.4's took 30.6 minutes alone, against the
  requirements' aim of 30.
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
| `make eco-sources`, `make eco-layout`, `make eco-checks`, `make signoff-eco` | a late change made metal-only, as release 1.3 was, from a change file in `eco/`; release 1.3's own change and `signoff/lka_eco.toml` run at its release commit `e341460` |

Each own check has a `-catches` target that shows it failing on a bad input
(`make vt-mix-catches`, for example). Each layout stage reads the previous
stage's DEF and runs again only when the content of its inputs changes.

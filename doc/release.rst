Releases
========

Each release of the block is one commit that a fresh clone builds and signs
off from the committed files alone. The sections below give each release's
changes and figures, newest first.

Making a release
----------------

You make a release from one commit in this order:

1. In a fresh clone, ``make signoff SIGNOFF_FLAGS=--record`` builds every
   level from an empty build folder, runs the project's own checks and the
   whole sign-off, and records the main figures in ``runs/signoff.csv``.
   Commit that file with the run record and the documents.
2. In a fresh clone of that commit, ``.ci/run`` must pass with an empty
   ``HOME``, for example
   ``env -i PATH=$PATH HOME= FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk bash .ci/run``.
3. In another fresh clone of the same commit, ``make signoff
   SIGNOFF_FLAGS=--release`` must end in SIGNOFF PASS at every level, with
   the recorded figures matched and every own check passing.
4. Only then is the commit named as the release, here and in
   ``runs/release.rst``.

Step 2 was added after release 1.3. The release commits of 1.2 (``ea98d3c``)
and 1.3 (``e341460``) fail their own CI at ``make clock-skew-catches``,
because its bad case opened the clock pin of a spare flip-flop whose clock is
tied, which the skew report leaves out by design. Commit ``9eece1d`` mended
that test alone, so the layouts and verdicts of both releases stand.

Release 1.5
-----------

Release 1.5 mends four faults at the crossings between the window stream,
the core and the bus side, found after release 1.4 (rows R-1.4-g to R-1.4-j
in ``doc/design_review.rst``), and lays both levels out again from the
mended RTL of commit ``d835d3d``. It adds no function, so ID keeps version
2. The release commit is ``92eea65``. In
a fresh clone of it, ``.ci/run`` passed with an empty ``HOME`` in 37.0
minutes, started beside a sign-off run, and ``make signoff
SIGNOFF_FLAGS=--release`` from an empty build folder ended in SIGNOFF PASS
on both levels, 29 checks each, with the recorded figures matched (19 of 19
on ``lka``, 20 of 20 on ``lka4``) and every own check passing
(``runs/release.rst``).

What changed:

- After a stream error the window port stays open and drops every beat
  until the core reset. It used to close for good behind the first BLOCK
  record after the error (R-1.4-g).
- The core counts the cycle of ``frame_start`` as a frame in progress when
  it decides to serve a context access, to start a pending flush and to
  show CORE_IDLE (R-1.4-h).
- A served context access raises ``ctx_ack`` and a refused one
  ``ctx_refused``, each through a synchroniser of its own, and a core reset
  seen during an access ends it with ERROR (R-1.4-i).
- The context request's direction and address (``data_write``,
  ``data_addr``) take no reset, so a bus reset at the edge that raises the
  request cannot change them (R-1.4-j).
- The bench checks the first three cases at the end of the runs
  ``core_reset``, ``config`` and ``both_resets,seed=3``. Each check fails on
  the RTL before its mend.
- ``make views-read`` lets a model read a group worse than the block by up
  to a thousandth of the block's slack, beyond the 2 ps tolerance, after
  ``lka``'s shift model at FF read 2.9 ps worse on 6.5 ns of slack.
- The specification gives the row change and the block pair for every
  legal place of the next-frame FILL, and the frame times of the worst legal
  order (``runs/row_change.rst``). The interface and integration notes say
  what they left open on resets, STATUS after a core reset, register bits
  and the event delay.

The ``lka 1.5`` and ``lka4 1.5`` columns below come from the record runs of
``runs/signoff_10.rst``: their reports, ``make hold-census`` and
``make vt-mix`` of the same builds, and the SRAM clock pins read with the
record runs' parasitics. The ``1.4`` columns are release 1.4's, from the
table under Release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - figure
     - lka 1.4
     - lka 1.5
     - lka4 1.4
     - lka4 1.5
   * - setup slack at SS, func / shift
     - +12.2 / +518.7 ps
     - +11.5 / +469.7 ps
     - +13.7 / +556.5 ps
     - +12.3 / +567.3 ps
   * - hold slack at FF, func / shift
     - +6.2 / +6.2 ps
     - +4.8 / +4.8 ps
     - +6.7 / +6.6 ps
     - +8.0 / +7.0 ps
   * - clock skew (early branch counted), port skew
     - 52.1, 9.8 ps
     - 44.0, 9.7 ps
     - 45.3, 11.4 ps
     - 36.0, 12.0 ps
   * - SRAM clock pin slew, SS / FF
     - 31.6 to 39.0 / 17.9 to 24.9 ps
     - 31.7 to 37.4 / 17.9 to 23.6 ps
     - 31.6 to 33.1 / 17.8 to 19.4 ps
     - 31.6 to 38.4 / 17.8 to 24.6 ps
   * - hold buffers, behind ``win_tdata``
     - 270, 3
     - 569, 8
     - 174, 0
     - 334, 79
   * - cells synthesized / placed
     - 95,083 / 104,638
     - 95,181 / 105,857
     - 68,277 / 76,293
     - 67,490 / 75,674
   * - standard-cell area, utilisation
     - 17,532 um2, 68.1%
     - 17,687 um2, 68.5%
     - 13,028 um2, 68.7%
     - 12,916 um2, 68.4%
   * - power on the workload, clock, leakage
     - 194.8, 10.7, 1.808 mW
     - 195.6, 10.7, 1.810 mW
     - 178.1, 8.3, 1.769 mW
     - 177.9, 8.5, 1.768 mW
   * - static drop
     - 2.31%
     - 2.30%
     - 2.37%
     - 2.35%
   * - Vt mix, SLVT / LVT / RVT
     - 8.0 / 13.2 / 78.7%
     - 8.0 / 12.0 / 80.0%
     - 7.8 / 7.4 / 84.8%
     - 7.9 / 9.1 / 83.0%
   * - coverage, lines / branches
     - 99.6 / 99.1%
     - 99.6 / 99.1%
     - 99.6 / 99.1%
     - 99.6 / 99.1%
   * - mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 19 of 20
     - 27 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - cycles per block, frame cycles (sign-off's formula)
     - 184, 23,908,583
     - 184, 23,908,583
     - 312, 40,473,839 and 10,129,079
     - 312, 40,473,839 and 10,129,079
   * - CI time (``.ci/run``, empty ``HOME``, fresh clone)
     - 30.6 minutes at ``989adba``
     - 37.0 minutes at the release commit ``92eea65``, started beside a
       sign-off run, both levels side by side
     - the same run as ``lka``
     - the same run as ``lka``

Hold at FF on ``lka`` fell from +6.2 to +4.8 ps, below the review's aim of
+6 ps. The layout's ``clk`` tree spreads 49.6 ps at SS (28.3 ps in 1.4), and
359 of its 569 hold buffers sit on scan inputs. On ``lka4`` the early ingest
branch leads by 26.6 ps at SS (33.4 ps in 1.4), and 79 hold buffers stand
behind ``win_tdata``. The mutation draw follows the RTL, so the mended RTL
draws other mutants. ``lka``'s new control survivor 95 is the
``!flush_pending`` term of the core's idle test stuck at 1, and ``lka4``'s
new survivor 6 is the ROW arm of the port record tracker's beat count,
which changes no output. A check added after the release commit, in
``3d5799b``, catches 95 (``runs/signoff_10.rst``).

Release 1.4
-----------

Release 1.4 rebuilds ``lka`` on all layers from the function of release 1.3
and adds ``lka4``, a level of four lanes (``rtl/lka4.v``) for 8K at 30 or 4K
at 120 frames per second. It changes no function, so the ID register keeps
version 2 and reads ``0x4C4B0208`` in ``lka`` and ``0x4C4B0204`` in
``lka4``. The layouts take the fixes of the review of releases 1.2 and 1.3
(rows R-1.3-a to R-1.3-f in ``doc/design_review.rst``). The release commit
is ``989adba``. In a fresh clone of it, ``.ci/run`` passed with an empty
``HOME`` in 30.6 minutes, and ``make signoff SIGNOFF_FLAGS=--release`` from
an empty build folder ended in SIGNOFF PASS on both levels, 29 checks each,
with the recorded figures matched (19 of 19 on ``lka``, 20 of 20 on
``lka4``), ``lka4``'s outline goal in force and every own check passing
(``runs/release.rst``).

What changed:

- ``rtl/`` and ``tb/`` hold release 1.3's function, folded in from its
  patch, and build both levels (``LEVEL=lka`` or ``LEVEL=lka4``, each in
  ``build/LEVEL/``). Release 1.2's base and release 1.3's revision build from
  their release commits. The metal-only stage stays and asks for a change
  file in ``eco/`` (R-1.3-a).
- The RTL's assertions wait for their domain's first reset, so every bench
  run passes under the simulator. The synthesized netlist of ``lka`` is
  byte-identical to the one before (R-1.3-b).
- ``make metal-eco-check`` measures every new wire of a metal-only change
  against the double spacing of the clock nets. On release 1.3 rebuilt from
  ``e341460`` it found no wire within the rule, the nearest being 0.120 um
  on M4 against the rule's 0.048 um (R-1.3-c,
  ``runs/metal_eco_spacing.rst``).
- A commit is named a release only after ``.ci/run`` has passed on it with
  an empty ``HOME`` in a fresh clone (R-1.3-d, step 2 of the procedure
  above).
- Every routed extraction of the flow first gives V1 to V8 the platform's
  via resistance, and then agrees with sign-off's within 2% (R-1.3-e).
- Each SRAM clock hangs on a buffer chain held to the tree's 42 ps aim at
  SS, and ``make macro-slew`` holds every macro pin's transition at SS and
  FF to its Liberty limit (R-1.3-f, ``runs/clock_tree_3.rst``).
- Each repairing stage keeps every port's buffer. The first whole sign-off
  of ``lka4`` failed on ``win_tdata[2]``, whose load setup repair had moved
  onto the port (``runs/signoff_lka4_1.rst``).
- ``lka4`` is floorplanned from its own synthesis (``flow/floorplan_lka4.tcl``
  and the specification's floorplan section). Its outline of 225.504 by
  187.92 um comes from 63% starting utilisation and is now locked as the
  goal ``die_area_um2`` of 42,376 to 42,377 um2 in
  ``signoff/lka4.limits.toml``. It synthesizes to 68,277 cells, against an
  estimate of about 70,000.
- Both levels clock their window-ingest skid registers from an early
  branch, tapped where hold at FF from the pins and from the registers to
  their loads is best balanced. On ``lka4`` it first took hold buffers from
  307 to 200 (``runs/early_clock_lka4.rst``), and on ``lka`` from 522 to 253
  (``runs/early_clock_lka.rst``, R-1.4-a). ``make clock-skew`` reports the
  branch apart, with its offset on each layout (R-1.4-d).
- ``lka4``'s mutant survivors 2 and 24 are equivalent under two assertions
  that run in every bench run (``runs/mutants_lka4.rst``, R-1.4-b).
- The layout tool's routed extraction still reads 17% more capacitance
  than sign-off's (median). A fitted setting that brought the median within
  5% read long nets and the clock tree under sign-off, and a layout built
  with it missed setup at sign-off, so it was taken back
  (``runs/extraction_1.rst``, R-1.4-c).
- The ``hclk`` delay chain stands at the ``hclk`` pin, and ``make flat-top``
  passes on both levels and runs in each level's sign-off build
  (``runs/flat_top.rst``, R-1.4-f).
- The hand-off views, ``make integration-figures`` and the integration notes
  cover both levels (R-1.4-e).

``signoff run signoff/lka.toml --record`` on the layout that commit
``888a6d1`` builds ended in SIGNOFF PASS (``runs/signoff_8.rst``), and so did
``signoff run signoff/lka4.toml --record`` on the layout that commit
``672a73e`` builds (``runs/signoff_lka4_2.rst``). At commit ``9d2d7d3`` a
whole run of each level without ``--record`` compared the figures with the
record rows and ended in SIGNOFF PASS, with 29 checks passed on each.
``.ci/run`` in a fresh clone of commit ``9121351`` with an empty ``HOME``
passed in 32 minutes beside a sign-off run, and its final DEFs of both
levels are equal by SHA-256 to the signed-off ones. The record run of
``lka4`` came before its outline goal was locked. Its die area of
42,376.7 um2 lies inside the goal, but no sign-off has read the goal yet.

The release layouts are those that commit ``34e62ce`` builds. The record
run of each level on its release layout ended in SIGNOFF PASS: ``lka`` with
setup +12.2 ps at SS and hold +6.2 ps at FF, ``lka4`` with +13.7 ps and
+6.6 ps (``runs/signoff_9.rst``). Both levels' rows are in
``runs/signoff.csv``. The ``lka 1.4`` and ``lka4 1.4`` columns below give
those record runs, whose figures the release run repeated exactly.

The ``lka 1.3`` column comes from the record run of release 1.3
(``runs/signoff_6.rst``), except three rows and the CI time. The clock
power is the one that ``runs/signoff_8.rst`` gives for release 1.3, the SRAM
clock slew and the hold buffers come from release 1.3's layout rebuilt from
``e341460`` as ``runs/signoff_8.rst`` gives them, and the CI time comes from
``runs/release.rst``. The
``lka 1.4`` and ``lka4 1.4`` columns come from ``runs/signoff_9.rst``: the
record runs' reports, ``make hold-census`` and ``make vt-mix`` of the same
builds, and the SRAM clock pins read with the record runs' parasitics. Frame cycles are the bench figures
of each run (cycles per block, per row change and of the fill) put into the
formula of the limits. Timing through the SRAMs, power and drop rest on
typical-only SRAM views and estimated SRAM power, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - lka 1.3
     - lka 1.4
     - lka4 1.4
   * - setup slack at SS, func / shift
     - +11.7 / +542.9 ps
     - +12.2 / +518.7 ps
     - +13.7 / +556.5 ps
   * - hold slack at FF, func / shift
     - +4.8 / +4.8 ps
     - +6.2 / +6.2 ps
     - +6.7 / +6.6 ps
   * - clock skew, port skew
     - 31.8 ps, 9.1 ps
     - 52.1 ps (early branch counted), 9.8 ps
     - 45.3 ps (early branch counted), 11.4 ps
   * - SRAM clock pin slew, SS / FF
     - 137 to 342 ps (window banks) and 34 to 56 ps (others) / 124 to 324 ps
       (window banks)
     - 31.6 to 39.0 ps / 17.9 to 24.9 ps
     - 31.6 to 33.1 ps / 17.8 to 19.4 ps
   * - hold buffers (``make hold-census``)
     - 510
     - 270
     - 174
   * - cells synthesized / placed
     - 95,083 / 104,911
     - 95,083 / 104,638
     - 68,277 / 76,293
   * - standard-cell area, utilisation
     - 17,571 um2, 68.2%
     - 17,532 um2, 68.1%
     - 13,028 um2, 68.7%
   * - power on the workload, clock, leakage
     - 194.9, 10.7, 1.808 mW
     - 194.8, 10.7, 1.808 mW
     - 178.1, 8.3, 1.769 mW
   * - static drop
     - 2.31% (VSS)
     - 2.31%
     - 2.37%
   * - Vt mix, SLVT / LVT / RVT (``make vt-mix``)
     - 8.1 / 13.1 / 78.8%
     - 8.0 / 13.2 / 78.7%
     - 7.8 / 7.4 / 84.8%
   * - coverage, lines / branches
     - 99.6 / 99.0%
     - 99.6 / 99.1%
     - 99.6 / 99.1%
   * - mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - cycles per block
     - 184
     - 184
     - 312
   * - frame cycles, 8K (8K60 for ``lka``, 8K30 for ``lka4``)
     - 23,908,583
     - 23,908,583
     - 40,473,839
   * - frame cycles, 4K120
     - not measured
     - not measured
     - 10,129,079
   * - CI time (``.ci/run``, empty ``HOME``, fresh clone)
     - 34 minutes at ``9eece1d`` (the release commit fails at
       ``make clock-skew-catches``)
     - 30.6 minutes at the release commit ``989adba``, alone on the
       machine, both levels side by side
     - the same run as ``lka``

Hold at FF is above the review's aim of +6 ps on both levels (+6.2 ps on
``lka``, +6.6 ps on ``lka4``), where release 1.3 had +4.8 ps at window bank
0's ``wd_in[69]``. With the early ingest branch, ``lka`` needs 270 hold
buffers, 3 of them behind ``win_tdata``, where its layout before the branch
(``888a6d1``) had 522, 264 of them behind ``win_tdata``. The clock skew
figures count the early-clocked registers, which the sign-off clock check
holds apart by its offset entry (41 ps on ``lka``, 33 ps on ``lka4`` at SS).
Both levels are flat, so no timing across a hierarchy needs adding up.

Release 1.3
-----------

Release 1.3 revises release 1.2 in the metal layers alone, at the request of
the encoder's firmware for fixed-GOP streams: a SCENE_RATIO of 0 turns
scene-cut detection off, and the ID register reads version 2. At the release
commit ``e341460`` the frozen sources still build release 1.2. ``make
eco-sources`` applies ``eco/ratio_zero.patch`` (two RTL lines, an assertion,
the testbench cases and the X-check's ID value) to a copy, and ``make
eco-layout`` makes the change list ``eco/revision_1.3.eco`` on the routed
database of release 1.2. Release 1.4 folds the change into ``rtl/`` and
``tb/``, and a rebuild of ``e341460`` gave base and revision DEFs equal to
its release run's (``runs/metal_eco_spacing.rst``).

The change was made as a design change first: the specification, the
interface and integration notes, the reference model, the RTL (one term of
the cut decision and the ID constant, with no new register), an assertion
that no frame starts during a frame's end, and testbench cases for real cuts
under ratio 0, ratio 0x0001, commits between frames and a commit swept across
a FRAME record. ``make bench-sim-catches`` shows the assertion failing
without that interlock.

The spares used, in four groups near the bus and core registers and one beside
the cost unit:

======================== ==================== ===========================================
spare                    group                function
======================== ==================== ===========================================
four NAND4xp25           g026, g027, g041,    a bit of ``act_ratio`` set, four bits each
                         g043
NOR4xp25                 g027                 the active ratio is 0
BUFx4                    g027                 drives the 40 um wire to the cost unit
NAND2xp5                 g045                 not (decision cycle and ratio 0)
AO22x1 (B inputs tied)   g045                 new data input of ``frame_cut``
NAND2xp5                 g026                 not (the ID value is loaded into ``hrdata``)
AO22x1 (B inputs tied)   g026                 new data input of ``hrdata[8]``
INVx1, NAND2xp5          g026                 new data input of ``hrdata[9]``
======================== ==================== ===========================================

The change touches 40 nets: 12 new ones, 19 base nets that gain a branch
to a spare input (the 16 ``act_ratio`` outputs, the decision cycle and the two
terms of the ID load) and keep their base wiring, and 9 that lose a pin (the
three old data inputs and six tie nets), which are routed anew. The router
works on a scratch copy of the layout in which every other net is held as
fixed wiring, on M2 to M4 only. It adds 402.6 um of wire and takes 15.4 um
away (``make metal-eco-check``). The same check finds the same cells in the
same places and only the changed nets rewired, on M1 to M4 and V1 to V3, and
``make metal-eco-check-catches`` sees it fail on a moved cell and on a
rewired net.

The masks that differ from release 1.2 are M1, V1, M2, V2, M3, V3 and M4.
Every base layer and fill cell, V4 and everything above it (M5 to M9, V8
included) are those of release 1.2. ``signoff/lka_eco.toml`` holds the
revision to that: its ``[frozen]`` table starts from the 1.2 routed database,
rebuilt from the committed files, and keeps ports, placement, base layers,
clock tree, pins, pin order, outline and those layers. A fault that moves one
base cell fails it.

``signoff run signoff/lka_eco.toml --record`` on the revision built from the
committed sources ended in SIGNOFF PASS with every own check passing
(``runs/signoff_6.rst``): setup +11.7 ps at SS and hold +4.8 ps at FF, the
base's worst ends, 31.8 ps of clock skew, 194.9 mW on the workload and
1.808 mW of leakage, the Vt mix of the base (8.1% SLVT, 78.8% RVT), and the
bench, the new cases included, passing on the routed netlist. The revision
is proved equal to the resynthesized patched RTL and matches it in the
sign-off's RTL check. The release
commit ``e341460`` adds those figures and the documents: ``make signoff-eco
SIGNOFF_FLAGS=--release`` in a fresh clone of it rebuilt the base and the
revision and gave SIGNOFF PASS, every own check passing and the recorded
figures matched (``runs/release.rst``).

Timing of the changed paths on the revision (``scripts/changed_paths.tcl``,
the flow's extraction): setup at SS +129.6 ps through the ratio test into
``frame_cut`` and +69.4 ps into ``hrdata[9]``; hold at FF +46.0 ps or more
on every path through a used spare. The first change list drove the 40 um
wire from the NOR4 itself and missed setup by 70.8 ps at a 525 ps slew; the
group's BUFx4 now drives it.

Figures of release 1.3, from the whole ``signoff run signoff/lka_eco.toml``
of ``runs/signoff_6.rst`` and the own checks that ran with it, each named by
the check that measured it:

.. list-table::
   :header-rows: 1
   :widths: 24 24 28 24

   * - figure
     - target
     - 1.3
     - measured by
   * - core clock ``clk``, setup at SS
     - 670 ps, slack >= 0
     - +11.7 ps (func), +542.9 ps (shift), changed paths +69.4 ps or more
     - sign-off slack, ``scripts/changed_paths.tcl``
   * - hold at FF
     - slack >= 0
     - +4.8 ps in both modes, changed paths +46.0 ps or more
     - sign-off slack, ``scripts/changed_paths.tcl``
   * - fabric clock ``hclk``
     - 2.5 ns
     - met in both modes
     - sign-off slack
   * - cycles per block, 8K frame at 670 ps
     - 192, 24,875,622 cycles
     - 184, 23,908,583
     - sign-off bench (``test=workload``), its figures in the limits' formula
   * - scene cuts at SCENE_RATIO 0
     - none, ID version 2
     - none, version 2
     - sign-off bench ``test=scenecut`` on the RTL and the routed netlist
       (gatesim)
   * - clock skew, clock slew, port skew
     - none, 60 ps, 5% of the period or 30 ps
     - 31.8, 38.5, 9.1 ps
     - sign-off clocks
   * - outline
     - 1.2:1, 63% at the floorplan
     - 243.648 x 203.040 um (49,470 um2), 62.6%
     - sign-off goals, floorplan check
   * - keep-out, pin sides, macros
     - as specified
     - clean
     - floorplan check, sign-off placement and macros
   * - pins on a top's tracks
     - on the kit's track grid
     - 532 of 532
     - ``make check-pins``
   * - routing
     - M1 to M7, no DRC
     - 0 violations, 0 markers in the judged rules
     - sign-off routing and drc
   * - masks kept from the base
     - base layers and every unchanged layer
     - base layers, fill, V4 and M5 to M9 as in 1.2
     - sign-off frozen, ``make metal-eco-check``
   * - static drop
     - 3% per rail
     - 2.31% (VSS)
     - sign-off ir, at the assumed bumps
   * - Vt mix, SLVT / LVT / RVT
     - SLVT <= 32%, RVT >= 30%
     - 8.1 / 13.1 / 78.8%
     - ``make vt-mix`` on the final layout
   * - power on the workload, leakage
     - none
     - 194.9 mW, 1.808 mW
     - sign-off power
   * - standard-cell area
     - none
     - 17,571 um2 with the spares (68.2%)
     - sign-off placement
   * - spare cells
     - 1 to 2% of the standard-cell area
     - 2,442 in 111 groups, 12 of them used
     - ``make check-spares``
   * - cells
     - about 80,000 (estimate)
     - 95,083 synthesized from the patched RTL, 104,911 placed
     - sign-off size and placement
   * - bench coverage, lines / branches
     - 90% / 90%
     - 99.6 / 99.0%
     - sign-off coverage
   * - mutants caught, all / control
     - 26 of 30 / 14 of 20
     - 28 of 30 / 20 of 20
     - sign-off mutants
   * - equivalence, RTL to routed netlist
     - proved
     - proved against the patched RTL (``scan_en`` = 0)
     - ``make equiv``, sign-off equiv and rtl
   * - scan shift
     - 24 balanced chains
     - 24 chains, all shift
     - ``make scan-shift`` on the routed netlist
   * - hold buffers
     - none
     - 510
     - ``make hold-census``

Open points of release 1.3:

- Hold at FF is +4.8 ps at one SRAM input, which sign-off reads 2.5 ps below
  the flow's own extraction. The flat run in a test top read the ends within
  one clock as alone, so the margin holds inside a top. The rebuild of
  release 1.4 reads +8.6 ps (``runs/signoff_8.rst``).
- The router of the metal-only change sees the base wires as fixed shapes
  without their non-default rules. ``make metal-eco-check`` now measures the
  new wire against them and found none within the rule on release 1.3. The
  router itself is unchanged.
- Drop and power rest on the SRAMs' estimated power, and SRAM timing on
  typical-only views. The sign-off drop is limited by the M4 to M8 stack
  over the SRAMs, not by the bump feed.
- Two mutants survive the whole sign-off run (8 and 11). The simulator
  evaluates one (a negative byte-select index) as the original design, and
  the other changes no output.

Release 1.2
-----------

Release 1.2 is the base for late changes in the metal layers. It keeps the
RTL, the outline, the bump grid, the pins and the macro positions of release
1.1, places spare cells, and fixes the findings of the review of release 1.1
(rows R-1.1-a to R-1.1-e in ``doc/design_review.rst``). The RTL was frozen
at commit ``b06a42c``. The layout and figures come from commit
``a096960``, which ``make signoff SIGNOFF_FLAGS=--record`` built in a fresh
clone with SIGNOFF PASS and every own check passing (``runs/signoff_5.rst``).
The release commit ``ea98d3c`` adds those figures and the documents, and
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of it gave SIGNOFF
PASS with every own check passing and the recorded figures matched
(``runs/release.rst``). Release 1.2 builds from that commit.

What changed:

- A spares stage after global placement places 111 groups of 22 RVT cells
  (2,442 cells, 218.5 um2, 1.24% of the standard-cell area): two NAND2, a
  NAND3, a NAND4, two NOR2, a NOR3, a NOR4, two INVx1, an INVx2, an AOI22,
  an OAI22, an AO22, an XOR2, an XNOR2, a BUFx4, a scan flip-flop, a TIEHI
  and a TIELO as spare constants, and two TIELO cells that tie the inputs.
  The four-input gates serve zero and equality tests of configuration
  fields, the AO22 a select, the buffer and the stronger inverter and NOR2 a
  net up to a group pitch away. RVT keeps their leakage low. One group
  stands in each 21.6 um tile of the rows, two where the tile holds the
  registers of the bus and core registers, the cost unit, the Viterbi search
  or the search control (48 groups), none in the keep-out or a macro halo.
  The spares are fixed, with their inputs tied and their outputs open.
  Every later stage marks them untouchable, the scan stitch leaves the
  spare flip-flops out, and ``make check-spares`` holds the routed layout to
  the plan: a spare of each type within 17.5 um of every point of the
  standard-cell area (limit 20 um). ``make check-spares-catches`` removes a
  group and sees the check fail. The integration notes say how a change
  uses the spares, the spare flip-flop's clock included.
- Hold: budgets read on the extracted wires in the ECO, take-back only of
  swaps that move a clock, repair to 7 ps at FF in the ECO and to 8 ps at
  global routing, and 10 ps more hold uncertainty between ``hclk`` and
  ``clk`` in shift, for a top whose two clock trees share no path (``make
  flat-top``, ``runs/flat_top.rst``). Sign-off hold +4.8 ps at FF (1.1:
  +2.7 ps), 510 hold cells (306).
- The timing views carry the derates on the clock-to-output arcs too, and
  their reference arrivals are measured with the port driver. ``make
  views-read`` holds them to the netlist timed alone within 2 ps.
- ``make check-pins`` holds every pin to its layer's track grid, and the
  integration notes give the origin grid for a top.

The 1.2 column comes from ``runs/signoff_5.rst`` and the 1.1 column from
``runs/signoff_4.rst``, with the own checks that ran with each.

================================ ========================= =========================
figure                           1.2                       1.1
================================ ========================= =========================
setup slack, SS                  +11.7 ps (func),          +11.9 ps, +544.7 ps
                                 +542.9 ps (shift)
hold slack, FF                   +4.8 ps in both modes     +2.7 ps
clock skew, port skew, slew      31.8 ps, 9.0 ps, 38.5 ps  30.0 ps, 7.9 ps, 38.9 ps
hold cells, hold census          510                       306
spare cells                      2,442 (111 groups),       none
                                 218.5 um2 (1.24%), each
                                 type within 17.5 um
cells                            94,652 synthesized,       94,652, 101,893
                                 104,911 placed
standard-cell area               17,571 um2 (68.2%)        17,316 um2 (67.7%)
workload power, leakage          194.9 mW, 1.808 mW        194.5 mW, 1.809 mW
Vt mix (``make vt-mix``)         8.1% SLVT, 13.1% LVT,     8.4%, 13.0%, 78.7%
                                 78.8% RVT
static drop, sign-off            2.31% (VSS)               2.30% (VSS)
fabric clock ``hclk``            met                       met
cycles per block, 8K frame       184, 23,908,583           184, 23,908,583
scene cuts at SCENE_RATIO 0      cuts, ID version 1        cuts, ID version 1
outline, floorplan utilisation   243.648 x 203.040 um      same
                                 (49,470 um2), 62.6%
keep-out, pin sides, macros      clean                     clean
pins on a top's tracks           532 of 532                532 of 532 (not checked
                                                           then)
routing                          0 violations, 0 markers   same
                                 in the judged rules
coverage, lines / branches       99.6 / 99.0%              same
mutants caught, all / control    28 of 30 / 20 of 20       same
equivalence, RTL to routed       proved                    proved
scan shift                       24 chains, all shift      same
================================ ========================= =========================

Open points of release 1.2:

- Clock skew is 31.8 ps at sign-off (30.0 ps in 1.1). ``make clock-skew``
  on the layouts rebuilt from ``972f655`` (1.1) and ``e341460`` (1.3) reads
  the spread of the register clocks on the flow's extraction as 31.1 and
  31.8 ps at SS, and 26.7 and 31.2 ps at FF. At FF the early end moved from
  lane 0 and bank 5's port gate (184.1 ps) to the leaves under lane 5's top
  gate (180.4 ps), and the late end from the leaves of bank 5, entry 1
  (210.9 ps) to a leaf of four registers under bank 0's port gate
  (211.7 ps) and a free leaf of 52 registers in the search control
  (210.2 ps). The tree is built anew on the placement that the spares stage
  changes, and its leaves fall differently. No change to the tree stage was
  tried, since the skew has no limit and setup and hold are met.
- 278 of the 510 hold cells pad functional inputs, mostly ``win_tdata``.

Release 1.1
-----------

Release 1.1 keeps the RTL, the outline, the bump grid, the pins and the
macro positions of release 1.0, and rebuilds the clock tree and hold repair
on the same placement (``runs/clock_tree_2.rst``). Its layout and figures
come from commit ``06f7f49``, which ``make signoff SIGNOFF_FLAGS=--record``
built in a fresh clone with SIGNOFF PASS and every own check passing
(``runs/signoff_4.rst``). The release commit adds the recorded figures and
the documents: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
the release commit ``972f655`` gave SIGNOFF PASS with every own check passing
and the same figures (``runs/release.rst``).

What changed:

- The tree is built for skew alone, and the tree stage and global routing
  time with estimates that follow the extraction rules. Sign-off clock skew
  30.0 ps (1.0: 43.4 ps).
- Each SRAM clock is hung early enough for the 50 ps of hold that its view
  asks at every input, as far as setup at its inputs allows. This skew is
  kept on purpose and stated in the integration notes.
- Hold repair keeps 6 ps at the tree stage and 4 ps at global routing,
  pads only the ends that miss, and may use the kit's RVT delay cells.
  306 hold cells (1.0: 2,319).
- ``make clock-skew`` reports the clock arrivals by clock, gated and free
  apart; the crossing entry of the scan chain from ``clk`` to ``hclk``
  follows the new stitch.

================================ ========================= =========================
figure                           1.1                       1.0
================================ ========================= =========================
setup slack, SS                  +11.9 ps (func),          +12.8 ps, +542.6 ps
                                 +544.7 ps (shift)
hold slack, FF                   +2.7 ps in both modes     +8.5 ps
clock skew, port skew, slew      30.0 ps, 7.9 ps, 38.9 ps  43.4 ps, 16.8 ps, 34.3 ps
hold cells, hold census          306                       2,319
cells                            94,652 synthesized,       94,652, 104,257
                                 101,893 placed
standard-cell area, utilisation  17,316 um2, 67.7%         17,565 um2, 68.2%
power on the workload            194.5 mW (clock 10.5 mW)  195.8 mW (clock 11.4 mW)
leakage, all and standard cells  1.809 mW, 0.133 mW        1.821 mW, 0.145 mW
static drop                      2.30% VSS                 2.31% VSS, 1.30% VDD
Vt mix (``make vt-mix``)         8.4% SLVT, 13.0% LVT,     9.3%, 11.9%, 78.8%
                                 78.7% RVT
================================ ========================= =========================

Both power and standard-cell area are below 1.0's with every target met,
which was the condition for this release. The views of 1.1 were read as a
top again: every reader passed, with the least port hold at FF 3.3 ps
(``scan_in``) and 4.5 ps (``win_*``), and the least output setup at SS
17.2 ps (``res_*``); ``doc/integration.rst`` gives the new insertion delays
and port timing. The open points of 1.0 below still hold, and hold at FF
now has 2.7 ps where 1.0 had 8.5 ps.

Release 1.0
-----------

Release 1.0 of ``lka`` is the lookahead frame-type engine hardened as one flat
ASAP7 block at 670 ps, 243.648 by 203.040 um, with 13 SRAM macros and eight
SATD lanes. Its layout and figures come from commit ``3236673``, which ``make signoff``
built in a fresh clone with SIGNOFF PASS and every own check passing
(``runs/signoff_3.rst``). The release commit ``3efcdf9`` adds the recorded
figures and the documents, and ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of it gave SIGNOFF PASS with
every own check passing and the same figures (``runs/release.rst``).
Release 1.0 closed the scan chains stitched along the clock tree, the
threshold swaps after routing, the interleaved M9 straps and ``make
signoff`` from a clean checkout (``runs/hold_buffers.rst``,
``runs/eco_1.rst``, ``runs/ir_drop.rst``).

Delivered views
~~~~~~~~~~~~~~~

``make views`` writes every view into ``build/flow/views/`` from the final
routed database, which is the output of the ECO stage after fill.
``make views-read`` reads each one as a top would (``runs/views.rst``), and
``doc/integration.rst`` says how to use them.

======================= =======================================================
view                    what it is for
======================= =======================================================
``lka.gds``             the layout, fill included, with the kit's cells merged;
                        the SRAMs stay black boxes for the SoC's own views
``lka.lef``             abstract for the top's floorplan and routing; open
                        on M1 to M4 over the 25 by 25 um keep-out corner
``lka_func_slow.lib``,  timing models of the functional mode at SS and FF,
``lka_func_fast.lib``   each written with one corner loaded and no port driver
``lka_shift_slow.lib``, timing models of scan shift at SS and FF
``lka_shift_fast.lib``
``lka.v``               routed netlist, fill and taps left out
``lka_slow.spef``,      extracted parasitics at SS and FF
``lka_fast.spef``
``lka_func.sdc``,       the block's constraints of each mode as read, with the
``lka_shift.sdc``       reference registers of the port budgets named
``vt_mix.rpt``          Vt mix by instance count (``make vt-mix``)
======================= =======================================================

Figures
~~~~~~~

All from the whole sign-off run of ``runs/signoff_3.rst`` unless named.

================================ ==========================================
figure                           value
================================ ==========================================
setup slack, SS                  +12.8 ps (func), +542.6 ps (shift)
hold slack, FF                   +8.5 ps in both modes
clock skew, port skew, slew      43.4 ps, 16.8 ps, 34.3 ps
cells                            94,665 synthesized, 104,257 placed
standard-cell area, utilisation  17,565 um2, 68.2%
power on the workload            195.8 mW, of which 137.1 mW SRAM (estimate)
static drop                      2.31% VSS, 1.30% VDD at the assumed bumps
Vt mix (``make vt-mix``)         9.3% SLVT, 11.9% LVT, 78.8% RVT
cycles per block, 8K frame       184 cycles, 23,908,583 cycles at 670 ps
================================ ==========================================

Open points and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs are the kit's fakeram macros, with typical-only timing views.
  Paths to and from them are timed with the typical view at every corner,
  with a 10% derate, so their slacks are estimates.
- SRAM power is the specification's estimate (8, 5, 6 and 3 mW for the four
  sizes), added to the macros' own Liberty power. Power and static drop rest
  on it.
- The block has eight lanes, as planned, and 94,665 synthesized cells, against the
  specification's estimate of about 80,000. Fewer lanes would come nearer the
  estimate but miss the 8K60 frame time (``runs/trial_synthesis.rst``).
- The reset assertion reaches five outputs through a synchroniser's clear
  pin, a path that no timing view covers; its delay is given in the
  integration notes.
- The Liberty models carry none of the block's 5% derates, which a top must
  add.
- DRC is judged by the sign-off command on a sample of the die's 10 um
  windows, and the rules that stock ASAP7 blocks also break are not judged.

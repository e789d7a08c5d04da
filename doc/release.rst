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

Release 1.3
-----------

Release 1.3 revises release 1.2 in the metal layers alone, at the request of
the encoder's firmware for fixed-GOP streams: a SCENE_RATIO of 0 turns
scene-cut detection off, and the ID register reads version 2. The frozen
sources still build release 1.2. ``make eco-sources`` applies
``eco/ratio_zero.patch`` (two RTL lines, an assertion, the testbench cases and
the X-check's ID value) to a copy, and ``make eco-layout`` makes the change
list ``eco/revision_1.3.eco`` on the routed database of release 1.2.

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
away (``make metal-eco-check``).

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
bench, the new cases included, passing on the routed netlist. The release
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

Release 1.2
-----------

Release 1.2 is the base for late changes in the metal layers. It keeps the
RTL, the outline, the bump grid, the pins and the macro positions of release
1.1, places spare cells, and fixes the findings of the review of release 1.1
(``doc/design_review.rst``). Its layout and figures come from commit
``a096960``, which ``make signoff SIGNOFF_FLAGS=--record`` built in a fresh
clone with SIGNOFF PASS and every own check passing (``runs/signoff_5.rst``).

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
  Every later stage marks them untouchable, the scan stitch leaves the
  spare flip-flops out, and ``make check-spares`` holds the routed layout to
  the plan: a spare of each type within 17.5 um of every point of the
  standard-cell area.
- Hold: budgets read on the extracted wires in the ECO, take-back only of
  swaps that move a clock, repair to 7 ps at FF in the ECO and to 8 ps at
  global routing, and 10 ps more hold uncertainty between the clocks in
  shift. Sign-off hold +4.8 ps at FF (1.1: +2.7 ps), 510 hold cells (306).
- The timing views carry the derates on the clock-to-output arcs too, and
  their reference arrivals are measured with the port driver.
- ``make check-pins`` holds every pin to its layer's track grid, and the
  integration notes give the origin grid for a top.

================================ ========================= =========================
figure                           1.2                       1.1
================================ ========================= =========================
setup slack, SS                  +11.7 ps (func),          +11.9 ps, +544.7 ps
                                 +542.9 ps (shift)
hold slack, FF                   +4.8 ps in both modes     +2.7 ps
clock skew, port skew, slew      31.8 ps, 9.0 ps, 38.5 ps  30.0 ps, 7.9 ps, 38.9 ps
hold cells, hold census          510                       306
spare cells                      2,442 (111 groups),       none
                                 218.5 um2
cells                            94,652 synthesized,       94,652, 101,893
                                 104,911 placed
standard-cell area               17,571 um2 (68.2%)        17,316 um2 (67.7%)
workload power, leakage          194.9 mW, 1.808 mW        194.5 mW, 1.809 mW
Vt mix (``make vt-mix``)         8.1% SLVT, 13.1% LVT,     8.4%, 13.0%, 78.7%
                                 78.8% RVT
static drop, sign-off            2.31% (VSS)               2.30% (VSS)
================================ ========================= =========================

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

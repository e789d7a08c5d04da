Runs
====

One row for each run that decided something, newest last, with the record
that describes it. Timing is setup slack at SS and hold slack at FF, in ps.
Rows whose stage is SIGNOFF PASS take it from the report of the whole
sign-off run (``signoff run signoff/lka.toml``) on the layout that the row
names; the other rows take it from the flow's own routed timing of the run.

Area is in um2, and each figure names its kind:

- synthesis is the total area in the synthesis report of the run's netlist,
  which counts the 13 macros at their Liberty area (14,386 um2);
- placed is the standard-cell area of the routed layout in the sign-off
  report (tap and end-cap cells not counted; 17,986 um2 on the freeze layout,
  17,565 um2 on the closed one, 17,316 um2 in release 1.1, 17,571 um2 with
  the spare cells of release 1.2) plus the 14,699 um2 of the macros' LEF
  outlines.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis, 8 lanes
     - synthesis
     - -115 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 28,490 synthesis
     - `trial_synthesis.rst <trial_synthesis.rst>`_
   * - first placement
     - detailed placement
     - +11.7
     - 0
     - +22
     - n/a
     - n/a
     - 28,547 synthesis
     - `placement_1.rst <placement_1.rst>`_
   * - first route
     - GDS
     - +4.1
     - 0
     - -112 (shift)
     - 0
     - 0
     - 28,547 synthesis
     - `route_1.rst <route_1.rst>`_
   * - second route
     - GDS
     - +17.3
     - 0
     - +8.5
     - 0
     - 0
     - 29,270 synthesis
     - `route_2.rst <route_2.rst>`_
   * - first whole sign-off
     - sign-off
     - +22.3
     - 0
     - +7.9
     - 0
     - 0
     - 32,685 placed
     - `signoff_1.rst <signoff_1.rst>`_
   * - second whole sign-off
     - SIGNOFF PASS
     - +22.3
     - 0
     - +7.9
     - 0
     - 0
     - 32,685 placed
     - `signoff_1.rst <signoff_1.rst>`_
   * - scan chains along the clock tree
     - GDS
     - +16.1
     - 0
     - +8.2
     - 0
     - 0
     - 32,264 placed
     - `hold_buffers.rst <hold_buffers.rst>`_
   * - ECO, threshold swaps (trial on the freeze layout)
     - GDS
     - +10.0
     - 0
     - +8.5
     - 0
     - 0
     - 32,685 placed (on the layout of the second route)
     - `eco_1.rst <eco_1.rst>`_
   * - interleaved M9 straps (flow; sign-off ``--only grid,ir``)
     - GDS
     - +17.3
     - 0
     - +8.5
     - 0
     - 0
     - 32,685 placed (on the layout of the second route)
     - `ir_drop.rst <ir_drop.rst>`_
   * - clean ``make signoff``, freeze layout (commit 97f78d4)
     - SIGNOFF PASS
     - +22.3
     - 0
     - +7.9
     - 0
     - 0
     - 32,685 placed
     - `signoff_2.rst <signoff_2.rst>`_
   * - clean ``make signoff``, closed layout (commit 3236673)
     - SIGNOFF PASS
     - +12.8
     - 0
     - +8.5
     - 0
     - 0
     - 32,264 placed
     - `signoff_3.rst <signoff_3.rst>`_
   * - release ``make signoff --release`` (commit 3efcdf9)
     - SIGNOFF PASS
     - +12.8
     - 0
     - +8.5
     - 0
     - 0
     - 32,264 placed
     - `release.rst <release.rst>`_
   * - clock tree and hold trials from the 1.0 placement, trial 3a
       (flow; sign-off ``--only slack,electrical,clocks``)
     - GDS
     - +11.9
     - 0
     - +2.7
     - 0
     - 0
     - 32,015 placed
     - `clock_tree_2.rst <clock_tree_2.rst>`_
   * - clean ``make signoff --record``, release 1.1 (commit 06f7f49)
     - SIGNOFF PASS
     - +11.9
     - 0
     - +2.7
     - 0
     - 0
     - 32,015 placed
     - `signoff_4.rst <signoff_4.rst>`_
   * - clean ``make signoff --record``, release 1.2 with spare cells (commit a096960)
     - SIGNOFF PASS
     - +11.7
     - 0
     - +4.8
     - 0
     - 0
     - 32,270 placed
     - `signoff_5.rst <signoff_5.rst>`_
   * - ``signoff run signoff/lka_eco.toml --record``, release 1.3, metal-only revision of 1.2
     - SIGNOFF PASS
     - +11.7
     - 0
     - +4.8
     - 0
     - 0
     - 32,270 placed
     - `signoff_6.rst <signoff_6.rst>`_
   * - release ``make signoff --release``, release 1.1 (commit 972f655)
     - SIGNOFF PASS
     - +11.9
     - 0
     - +2.7
     - 0
     - 0
     - 32,015 placed
     - `release.rst <release.rst>`_
   * - release ``make signoff --release``, release 1.2 (commit ea98d3c)
     - SIGNOFF PASS
     - +11.7
     - 0
     - +4.8
     - 0
     - 0
     - 32,270 placed
     - `release.rst <release.rst>`_
   * - release ``make signoff-eco --release``, release 1.3 (commit e341460)
     - SIGNOFF PASS
     - +11.7
     - 0
     - +4.8
     - 0
     - 0
     - 32,270 placed
     - `release.rst <release.rst>`_
   * - ``lka4``, first floorplan, window pins over the west edge
     - global routing
     - +10.8
     - 0
     - n/a
     - 0
     - n/a
     - 25,275 synthesis
     - `placement_lka4.rst <placement_lka4.rst>`_
   * - ``lka4``, first layout, window pins on the upper half of the west edge
     - GDS
     - +10.0
     - 0
     - +7.3
     - 0
     - 0
     - 25,275 synthesis
     - `placement_lka4.rst <placement_lka4.rst>`_
   * - ``lka4``, skid registers on an early clock branch
     - GDS
     - +7.3
     - 0
     - +6.8
     - 0
     - 0
     - 25,275 synthesis
     - `early_clock_lka4.rst <early_clock_lka4.rst>`_
   * - ``lka4``, first whole sign-off (``4287a86``)
     - SIGNOFF FAIL (electrical, record)
     - +14.2
     - 0
     - +7.2
     - 16 over capacity
     - 0
     - 27,725 placed
     - `signoff_lka4_1.rst <signoff_lka4_1.rst>`_
   * - release 1.3 rebuilt from ``e341460``, clock spacing check of the metal-only change
     - GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - `metal_eco_spacing.rst <metal_eco_spacing.rst>`_
   * - ``lka`` rebuilt for release 1.4 (``43e587f``), whole sign-off
     - SIGNOFF FAIL (crossings)
     - +5.9
     - 0
     - +2.7
     - n/a
     - 0
     - 32,261 placed
     - `signoff_7.rst <signoff_7.rst>`_
   * - ``lka``, SRAM clocks on buffer chains and via resistance in the flow's extraction
     - GDS, sign-off slack, electrical and clocks
     - +12.1
     - 0
     - +7.7
     - 0 short of tracks
     - 0
     - n/a
     - `clock_tree_3.rst <clock_tree_3.rst>`_
   * - ``lka4``, second whole sign-off, port buffers kept (``3f5b687``)
     - SIGNOFF FAIL (only the pending rows of electrical and record, which nothing failed under)
     - +10.1
     - 0
     - +5.7
     - 0 short of tracks
     - 0
     - 27,739 placed
     - `signoff_lka4_2.rst <signoff_lka4_2.rst>`_
   * - ``lka4``, early branch tapped where hold on both its sides is balanced (``672a73e``)
     - GDS
     - +10.1
     - 0
     - +8.3
     - 0 short of tracks
     - 0
     - n/a
     - `early_clock_lka4.rst <early_clock_lka4.rst>`_
   * - ``lka`` rebuilt for release 1.4 with the review's fixes (``888a6d1``), whole sign-off
     - SIGNOFF PASS
     - +11.3
     - 0
     - +8.6
     - 0 short of tracks
     - 0
     - 32,256 placed
     - `signoff_8.rst <signoff_8.rst>`_
   * - ``lka4`` record run (``672a73e``), whole sign-off
     - SIGNOFF PASS
     - +13.2
     - 0
     - +8.3
     - 0 short of tracks
     - 0
     - 27,686 placed
     - `signoff_lka4_2.rst <signoff_lka4_2.rst>`_
   * - ``lka`` with the early ingest branch (``1f44946`` and the branch), sign-off slack, electrical, clocks and power
     - GDS (clocks failed on port skew before the offset entry)
     - +8.3
     - 0
     - +6.7
     - not read
     - not read
     - 32,229 placed
     - `early_clock_lka.rst <early_clock_lka.rst>`_
   * - ``lka4`` with the fitted extraction (``2e7ef61``), whole sign-off with ``--record``
     - SIGNOFF FAIL (slack only)
     - -2.7
     - -3.6
     - +6.6
     - 0 short of tracks
     - 0
     - 27,727 placed
     - `extraction_1.rst <extraction_1.rst>`_
   * - ``lka4`` release layout (``34e62ce``), whole sign-off with ``--record``
     - SIGNOFF PASS
     - +13.7
     - 0
     - +6.6
     - 0 short of tracks
     - 0
     - 27,727 placed
     - `signoff_9.rst <signoff_9.rst>`_
   * - ``lka`` release layout (``34e62ce``), whole sign-off with ``--record`` (run at ``507835b`` on that build)
     - SIGNOFF PASS
     - +12.2
     - 0
     - +6.2
     - 0 short of tracks
     - 0
     - 32,231 placed
     - `signoff_9.rst <signoff_9.rst>`_
   * - release ``make signoff --release``, release 1.4, ``lka`` (commit 989adba)
     - SIGNOFF PASS
     - +12.2
     - 0
     - +6.2
     - 0 short of tracks
     - 0
     - 32,231 placed
     - `release.rst <release.rst>`_
   * - release ``make signoff --release``, release 1.4, ``lka4`` (commit 989adba)
     - SIGNOFF PASS
     - +13.7
     - 0
     - +6.6
     - 0 short of tracks
     - 0
     - 27,727 placed
     - `release.rst <release.rst>`_
   * - workload with the next-frame FILL at each legal place, both levels (RTL of ``d835d3d``)
     - bench under the simulator
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `row_change.rst <row_change.rst>`_
   * - ``lka`` with the crossing mends (``d835d3d``), whole sign-off with ``--record``
     - SIGNOFF PASS
     - +11.5
     - 0
     - +4.8
     - 0 short of tracks
     - 0
     - 32,387 placed
     - `signoff_10.rst <signoff_10.rst>`_
   * - ``lka4`` with the crossing mends (``d835d3d``), whole sign-off with ``--record``
     - SIGNOFF PASS
     - +12.3
     - 0
     - +7.0
     - 0 short of tracks
     - 0
     - 27,615 placed
     - `signoff_10.rst <signoff_10.rst>`_
   * - release ``make signoff --release``, release 1.5, ``lka`` (commit 92eea65)
     - SIGNOFF PASS
     - +11.5
     - 0
     - +4.8
     - 0 short of tracks
     - 0
     - 32,387 placed
     - `release.rst <release.rst>`_
   * - release ``make signoff --release``, release 1.5, ``lka4`` (commit 92eea65)
     - SIGNOFF PASS
     - +12.3
     - 0
     - +7.0
     - 0 short of tracks
     - 0
     - 27,615 placed
     - `release.rst <release.rst>`_

The second route, the two whole sign-off rows and the clean ``make signoff``
of the freeze share one layout; the clean ``make signoff`` of the closed
layout and the release row share another, and the clock tree trial 3a and
the record run of release 1.1 a third. The second route's overflow is read from the global
router's log of that layout: 0 gcell edges short of
tracks, and 5 edges over the capacity that the flow's 25% adjustment leaves,
all with free tracks; the release 1.1 layout ends global routing with 21
such edges and none short of tracks. The sign-off rows' TNS is 0 because their worst setup
slack is positive, and their DRC count is the sign-off routing check's (0
violations) and DRC deck's (0 markers in the rules that it judges, on the
105 of the die's 525 windows that it ran).

The ``lka4`` rows are the flow's own figures. Their global routing ended
with 20, 16 and 21 edges over the capacity that the adjustment leaves, none
short of tracks, and the synthesis area counts the same 13 macros.

Record runs of release 1.4
==========================

Both levels were built and signed off from commit ``34e62ce`` with the
first step of the release procedure (``doc/release.rst``), one level in each
fresh clone with an empty build folder, side by side:

.. code-block:: sh

   make signoff LEVELS=lka SIGNOFF_FLAGS=--record SIGNOFF_THREADS=3
   make signoff LEVELS=lka4 SIGNOFF_FLAGS=--record SIGNOFF_THREADS=3

Each build ran the layout at 4 threads, then the project's own checks
(``route-check vt-mix hold-census check-spares check-pins ir-drop-shifted
xcheck scan-shift equiv views-read macro-slew flat-top``), which all passed,
then the whole sign-off. The final DEFs have SHA-256 ``2d05661a…`` (``lka``)
and ``a2e2fe05…`` (``lka4``).

Layouts before these
--------------------

The same procedure at commit ``2e7ef61``, whose flow extracted with a
setting fitted to sign-off's capacitance, ended in SIGNOFF FAIL on ``lka4``
(setup -2.7 ps at SS on two ends, ``runs/extraction_1.rst``). The fit was
taken back in commit ``240d1d4``. The ``lka`` run of ``2e7ef61`` was stopped
by hand after its slack check had passed, before its end.

Flow figures of the release layouts
-----------------------------------

These come from the builds' own reports, on the flow's extraction:

================================ ==================== ====================
figure                           lka                  lka4
================================ ==================== ====================
setup at SS, func / shift        +10.0 / +518.9 ps    +10.1 / +554.5 ps
hold at FF, func / shift         +7.8 / +7.8 ps       +8.2 / +8.2 ps
clock skew at SS / FF            28.3 / 26.0 ps       32.8 / 34.2 ps
early branch offset, SS / FF     41.3 / 19.8 ps       33.4 / 16.3 ps
hold buffers (census)            270 (3 behind        174 (0 behind
                                 ``win_tdata``)       ``win_tdata``)
Vt mix, SLVT / LVT / RVT         8.02 / 13.24 /       7.83 / 7.41 /
                                 78.74%               84.76%
flat top, shift at FF            +5.38 ps             +2.10 ps
================================ ==================== ====================

The clock skew figures leave the early branch out, as sign-off's clock
check does by its offset entry.

Sign-off
--------

``lka4``'s run took 104 minutes beside ``lka``'s and ended:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 3299 s
   SIGNOFF PASS lka4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its record rows are in ``runs/signoff.csv``. Its figures, from
``build/signoff/lka4/report.json``:

================================ ==========================================
figure                           ``lka4``, record run of ``34e62ce``
================================ ==========================================
setup slack, SS                  +13.7 ps (func), +556.5 ps (shift)
hold slack, FF                   +6.7 ps (func), +6.6 ps (shift)
clock skew, port skew, slew      45.3 ps (early branch counted), 11.4 ps,
                                 39.2 ps
cells                            68,277 synthesized, 76,293 placed
standard-cell area               13,028 um2
wire length                      619,692 um
workload power, clock, leakage   178.1, 8.3, 1.769 mW
static drop                      2.37%
coverage, mutants                99.6%, 99.1%; 27 of 30 and 20 of 20
bench                            312 cycles a block, 136 a row change,
                                 2,055 of fill; frame cycles 40,473,839
                                 (8K30) and 10,129,079 (4K120)
================================ ==========================================

Hold at FF, +6.6 ps in shift, is above the review's aim of +6 ps.

``lka``'s run was still running when this record was written, so it has no
record rows yet. The checks that had ended had all passed: lock, size,
structure, placement, design, crossings, equiv, lvs, grid, parasitics,
electrical, slack, corners, coverage, rtl, power, macros, ir, bench,
exceptions, constrained, clocks, sdc and routing (24). Gatesim, drc,
mutants, goals and record had not ended. The ``clocks`` check passed with
the early branch 41 ps before the mean register arrival at SS, so the
offset entry serves ``lka`` too. ``lka``'s run must be made again, with its
record rows committed, before the release run.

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

``lka``'s first run was stopped by hand during its own sign-off, after 24
checks had passed and before gatesim, drc, mutants, goals and record had
ended. Its build, with the own checks all passed, was kept, and the sign-off
alone was run again on it at commit ``507835b``, whose changes since
``34e62ce`` are documents and ``lka4``'s record rows:

.. code-block:: sh

   signoff run signoff/lka.toml -j 8 --record

It ran alone in 46 minutes and ended:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 2602 s
   PASS  mutants      2 of 2 items passed, 2768 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS lka: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its record rows are in ``runs/signoff.csv``. The run read the final DEF
``2d05661a…``. Its figures, from ``build/signoff/lka/report.json``:

================================ ==========================================
figure                           ``lka``, record run of ``34e62ce``'s layout
================================ ==========================================
setup slack, SS                  +12.2 ps (func), +518.7 ps (shift)
hold slack, FF                   +6.2 ps (func), +6.2 ps (shift)
clock skew, port skew, slew      52.1 ps (early branch counted), 9.8 ps,
                                 37.3 ps
cells                            95,083 synthesized, 104,638 placed
standard-cell area               17,532 um2 (68.1%)
wire length                      766,017 um
workload power, clock, leakage   194.8, 10.7, 1.808 mW
static drop                      2.31%
coverage, mutants                99.6%, 99.1%; 28 of 30 and 20 of 20
bench                            184 cycles a block, 224 a row change,
                                 1,927 of fill; frame cycles 23,908,583
                                 (8K60)
================================ ==========================================

Hold at FF, +6.2 ps, is above the review's aim of +6 ps. The ``clocks``
check passed with the early branch 41 ps before the mean register arrival at
SS, under the offset entry of ``signoff/lka.toml``.

SRAM clock pins on sign-off's parasitics
----------------------------------------

``scripts/check_macro_slew.tcl`` was run on each final DEF with the SPEF
that each record run wrote (``build/signoff/LEVEL/parasitics/SS.spef`` at
slow, ``FF.spef`` at fast), in place of the flow's extraction:

============ ==================== ====================
level        SRAM clock pins, SS  SRAM clock pins, FF
============ ==================== ====================
``lka``      31.6 to 39.0 ps      17.9 to 24.9 ps
``lka4``     31.6 to 33.1 ps      17.8 to 19.4 ps
============ ==================== ====================

Every macro pin passed its Liberty limit of 227 ps in those runs.

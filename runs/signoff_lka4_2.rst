Second whole sign-off of lka4
=============================

``signoff run signoff/lka4.toml -j 8 --record`` ran on the layout that
``make LEVEL=lka4 layout`` built at 4 threads from the sources of commit
``3f5b687``: the SRAM clocks on their buffer chains, the via resistance in
the flow's extraction, the window-ingest skid registers on their early
branch (tapped by the first rule of ``runs/early_clock_lka4.rst``), and the
port buffers kept through repair (``flow/keep_port_buffers.tcl``). It took
41 minutes and ended in SIGNOFF FAIL with 27 checks passed; the two that
failed, failed only on their pending rows, which nothing failed under any
more:

::

   FAIL  electrical   13 of 14 items passed, 417 s
           fail pending/port_buffers: nothing fails under the pending row lka4:electrical:port_buffers: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row lka4:record: remove the row
           note: 18 figures were written to runs/signoff.csv, not compared
   PASS  clocks       16 of 16 items passed, 1171 s
           note: 516 listed registers are not held to the mean arrival
   SIGNOFF FAIL lka4 (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Both rows were taken out of ``signoff/pending``. The ``clocks`` check read
the ``[[timing.offset]]`` entry of the skid registers as intended (516
registers, 60 ps before the mean arrival at SS on this layout). The record
rows it wrote were not committed, because the layout was rebuilt with the
balanced tap of the early branch (commit ``672a73e``) before its record run.

Figures from ``build/signoff/lka4/report.json``:

================================ ==========================================
figure                           this run (``3f5b687``)
================================ ==========================================
setup slack, SS                  +10.1 ps (func), +536.9 ps (shift)
hold slack, FF                   +5.7 ps in both modes
clock skew, port skew, slew      70.8 ps, 11.6 ps, 39.1 ps
cells                            68,277 synthesized, 76,579 placed
standard-cell area, utilisation  13,040 um2, 68.7%
wire length                      627,415 um
workload power, clock, leakage   178.1, 8.3, 1.770 mW
static drop                      2.37%
router violations, DRC           0, 0
================================ ==========================================

The hold slack at FF, +5.7 ps, is under the aim of +6 ps of the review
(R-1.3-e), where the flow's own extraction read +7.0 ps on the same layout.

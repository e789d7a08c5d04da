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

Record run on the layout with the balanced early branch
--------------------------------------------------------

With the two rows out of ``signoff/pending``, ``signoff run
signoff/lka4.toml -j 8 --record`` ran on the layout that ``make LEVEL=lka4
layout`` built at 4 threads from the sources of commit ``672a73e`` (the
early branch tapped where hold on its two sides is best balanced). ``make
LEVEL=lka4 route-check vt-mix hold-census check-spares check-pins
ir-drop-shifted xcheck scan-shift equiv views-read macro-slew`` passed on
the same layout first. The run took 39 minutes, beside a CI run, and ended:

::

   PASS  clocks       16 of 16 items passed, 1056 s
           note: 516 listed registers are not held to the mean arrival
   SIGNOFF PASS lka4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_cycles_per_block=312 bench_row_change_cycles=136 bench_frame_fill_cycles=2055 synth_cells=68277 die_area_um2=42377 core_area_um2=40609 cell_area_um2=12987 wire_length_um=6.1977e+05 power_mw=177.79 period_ns=0.67 setup_slack_ns=0.013245 hold_slack_ns=0.008344 timed_endpoints=79918 exceptions=11 excepted_endpoints=434 max_delays_ns=0.67 frame_cycles_8k30=4.0474e+07 frame_cycles_4k120=1.0129e+07

Its record rows are in ``runs/signoff.csv``. ``.ci/run`` in a fresh clone of
commit ``9121351`` built a final DEF equal to this one by SHA-256.

================================ ==========================================
figure                           record run (``672a73e``)
================================ ==========================================
setup slack, SS                  +13.2 ps (func), +554.4 ps (shift)
hold slack, FF                   +8.3 ps in both modes
clock skew, port skew, slew      43.4 ps, 13.1 ps, 37.9 ps
SRAM clock pin slew, SS / FF     31.6 to 33.0 ps / 17.8 to 19.3 ps (sign-off's
                                 parasitics, ``scripts/check_macro_slew.tcl``)
hold buffers (``make             200
hold-census``)
cells                            68,277 synthesized, 76,343 placed
standard-cell area, utilisation  12,987 um2, 68.6%
wire length                      619,772 um
workload power, clock, leakage   177.8, 8.3, 1.755 mW
static drop                      2.37%
Vt mix (``make vt-mix``)         5.7% SLVT, 10.6% LVT, 83.7% RVT
router violations, DRC           0, 0
coverage, mutants                99.6%, 99.1%; 27 of 30 and 20 of 20
================================ ==========================================

Hold at FF, +8.3 ps, is above the review's aim of +6 ps (R-1.3-e); the
flow's own extraction read +8.3 ps too. The mutant survivors are 2 and 24,
which rely on inputs that stay stable between load and use (read from the
RTL, not proved), and 26, a pair sum's bit 0, which changes no output.

Run with the record compared
----------------------------

``signoff run signoff/lka4.toml -j 8`` (no ``--record``) on the same layout,
with the sources of commit ``9d2d7d3``, compared the figures with the
committed record rows and ended:

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lka4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Whole sign-off of lka rebuilt for release 1.4, with the review's fixes
======================================================================

``signoff run signoff/lka.toml -j 8 --record`` ran on the ``lka`` layout
that ``make LEVEL=lka layout`` built at 4 threads from the sources of
commit ``888a6d1``: the RTL of record (release 1.3's function), the SRAM
clocks on buffer chains (R-1.3-f), the via resistance in the flow's routed
extraction (R-1.3-e) and the port buffers kept through repair. Later
commits up to the one that records it changed the view reader, the early
clock branch (which ``lka`` does not use) and documents, not the layout of
``lka``. ``make LEVEL=lka route-check vt-mix hold-census check-spares
check-pins ir-drop-shifted xcheck scan-shift equiv views-read macro-slew``
passed on the same layout first (``views-read`` after commit ``3f5b687``).
The run took 49 minutes, beside other runs, and ended:

::

   SIGNOFF PASS lka: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_cycles_per_block=184 bench_row_change_cycles=224 bench_frame_fill_cycles=1927 synth_cells=95083 die_area_um2=49470 core_area_um2=47559 cell_area_um2=17557 wire_length_um=7.5721e+05 power_mw=194.58 period_ns=0.67 setup_slack_ns=0.011305 hold_slack_ns=0.008563 timed_endpoints=1.0089e+05 exceptions=11 excepted_endpoints=434 max_delays_ns=0.67 frame_cycles_8k=2.3909e+07

Its record rows are in ``runs/signoff.csv``.

Figures against release 1.3
---------------------------

Release 1.3's figures come from its record run (``runs/signoff_6.rst``) and
from its layout rebuilt from ``e341460`` for the SRAM clock slew and the
hold buffers. The SRAM clock slew of this layout was read by
``scripts/check_macro_slew.tcl`` on the parasitics that this sign-off run
extracted (``build/signoff/lka/parasitics/SS.spef`` and ``FF.spef``); the
flow's own extraction reads 31.6 to 38.7 ps at SS and 17.7 to 24.9 ps at FF.

================================ ========================== ==========================
figure                           rebuilt (this run)         release 1.3
================================ ========================== ==========================
setup slack, SS                  +11.3 ps (func),           +11.7 ps, +542.9 ps
                                 +543.3 ps (shift)
hold slack, FF                   +8.6 ps in both modes      +4.8 ps in both modes
clock skew, port skew, slew      27.3 ps, 11.0 ps, 36.8 ps  31.8 ps, 9.1 ps, 38.5 ps
SRAM clock pin slew, SS          31.6 to 39.0 ps            137 to 342 ps (window
                                                            banks), 34 to 56 ps (others)
SRAM clock pin slew, FF          17.8 to 25.2 ps            124 to 324 ps (window banks)
hold buffers (``make             522                        510
hold-census``)
cells                            95,083 synthesized,        95,083, 104,911
                                 104,969 placed
standard-cell area, utilisation  17,557 um2, 68.2%          17,571 um2, 68.2%
wire length                      757,215 um                 791,648 um
workload power, clock, leakage   194.6, 10.5, 1.803 mW      194.9, 10.7, 1.808 mW
static drop                      2.31%                      2.31%
Vt mix (``make vt-mix``)         7.7% SLVT, 13.3% LVT,      8.1%, 13.1%, 78.8%
                                 79.0% RVT
coverage, mutants                99.6%, 99.0%; 28 of 30     same
                                 and 20 of 20
================================ ========================== ==========================

The worst hold at FF rose from +4.8 to +8.6 ps, above the review's aim of
+6 ps (R-1.3-e); the flow's own extraction read +8.5 ps on this layout. Of
the 522 hold buffers, 264 sit behind ``win_tdata``: ``lka`` does not clock
its window-ingest registers early, as ``lka4`` does.

Run with the record compared
----------------------------

``signoff run signoff/lka.toml -j 8`` (no ``--record``) on the same layout,
with the sources of commit ``9d2d7d3``, compared the figures with the
committed record rows and ended:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lka: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

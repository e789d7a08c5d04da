First whole sign-off of lka4
============================

``signoff run signoff/lka4.toml -j 6`` ran on the layout that ``make
LEVEL=lka4 layout`` built from commit ``4287a86`` (the floorplan of
``runs/placement_lka4.rst``, before the early clock branch of
``runs/early_clock_lka4.rst``). It took 48 minutes and ended in SIGNOFF FAIL
with 27 checks passed and two failed:

::

   FAIL  electrical   12 of 13 items passed, 742 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: win_tdata[2]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lka4: run once with --record, and commit it
   SIGNOFF FAIL lka4 (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Both stand in ``signoff/pending``. The record is written once the layout is
closed. The port buffer of ``win_tdata[2]`` was not traced in this run; the
flow buffers every input at placement, so a later stage removed or bypassed
that one.

Figures
-------

================================ ==========================================
figure                           value
================================ ==========================================
setup slack, SS                  +14.2 ps (func), +558.4 ps (shift)
hold slack, FF                   +7.2 ps in both modes
clock skew, port skew, slew      32.2 ps, 9.8 ps, 39.1 ps
clock latency                    280.7 ps (hclk at SS)
outline                          225.504 x 187.92 um (42,377 um2), core
                                 221.184 x 183.6 um
cells                            68,277 synthesized, 76,485 placed
standard-cell area, utilisation  13,026 um2, 68.7%
power on the workload            177.7 mW (clock 8.1 mW), leakage 1.763 mW
static drop                      2.37% (16.6 mV)
cycles per block, row change,    312, 136, 2,055
fill
frame cycles, 8K30 and 4K120     40,473,839 and 10,129,079 (limits
                                 49,751,243 and 12,437,810)
coverage                         99.6% lines, 99.1% branches
mutants                          90% of all, 100% in control logic
drc, router violations           0, 0
================================ ==========================================

Every other check passed: lock, placement, size, structure, design, grid,
lvs, crossings, equiv, parasitics, slack, corners, coverage, bench, power,
routing, rtl, ir, exceptions, constrained, clocks, sdc, macros, drc, gatesim,
mutants and goals. SRAM timing and power rest on the typical-only views and
the specification's estimates, so those figures are estimates.

Not judged in this run: the SRAM clock pins' slew (no check of the
sign-off command reads them), and the layout with the early clock branch,
which came after it.

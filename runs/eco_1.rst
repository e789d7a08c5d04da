First ECO: leakage recovery
===========================

The ECO stage (``make eco``, ``flow/eco.tcl``) runs on the routed DEF before
fill. It reads the wires extracted in a session of its own, times both modes
at SS and FF in one session, and moves SLVT and LVT cells one threshold up in
passes of falling slack (200 ps down to 18 ps). After each pass it takes back
the swaps on every path under the setup margin or under 0 ps of hold, and
reads the constraints again before it stops. Cells that drive or take a clock
net and the clock gates keep their threshold. A threshold swap keeps the
footprint and the pins, so no wire is touched. On this layout the DEF that the
stage wrote differs from the routed one in the masters alone.

The setup margin is 10 ps (1.5% of the 670 ps period). On the layout before
the ECO the flow's routed timing read the worst setup 5 ps below the sign-off
timer (+17.3 ps against +22.3 ps), and the rest allows for layouts of later
runs, whose paths the ECO has not seen. Hold at FF may not fall below 0.

Runs
----

``make eco finish gds timing-routed route-check vt-mix equiv power``
rebuilt the layout from the floorplan (the settings had changed), and the
routed DEF came out the same as before. The stage then found 33,113 cells that
could change threshold, and 1,533 clock cells that keep theirs. From its log:

.. code-block:: text

   ECO start: setup 17.30 ps, hold 7.51 ps, SLVT 13009, LVT 21637, RVT 74547
   ECO:  19163 candidates (57.9%) have 50 ps of setup slack or more
   ECO:  29802 candidates (90.0%) have 25 ps of setup slack or more
   ECO pass at 100 ps: 4381 swapped, 293 taken back
   ECO pass at 70 ps: 8190 swapped, 2139 taken back
   ECO pass at 18 ps: 3854 swapped, 3732 taken back
   ECO after the pass at 18 ps: setup 10.01 ps, hold 8.55 ps, SLVT 9376, LVT 12693, RVT 87124
   ECO: 16210 threshold steps kept
   ECO: no miss to repair, no wire changed

In all, 14,730 cells changed (11,097 LVT to RVT, 2,153 SLVT to LVT and 1,480
SLVT to RVT), 2,897 of them flip-flops. The hold figure of the ECO session
moved from 7.51 to 8.55 ps once the constraints were read again; the flow's
one-corner reports read 8.5 ps both before and after.

Two faults of the first versions of the stage were found on the way. Both
left the worst setup a few tenths of a picosecond under the margin. First, a
swap on a side input of a path cell slows that cell's output slew, because
the timer carries the slowest input's slew. Such swaps are now taken back
with those on the path. Second, the input budgets count from the mean
register clock arrival, which moves a little as flip-flops change threshold.
The routed timing, which reads the constraints afresh, then read +9.6 ps on
``res_tready`` to ``res_tdata``. The stage now reads the constraints again
before it ends each pass.

Before and after
----------------

Power is the flow's estimate (``make power``) on the workload activity that
sign-off writes from the bench's sustained run, in the functional mode. It
leaves out the SRAM power estimates that sign-off adds (83 mW), which is why
its totals are below sign-off's 197.4 mW.

==========================================  ============  ============
figure                                      routed        after ECO
==========================================  ============  ============
worst setup, func, SS                       +17.3 ps      +10.0 ps
worst setup, shift, SS                      +538.4 ps     +538.4 ps
worst hold, func, FF                        +8.5 ps       +8.5 ps
worst hold, shift, FF                       +8.5 ps       +8.5 ps
SLVT / LVT / RVT (instances)                11.9 / 19.8   8.6 / 11.6
                                            / 68.3%       / 79.8%
cells changed                               n/a           14,730
router violations                           0             0 (no reroute)
cell leakage, TT                            0.200 mW      0.151 mW
leakage with SRAMs, TT                      1.876 mW      1.826 mW
total power, TT                             115.1 mW      114.5 mW
cell leakage, SS                            1.410 mW      1.086 mW
leakage with SRAMs, SS                      3.085 mW      2.762 mW
==========================================  ============  ============

The swaps cut the cells' leakage by a quarter at both corners, but the total
moves by 0.5%. At TT the SRAMs' views give 1.676 mW of the 1.826 mW of
leakage, and internal and switching power are over 98% of the total. Of the
cells' remaining 0.151 mW, the clock tree, which keeps SLVT, gives 0.047 mW.

Checks
------

After the ECO, ``make route-check``, ``make vt-mix`` and ``make equiv``
passed (the equivalence check proved the routed netlist equal to the RTL in
21 s). ``signoff run signoff/lka.toml --only slack,electrical`` on the layout
of this record gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 476 s
   PASS  slack        48 of 48 items passed, 478 s
   figures: period_ns=0.67 setup_slack_ns=0.010177 hold_slack_ns=0.007888

Sign-off read setup +10.2 ps (func) and +542.5 ps (shift) at SS, and hold
+7.9 ps at FF in both modes, against +22.3 ps and +7.9 ps before the ECO. The
same two checks on the layout of the version that left +9.6 ps in the flow's
report had read the same figures.

The repair of misses was run once, in a scratch copy of the stage with no
swaps and a setup margin of 25 ps, on this layout. It resized 556 cells and
added 2,644 hold buffers (the flow's hold margin of 10 ps), and the
incremental route left 0 router violations on the 6,324 nets that it took up.
That layout was not timed with extracted wires and is not kept. The rest of
sign-off (layout, DRC, LVS, drop and power) was not run on the ECO's layout.

Port paths, on the final layout
-------------------------------

On the layout with the scan chains stitched along the clock tree and the new
power grid (``hold_buffers.rst``, ``ir_drop.rst``), the stage as first
written brought the ``res_*`` outputs to +11.7 ps of setup at SS in the
flow's timing. The block's own checks allowed that, but the top run of
``make views-read``, which reads the Liberty model with the 5% derates and no
common clock path credit, read them at -1.0 ps and failed. The model read the
outputs about 13 ps below the flow's timing (``win_tready`` 10.8 against
23.6 ps, ``res_*`` -1.0 against 11.7 ps). Paths from and to the ports now keep
25 ps in the flow's timing (``eco_port_margin``), the block's 10 ps plus that
gap, and swaps on them are taken back like any other.

================================== ================== ==================
figure (flow, SS)                  10 ps everywhere   25 ps at the ports
================================== ================== ==================
``res_*`` outputs, flow            +11.7 ps           +29.5 ps
``res_*`` outputs, model at a top  -1.0 ps            +16.8 ps
``win_tready``, flow               +23.6 ps           +45.8 ps
threshold steps kept               16,135             16,044
================================== ================== ==================

On that layout the stage found 33,002 cells that may change threshold (1,502
clock cells keep theirs), 59.4% of them with 50 ps of setup slack or more.
It kept 16,044 threshold steps and had no miss to repair, so no wire changed.
The flow's power estimate (``make power``, workload activity, functional
mode, SRAM estimates left out) read:

========================= ============== ==============
figure                    before the ECO after the ECO
========================= ============== ==============
cell leakage, TT          0.197 mW       0.145 mW
cell leakage, SS          1.379 mW       1.045 mW
leakage with SRAMs, TT    1.873 mW       1.821 mW
total power, TT           114.2 mW       113.6 mW
SLVT / LVT / RVT          12.9 / 20.2 /  9.3 / 11.9 /
                          66.9%          78.8%
========================= ============== ==============

The sign-off figures of this layout are in ``signoff_3.rst``.

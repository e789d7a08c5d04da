Sign-off of the closed layout from a clean checkout
===================================================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command in a fresh clone
of commit ``3236673``, with build/ a link to an empty folder, and took 63
minutes. It synthesised the frozen RTL, laid the block out through the ECO
stage, fill and GDS in 10 minutes, and ran the project's own checks, which
all passed: route check, Vt mix (``vt_mix.rst``), hold census (2,319 hold
buffers), drop with shifted bumps, reset X-check, scan shift through all 24
chains of the routed netlist, equivalence of the routed netlist (29 s), and
the views read as a top (``views.rst``). The whole sign-off then ran at six
threads in 50 minutes and wrote the figures into ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 365 s
   PASS  lvs          7 of 7 items passed, 549 s
   PASS  slack        48 of 48 items passed, 599 s
   PASS  power        4 of 4 items passed, 1400 s
   PASS  clocks       16 of 16 items passed, 1723 s
   PASS  ir           2 of 2 items passed, 2046 s
   PASS  routing      5 of 5 items passed, 2303 s
   PASS  gatesim      24 of 24 items passed, 2792 s
   PASS  drc          3 of 3 items passed, 2865 s
   PASS  mutants      2 of 2 items passed, 3017 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lka: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout in the clone came out the same as the one built in the working
repository (equal final DEF), so the records of the single changes
(``hold_buffers.rst``, ``eco_1.rst``, ``ir_drop.rst``, ``views.rst``) describe
this layout.

Before and after
----------------

The freeze layout is the one of ``signoff_2.rst`` (clean ``make signoff`` of
commit ``97f78d4``). Every figure below is from the sign-off report of the
run named in the column, unless the row names the flow.

=============================== ================= =================
figure                          freeze layout     closed layout
=============================== ================= =================
setup slack, SS (func)          +22.3 ps          +12.8 ps
hold slack, FF (func, shift)    +7.9 ps           +8.5 ps
clock skew                      29.0 ps           43.4 ps
port skew                       15.9 ps           16.8 ps
clock slew                      30.4 ps           34.3 ps
hold buffers (flow census)      7,636             2,319
placed cells                    109,193           104,257
standard-cell area              17,986 um2        17,565 um2
utilisation                     69.1%             68.2%
wire length                     754,356 um        769,555 um
power, workload                 197.4 mW          195.8 mW
leakage, TT                     1.876 mW          1.821 mW
clock power                     12.2 mW           11.4 mW
SLVT / LVT / RVT (make vt-mix)  11.9/19.8/68.3%   9.3/11.9/78.8%
static drop, worst rail (VSS)   2.37%             2.31%
static drop, early (flow, VSS)  2.86%             1.90%
DRC markers in judged rules     0                 0
=============================== ================= =================

Setup slack fell by the design of the ECO stage, which spends slack above
10 ps (25 ps on port paths) on higher thresholds. Leakage fell by a quarter in
the standard cells, but the SRAM views give 1.676 of the 1.821 mW. The clock
skew rose with a tree that the builder made differently on the same sinks
(``hold_buffers.rst``); no limit applies to it, and port skew and clock slew
stay within theirs. Wire length rose by 2%, because links along the tree are
longer than links by location.

What this run did not cover: the deck sampled 105 of the die's 525 windows
(108,627 markers in 17 rules that stock blocks also break are not judged),
power and drop rest on the specification's SRAM estimates and typical-only
views, and the repair branch of the ECO stage had nothing to repair.

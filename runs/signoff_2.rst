Sign-off from a clean checkout
==============================

``make signoff`` ran as one command in a fresh clone of commit ``97f78d4``
(the layout of the RTL freeze, with the locked limits that hold its outline),
with build/ a link to an empty folder. It synthesised and laid out the block
in 6 minutes, ran the project's own checks (route check, Vt mix, X-check,
scan shift through all 24 chains, equivalence of the routed netlist) in
2 minutes, all passing, and then the whole sign-off at six threads in
53 minutes:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 1090 s
   PASS  power        4 of 4 items passed, 1395 s
   PASS  ir           2 of 2 items passed, 2150 s
   PASS  drc          3 of 3 items passed, 3072 s
   PASS  mutants      2 of 2 items passed, 3200 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lka: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The layout came out equal to the one of the earlier whole runs
(``signoff_1.rst``), so every figure and the record matched. The clone stood
outside the folder that holds the locked limits, so the lock check had
nothing to compare; ``make ci`` compares them.

=========================== ==============
figure                      clean run
=========================== ==============
setup slack (SS)            +22.3 ps
hold slack (FF)             +7.9 ps
clock skew                  29.0 ps
port skew                   15.9 ps
placed cells                109,193
standard-cell area          17,986 um2
power (workload)            197.4 mW
leakage (TT)                1.88 mW
static drop, worst rail     2.37%
=========================== ==============

This layout is the baseline of the closure work that follows (hold
buffers, leakage recovery, drop margin).

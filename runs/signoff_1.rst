First whole sign-off run
========================

The first whole run of ``signoff run signoff/lka.toml`` on the layout of the
RTL freeze took 44 minutes at eight threads. It passed 26 checks and failed two
on entries that the configuration did not yet have:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 78 s
           fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": haddr[0], haddr[1], htrans[0]
   FAIL  crossings    2 of 3 items passed, 253 s
           fail unlisted/func: 180 crossings with no [[crossing]] entry: u_ahb_regs.bus_reset_flag (hclk) to u_core_regs.u_bus_reset_sync.stage1 (clk), ...
   PASS  slack        48 of 48 items passed, 622 s
   PASS  ir           2 of 2 items passed, 1994 s
   PASS  drc          3 of 3 items passed, 2211 s
           note: the deck ran on 105 of the die's 525 windows; --seed draws others
           note: 108265 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 2295 s
   PASS  mutants      2 of 2 items passed, 2373 s
   SIGNOFF FAIL lka (not signed off): 26 passed; failed: structure, crossings

The unread inputs are the byte lanes of ``haddr`` and the SEQ bit of ``htrans``,
which word-only access does not need; they are now listed with that reason.
The crossings are the levels of the three four-phase handshakes and the two
reset states (synchronisers), and the data that those handshakes hold
(qualified); they are now listed by scheme. A run of the two checks alone then
passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 38 s
   PASS  crossings    7 of 7 items passed, 95 s
   SIGNOFF PARTIAL lka (not signed off): 2 passed

============================ ============ =============
figure                       first run    limit
============================ ============ =============
setup slack (SS)             +22.3 ps     >= 0
hold slack (FF)              +7.9 ps      >= 0
static drop, worst rail      2.37%        3%
power (workload)             197.4 mW     none
clock skew                   29 ps        (clocks check)
router violations            0            0
============================ ============ =============

The drop and power figures are estimates because the SRAMs have
typical-only views and their power is the specification's estimate.

Second whole run
----------------

The whole run again, with the entries added, on the same layout:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  slack        48 of 48 items passed, 641 s
   SIGNOFF PASS lka: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures replace the first run's in ``runs/signoff.csv``; they are the
same to the digits recorded.

Static drop on VSS
==================

The SoC's bumps are assumed on a 50 um grid for each rail, VDD at
(25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um from the die
origin, with 16 um pads. On the 243.648 x 203.040 um die the VSS pads cover
only 42 to 158 um in y, because the row at y = 200 um falls off the north edge.
The window bank row (six SRAMs of 8 mW each, estimated) sits between y = 116.6
and 200.6 um, right where VSS has no pad.

Cause
-----

The flow's early drop check (``make ir-drop``: placed design, default activity,
slow corner, supply 0.63 V) read 2.86% on VSS. Its voltage file put the worst
points on the west end of the bank row:

.. code-block:: text

   u_front.u_window_banks.u_bank0.u_macro  (10.5, 158.5)   18.0 mV
   u_front.u_window_banks.u_bank1.u_macro  (42.3, 158.5)   16.5 mV
   cells in the bank0/bank1 channel        (21.7, 192.2)   15.0 mV

M9 had four 1.6 um straps of each rail under each pad column and nothing
between them, 12.8% of M9 for each rail. North of the top VSS pad row, and
west of x = 42 um, the bank row's ground current ran sideways on M8 to the
nearest VSS column and then south on its four M9 straps to the pads at
y = 150 um. The same grid could not be fed at all with the bumps half a pitch
off in x, because every pad then sat over straps of the other rail.

Fix
---

M9 carries only power, so it now holds 1.5 um straps of VDD and VSS that
alternate every 2.5 um across the whole core (30% of M9 for each rail, at the
1.0 um spacing that the kit asks of wide straps, as on M8). The straps stand a
quarter pitch off the pad centres, so each pad covers three straps of its own
rail on the assumed grid and with the bumps half a pitch off. M2 to M7 are
unchanged. The sign-off feed points (``signoff/lka.bumps.toml``) are now read
from the M9 straps under each pad, four points along each strap.

After the fix the worst early VSS points are still the west banks (bank0
12.0 mV, bank1 11.8 mV), though bank1 lies next to a pad. The rest of the drop
sits in the stack from the SRAMs' M4 pins up to M8, where M6 carries the
current sideways to M7 straps 10.8 um apart. Trial grids on the placed design
with twice the M5, M6 or M7 straps everywhere gave 10.7, 10.1 and 10.9 mV on
VSS instead of 12.0 mV, and extra M6 and M7 straps over the SRAMs alone gave
10.3 mV. Each costs signal tracks over the macro field that the crossbar
uses, for about a seventh of the drop, so M2 to M7 were left as they are.

The sign-off check gains far less. It adds the specification's SRAM power to
each SRAM's own Liberty power (about 4.1 mW each on the workload), so every
SRAM draws roughly half as much again as in the early check, and its worst
point moves to the vector store on the east edge:

.. code-block:: text

   before  drop/VSS  2.3729 %, 16.6 mV at u_result_output.u_buffer1.u_macro (224.849, 25.248)
   after   drop/VSS  2.3136 %, 16.2 mV at u_front.u_vector_store.u_bank2.u_macro (233.108, 154.704)
   after   drop/VDD  1.2833 %, 8.98 mV at u_front_u_window_banks_u_bank4_u_macro_clock_buffer (118.53, 200.61)

A VSS strap now runs over each vector-store SRAM, and its drop (16.2 mV
before and after) is set by the same M4 to M8 stack. The west end of the bank
row fell from 14.9 to 14.4 mV and the output buffer from 16.6 to 14.6 mV.
What limits the sign-off figure is therefore the grid under M8 over the SRAMs,
not the bump feed.

Results
-------

Early figures are from ``make ir-drop`` (placed design, default activity,
slow corner, 0.63 V). Sign-off figures are from
``signoff run signoff/lka.toml --only grid,ir`` on the routed layout (workload
activity, typical corner, 0.7 V). Before the fix, the sign-off figures are
those of the whole sign-off run of the block.

==== ======================== ======================== ======================== ========================
rail early, before            early, after             sign-off, before         sign-off, after
==== ======================== ======================== ======================== ========================
VDD  1.16% (7.34 mV)          1.14% (7.21 mV)          1.27% (8.9 mV)           1.28% (8.98 mV)     
VSS  2.86% (18.03 mV)         1.90% (11.95 mV)         2.37% (16.6 mV)          2.31% (16.2 mV)     
==== ======================== ======================== ======================== ========================

Shifted bumps
-------------

``make ir-drop-shifted`` runs the early check with both rails' bumps moved by
half a pitch (25 um) in x, in y and in both, and writes
``build/flow/ir_drop_shift_x.rpt``, ``_y.rpt`` and ``_xy.rpt``. Pads that
fall partly off the die are left out, and so are pads that cover no strap of
their own rail. The report counts the latter.

===== ================ ================ ================ ================
shift VDD before       VSS before       VDD after        VSS after
===== ================ ================ ================ ================
none  1.16%            2.86%            1.14%            1.90%
x     no pad fed       no pad fed       1.39%            1.59%
y     2.24%            1.60%            1.65%            1.29%
x, y  no pad fed       no pad fed       2.06%            0.90%
===== ================ ================ ================ ================

On the old grid a shift in x put every pad of both rails over the other
rail's straps. The check stops at the first rail with no pad fed (VDD), and
VSS follows from the strap positions.

With a shift in y the VDD row at y = 200 um falls off the die instead of the
VSS row, so VDD becomes the worse rail. The worst shifted figure, 2.06% on
VDD with both shifts, sits at the west end of the bank row.

Timing and checks
-----------------

The grid change reran every stage from the power grid. The flow's own routed
timing did not move (the figures before are those of the second route):

===== ====== ================== ================== =================
mode  corner setup, before      setup, after       hold, after
===== ====== ================== ================== =================
func  SS     +17.3 ps           +17.3 ps           +22.4 ps
func  FF     +158.2 ps          +157.7 ps          +8.5 ps
shift SS     +538.4 ps          +537.9 ps          +22.4 ps
shift FF     +606.7 ps          +606.5 ps          +8.5 ps
===== ====== ================== ================== =================

Hold before the change was +22.4 ps at SS and +8.5 ps at FF in both modes.
The router left 0 violations, and ``make route-check`` and
``make check-floorplan`` passed. ``signoff run signoff/lka.toml --only drc``
on the new GDS passed (3 of 3 items, on 105 of the die's 525 windows, with the
same 108,265 unjudged markers in the 16 rules that stock blocks also break).
``--only grid,ir`` passed grid (7 of 7 items) and ir (2 of 2). These sign-off
runs read the layout built before the comments of the grid script were last
edited. A rebuild from the committed scripts gave the same drop, slack and
router figures, and the same feed points.

Not checked
-----------

The shifted figures are early only. The sign-off run judges the assumed bump
grid alone. The SRAM powers are the specification's estimates, so every figure
here is an estimate.

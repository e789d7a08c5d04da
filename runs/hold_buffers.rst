Hold buffers on scan links
==========================

The second route carried 7,636 hold buffers, which serve no function and cost
area, leakage and routing. ``make hold-census`` (``scripts/hold_census.tcl``)
follows each chain of hold buffers in a layout to the pins behind it and sorts
them by class. On the layout of the whole sign-off run it reads:

.. code-block:: text

   class                       buffers
   scan input (SI)                5155
   flip-flop data (D)              221
   functional logic input         1942
   SRAM input                      299
   several classes                  19
   total                          7636
   scan link                     links buffered
   within one clock leaf         13082       41
   between clock leaves          11149     4352

Cause
-----

The chains were stitched by location after placement, before the clock tree
existed, in bands of rows. Almost half of the links from one flip-flop's QN to
the next SI then joined flip-flops on different leaves of the ``clk`` tree. A
scan link has no logic, so at FF its clock-to-output delay is smaller than the
skew between two leaves plus the 8 ps hold uncertainty and the 10 ps repair
margin. Nearly every such link got buffers (4,352 of 11,149), against 41 of
the 13,082 links within one leaf. The clock tree stage now counts the hold
endpoints under the margin before repair, by scene and by the pin they end on
(``7_before_repair.rpt``). With the old stitch it read:

.. code-block:: text

   scene          scan SI  flop data       SRAM  ...  below 0      worst
   func_slow           58        305          0            70      -17.9
   func_fast         2671        521        514          1086      -20.6
   shift_slow          58        305          0            70      -17.9
   shift_fast        2671        524        514          1086      -20.6

SI endpoints count in both modes because the kit's scan flip-flop views time
the SI check whatever the level of SE, so functional mode repairs them too.

Fix
---

The chains are now stitched inside the clock tree stage, once both trees are
built, the SRAM clocks hang on them and ``hclk`` is delayed to ``clk``
(``flow/scan_stitch.tcl``, sourced by ``flow/clock_tree.tcl``). The stitch
walks each tree from its port through buffers and clock gates, and takes the
net on a flip-flop's CLK pin as its leaf, so gated registers group by their
gated leaf. It orders the flip-flops leaf by leaf, depth first, with sibling
subtrees visited nearest first, and within a leaf nearest first with the
crossings of the path removed. The ``clk`` order is then cut into 24 chains of
1,010 or 1,011 flip-flops. The 155 ``hclk`` flip-flops close the chain whose
``clk`` part ends nearest them, behind a lockup latch on the leaf of the last
``clk`` flip-flop. Synchroniser stages stay paired, so no chain ends on a
first stage. The separate stitch stage is gone. The placed picture now comes
from the placed layout, and ``make scan-shift`` reads the routed layout, whose
chain order is final.

The new order puts 23,033 links within one leaf and 1,198 between leaves. Its
scan wiring is longer (about 48 mm against 32 mm of link length, by the cells'
positions), because a leaf's registers are spread wider than a band of rows,
so 495 links over 10 um get their own buffer, against 44 before.

Results
-------

Before is the layout of the whole sign-off run (second route). After is
``make layout`` on this branch, with the sign-off command's
``--only slack,electrical,clocks,crossings`` run on it. ``make route-check
check-floorplan check-floorplan-catches scan-shift scan-shift-catches equiv
vt-mix`` passed on the new layout, and equivalence of the routed netlist with
the RTL was proved with ``scan_en`` at 0.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold buffers (census)
     - 7,636
     - 2,319
   * - on scan inputs (SI)
     - 5,155
     - 107
   * - on flip-flop data (D)
     - 221
     - 619
   * - on functional logic inputs
     - 1,942
     - 1,413
   * - on SRAM inputs
     - 299
     - 180
   * - hold buffers inserted at the tree, at global routing
     - 4,747, 2,890
     - 1,570, 762
   * - SI endpoints under the margin at FF before repair
     - 2,671
     - 45
   * - scan links between clock leaves
     - 11,149
     - 1,198
   * - placed cells (no fill, tap or macros)
     - 109,193
     - 104,257
   * - standard-cell area
     - 17,986 um2
     - 17,565 um2
   * - worst setup at SS, flow / sign-off
     - +17.3 / +22.3 ps
     - +16.1 / +20.6 ps
   * - worst hold at FF, func, flow / sign-off
     - +8.5 / +7.9 ps
     - +8.2 / +8.4 ps
   * - worst hold at FF, shift, flow / sign-off
     - +8.5 / +7.9 ps
     - +8.2 / +8.4 ps
   * - clock skew, port skew, clock slew (sign-off clocks)
     - 29, 16, 30 ps
     - 43, 17, 35 ps
   * - scan shift simulation
     - pass, 24 chains
     - pass, 24 chains of 1,010 to 1,011, routed netlist
   * - Vt mix (SLVT, RVT)
     - 11.9%, 68.3%
     - 12.9%, 66.9%
   * - workload power, flow estimate at TT (``make power``)
     - 115.1 mW
     - 114.2 mW

The hold buffers on functional paths (D, logic, SRAM) went from 2,481 to
2,212, which is within what repair varies from run to run. Before repair at
the tree their endpoints are unchanged:

.. code-block:: text

   scene          scan SI  flop data       SRAM  ...  below 0      worst
   func_fast           45        518        419           601      -14.5
   shift_fast          45        519        419           601      -14.5

Hold margin
-----------

``hold_margin`` (10 ps) is the target of hold repair at the clock tree stage
and at global routing. The flow loses hold slack in two steps:

* From the tree to global routing, the worst hold went from +9.97 ps with
  placement parasitics to +1.42 ps on the global routes, before any repair
  there. The margin at the tree covers this drift of 8.6 ps, and a smaller one
  would move that repair to global routing.
* From global routing to sign-off it went from +9.93 ps to +8.2 ps in the
  flow's routed timing and +8.4 ps at sign-off. Before this change the same
  steps read +10.0, +8.5 and +7.9 ps, so the gap is 1.5 to 2.1 ps.

The margin is therefore about 8 ps more than the gap at global routing, where
the hold WNS before repair was +0.7 ps and every one of its 761 hold buffers
went to the margin alone. The margin is left at 10 ps in this change, because
one value serves both stages and the tree stage needs it. A margin of its own
for global routing, of about twice that gap (4 ps), would remove most of those
buffers.

Sign-off
--------

``signoff run signoff/lka.toml --only slack,electrical,clocks,crossings`` on
the new layout passed slack (48 of 48 items), electrical (13 of 13) and clocks
(16 of 16), and failed crossings:

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry:
     u_ahb_regs.u_core_reset_sync.stage2 (hclk) to scan_out[20] (clk).
   fail other/u_ahb_regs.bus_reset_flag: u_ahb_regs.bus_reset_flag, scan_out:
     matches no crossing that an earlier entry has not taken

The sign-off configuration names the ``hclk`` flip-flop that ends the chain
crossing between the clocks, and that flip-flop is now a different one. The
entry in ``signoff/lka.toml`` was moved to it with the same reason, and
``--only crossings`` was run again: it passed, 7 of 7 items. Any change of the
chain order can move that flip-flop again, so the entry must follow
``scan_chains.txt``.

The clock skew figure rose from 29 to 43 ps. Port skew and clock slew stay
within their limits. The cause was looked for afterwards on the final routed
layouts of commits ``97f78d4`` (freeze) and ``3efcdf9`` (closed; the same
layout as ``3236673``), each rebuilt by ``make layout``, with a scratch script
of the layout tool's timer (not committed) that read the flow's extraction at SS in
the functional mode and listed the clock arrival at every register clock pin:

- The tree builder saw the same sinks. Global and detailed placement are
  identical in the two runs (106,125 cells at equal positions); the stitch
  before the tree at the freeze moved 7 flip-flops and added 81 slew buffers
  on scan nets. The legalisation after the tree moved 1,314 flip-flops at the
  freeze and 1,110 in the closed run, none of them among the latest ones
  below, so stitching after the tree did not move the late sinks.
- The tree it built is different: 1,476 buffers of which 708 BUFx4, against
  1,506 of which 378 BUFx4 at the freeze.
- Arrivals of the 24,101 scan flip-flops at SS spread from 300.0 to 335.5 ps
  at the freeze and from 297.6 to 344.6 ps now; the mean fell from 314.1 to
  308.4 ps. The latest are the read registers of window bank 5, behind their
  clock gate: 322 ps at the freeze, 344.6 ps now. Their gated leaf is a BUFx4
  driving 23 sinks (35 ps of slew), where the freeze had a BUFx8 driving 20,
  and the branch above the clock gate ends in a BUFx8 with 9 loads and 57 ps
  of slew.

So the rise comes from the tree builder's choice of buffers on gated
branches, which it balances coarsely against free ones, and not from the
order of the chains. The read registers of bank 5 capture the SRAM's read
data, so their late clock adds setup slack to that path. Nothing was changed
for it, since no limit applies to the figure.

What was not run
----------------

The whole sign-off run was not made on this layout alone, since the ECO
stage followed it at once, so DRC, LVS, IR drop and sign-off's own power were
read only on the final layout (``signoff_3.rst``). The power row is the
flow's estimate (``make power``: workload activity written by sign-off,
functional mode, TT, SRAM estimates left out) on the routed DEF before fill
and ECO, against the same estimate on the freeze layout (``eco_1.rst``).
The clock and combinational groups fell by 0.8 and 0.2 mW.

Early clock for the window ingest of lka4
=========================================

On the first ``lka4`` layout, 94 of the 307 hold buffers sat behind
``win_tdata``. The skid registers of the window ingest (``skid_head`` and
``skid_spare``, 516 flip-flops) take each bit through one mux from the west
pins, and the minimum input delay is 0 against the mean register arrival. At
FF the input delay is referred to that mean with the early derate and the
capture clock takes the late one, so even a register at the mean needs about
25 ps of data delay. Before repair at the tree stage the worst of these ends
read:

.. code-block:: text

   0.0    167.5   clock network delay (propagated)
   0.0    167.5 v input external delay
   1.3    168.8 v win_tdata[85] (in)
   9.5    178.4 v input290/Y (BUFx3_ASAP7_75t_SL)
  12.9    191.2 v _102945_/Y (AO32x1_ASAP7_75t_R)
 189.3    189.3   clock network delay (propagated)
  -14.1   slack (VIOLATED)

Change
------

``flow/early_clock.tcl``, sourced by the clock tree stage once the main
tree, the SRAM clocks and the ``hclk`` delay are in place, moves those
registers to a branch of their own. The registers are the ones whose D
input the window pins reach (``get_fanout -endpoints_only``) and whose name
matches a pattern of the level in ``flow/settings.tcl``. The patterns keep
out the handshake registers (``skid_count``, ``win_tready``,
``port_hold``, ``port_type``, ``port_left``), which the pins reach through
logic, have at least 19 ps of hold at FF and would lose setup on their
internal paths. The branch is built with the tree builder on its own net,
and its root buffer climbs the main tree one level at a time. It stops where
hold from the pins at FF reaches the tree stage's margin, or one level lower
when setup from the pins at SS would fall under the setup margin. The climb
read:

.. code-block:: text

   on clknet_5_0__f_clk   arrival SS 347.8 ps FF 218.2 ps, input hold at FF -61.3 ps, setup at SS 136.6 ps
   on clknet_4_0_0_clk    arrival SS 306.7 ps FF 194.4 ps, input hold at FF -35.9 ps, setup at SS  98.3 ps
   on clknet_3_0__f_clk   arrival SS 276.4 ps FF 178.4 ps, input hold at FF -17.9 ps, setup at SS  67.5 ps
   on clknet_leaf_0_clk   arrival SS 244.7 ps FF 158.7 ps, input hold at FF   7.0 ps, setup at SS  32.1 ps
   on clknet_1_0__f_clk   arrival SS 209.2 ps FF 135.5 ps, input hold at FF  31.9 ps, setup at SS  -1.3 ps
   Early clock on clknet_leaf_0_clk: arrival SS 244.7 ps (registers 277.9 ps), FF 158.7 ps (registers 172.9 ps)

The registers lost 16 leaves of the main tree, 11 of which were left empty
and removed. The branch has 516 sinks, 88 ps of its own latency and 1.1 ps
of skew.

Before repair at the tree stage, the hold ends under the 10 ps margin fell
from 554 to 287 at FF and from 472 to 16 at SS, and those below 0 from 512
to 14 at FF. Hold buffers inserted were 284 at the tree stage and 15 at
global routing before, 79 and 104 after. The downstream ends of
``skid_head`` (``write_data`` and the rows of ``u_current_block``) had 23 to
25 ps of hold at FF before the move, and the 14 to 21 ps earlier clock took
some of them under the margin at global routing, so part of the saving
comes back there.

Results
-------

Both layouts were built with ``make LEVEL=lka4 layout hold-census`` from
the same placed layout (``5_place.def`` identical). Slacks are the flow's
routed timing on extracted parasitics, one corner a session. The slacks from
the pins were read with ``report_checks`` on those parasitics, and the
arrivals are the mean of the early and late arrival from ``report_arrival``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold buffers (census)
     - 307
     - 190
   * - behind ``win_tdata``
     - 94
     - 0
   * - behind every input port
     - 123
     - 17
   * - setup from the window pins to the skid registers, SS
     - +64.9 ps
     - +39.3 ps
   * - setup from every window pin, SS (``port_left``)
     - +18.9 ps
     - +15.2 ps
   * - hold from the window pins, FF
     - +22.2 ps
     - +16.4 ps
   * - worst setup, func at SS
     - +10.0 ps
     - +7.3 ps
   * - worst hold, func at FF
     - +7.3 ps
     - +6.8 ps
   * - worst setup / hold, shift at SS / FF
     - +558.7 / +7.3 ps
     - +541.6 / +6.8 ps
   * - skid register clock, SS (mean of all registers)
     - 275.9 ps (281.7 ps)
     - 249.9 ps (283.2 ps)
   * - skid register clock, FF (mean of all registers)
     - 176.2 ps (177.3 ps)
     - 164.4 ps (178.6 ps)
   * - ``make clock-skew``, ``clk`` register spread, SS / FF
     - 32.8 / 34.9 ps
     - 57.5 / 34.9 ps
   * - cells in the routed layout (no fill, tap or macros)
     - 76,485
     - 76,413
   * - router violations
     - 0
     - 0

The sign-off command's slack check alone (``signoff run signoff/lka4.toml
--only slack``) passed on the new layout, with 48 of 48 items and figures
``setup_slack_ns=0.01319 hold_slack_ns=0.007389``. It was not run on the
old one.

The new worst setup end at SS (``u_search_control.g_result[0].even_distance[5]``,
+7.3 ps) lies in the search control, which the branch does not touch. The
skew figure at SS now counts the branch, whose registers are the earliest.

Decision
--------

The branch is kept for ``lka4``: it takes every hold buffer off the window
pins and 117 in total, with all routed slacks still positive and the input
budget of 270 ps met with 39 ps to spare. ``lka`` contains the same ingest
unit and would likely gain the same, but its layout was not rebuilt with
the branch, so its setting stays empty until it is.

Because the skid registers now sit about 33 ps before the mean at SS, they
are listed under ``[[timing.offset]]`` in ``signoff/lka4.toml``. The
sign-off window for port registers on ASAP7 is 5% of the period or 30 ps.

Not checked
-----------

- The sign-off ``clocks`` check was not run, so it is not known whether the
  ``[[timing.offset]]`` entry is read as intended (``signoff validate``
  accepted the file). Without it, that check would likely fail at SS.
- No whole sign-off run and no sign-off check but slack, no equivalence check, scan shift simulation or
  ``route-check`` on the new layout.
- ``lka`` was not rebuilt.
- The worst setup at SS of +7.3 ps is under the 10 ps that the ECO stage
  keeps for threshold swaps, and the worst hold at FF of +6.8 ps is under its
  7 ps floor.

Tap choice, with the SRAM clock chains
--------------------------------------

The first rule climbed the branch to the first tree level that met the tree
stage's hold margin from the pins. Once the SRAM clocks hung on their own
chains and the port buffers were kept (commit ``3f5b687``), the tree under
the registers came out one level deeper, and that rule clocked the skid
registers 60 ps before the mean register arrival at SS. Hold from the pins
then needed nothing, but hold from the registers to their loads did: hold
repair put 388 buffers in the layout, 269 of them with a skid register in
their fan-in (counted on the final DEF with ``get_fanin -startpoints_only``
from each ``hold*`` buffer).

Since commit ``672a73e`` the tree stage also reads the worst hold at FF from
the registers to their loads at each level, and takes the level with the
larger of the two sides' smaller slack, never one whose input setup slack at
SS is under the setup margin. On the same placed layout its levels read, at
the tree stage's estimates:

::

   on clknet_5_2__f_clk   arrival SS 318.4 ps FF 199.6 ps, input hold at FF -46.1 ps, setup at SS 110.6 ps, hold behind at FF  29.9 ps
   on clknet_leaf_16_clk  arrival SS 281.0 ps FF 177.8 ps, input hold at FF -22.8 ps, setup at SS  75.8 ps, hold behind at FF  29.9 ps
   on clknet_3_0__f_clk   arrival SS 248.7 ps FF 158.4 ps, input hold at FF  -2.1 ps, setup at SS  45.7 ps, hold behind at FF  12.4 ps
   on clknet_leaf_0_clk   arrival SS 224.8 ps FF 145.1 ps, input hold at FF  18.4 ps, setup at SS  15.0 ps, hold behind at FF  -7.4 ps

The first rule took ``clknet_leaf_0_clk``, the new one ``clknet_3_0__f_clk``.
Both layouts were built with ``make LEVEL=lka4 layout hold-census`` at 4
threads; the routed figures come from the flow's extraction, one corner a
session, and the census and fan-in count from the final DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - first level meeting input hold (``3f5b687``)
     - balanced (``672a73e``)
   * - hold buffers (census)
     - 388
     - 200
   * - with a skid register in their fan-in
     - 269
     - not counted
   * - behind ``win_tdata``
     - 0
     - 0
   * - skid registers before the mean, SS / FF
     - 60 / 33 ps
     - 32 / 16 ps
   * - setup from the window pins to the skid registers, SS
     - +27.0 ps
     - +48.2 ps
   * - setup from every window pin, SS
     - +27.0 ps (a skid register)
     - +27.6 ps (``port_left[1]``)
   * - hold from the window pins, FF
     - +23.8 ps
     - +21.8 ps
   * - worst setup func SS, hold func FF
     - +10.1 ps, +7.0 ps
     - +10.1 ps, +8.3 ps
   * - ``make clock-skew``, ``clk`` register spread, SS / FF
     - 75.9 / 50.5 ps
     - 47.1 / 34.7 ps
   * - cells in the routed layout (no fill, tap, decap or macros)
     - 76,579
     - 76,343

Against the layout without the branch (307 hold buffers, first section), the
balanced tap keeps the gain: 200 hold buffers, none on the window pins, and
the input budget met with 27.6 ps to spare. The whole sign-off run of
``lka4`` on the layout of ``3f5b687`` passed the ``clocks`` check with the
``[[timing.offset]]`` entry (``runs/signoff_lka4_2.rst``).

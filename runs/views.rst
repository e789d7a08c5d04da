Hand-off views read as a top
============================

``make views views-read views-read-catches`` ran on the routed, filled layout
of the sign-off run (the same ``lka.def`` as ``signoff_1.rst``). Each of the
four view sessions takes about 20 seconds, and the readers and their catches
together under a minute. Every reader passed. Each ``-catches`` case failed as it
should, on a ``win_tvalid`` pin moved to the north edge, a model without the
arcs of ``win_tready``, a SPEF without the net of ``output354/Y``, and a
layout with a vector-store bank moved into the keep-out, over which the views
session refuses to open the abstract.

Two faults were found in the first views and fixed in ``flow/views.tcl`` and
the top script. The abstract blocked M1 to M9 over the whole die, keep-out
included, so a top could not have placed its monitor in the corner. The
timing models carry none of the block's 5% derates. A model written with the
derates set to 1.0 has the same tables to within 0.01 ps, so
``write_timing_model`` leaves them out, and a top that reads the model as it
is comes out up to 25 ps optimistic on the outputs at SS.

================================== ============================= =============================
item                               before                        after
================================== ============================= =============================
abstract over the keep-out, M1-M4  blocked                       open
timing models                      functional, SS and FF         functional and shift, SS and FF
SDC in the views                   source copies, which source   written per mode, reference
                                   the sign-off command's file   registers named
model against the block alone,     +24.9 ps (outputs), +4.4 ps   -3.7 to +3.8 ps
setup at SS                        (inputs)
================================== ============================= =============================

Abstract
--------

The views session first reads the layout for the corner: no cell, no supply
shape on M1 to M4, and routing obstructions over it on each of M1 to M4. It
then cuts the abstract's M1 to M4 obstructions into two rectangles that leave
the 25 x 25 um corner open, and stops if either step finds otherwise. In an empty top, with the block 20 um in from each side of
a 283.648 x 243.040 um die:

.. code-block:: text

   pass: size 243.648 x 203.040 um, ratio 1.2000 (1.2 within 1%)
   pass: 260 pins of win_* on the west edge, on M4 M6 (146 on M4, 114 on M6)
   pass: 132 pins of res_* on the east edge, on M4 M6 (75 on M4, 57 on M6)
   pass: 140 pins of h* irq rst_n clk scan_* on the south edge, on M5 (140 on M5)
   note: clk at 121.836 um from the block's west edge, the south edge is 243.648 um long
   pass: keep-out (25 x 25 um, northeast) open on M1 M2 M3 M4 (open on: M1 M2 M3 M4)
   pass: keep-out closed on M5 M6 M7, which the block's signals may cross (closed on: M5 M6 M7)
   pass: the keep-out is the only opening below M5 (0 layers differ: )

The pins were not checked against a top's routing tracks.

Netlist and SPEF
----------------

.. code-block:: text

   pass: parasitics on every loaded net of 118330 (0 loaded nets without, 0 in part, 506 drivers without a load: )
   pass: every cell of the layout but fill and taps is in the netlist (524222 in the layout, 415016 fill and taps, 0 missing: )
   pass: every cell has the layout's master (0 differ: )

The 506 drivers without parasitics are unused carry outputs (``CON`` of full
adders), whose nets have no load and no wire. The fast corner gives the same.
The SPEF is the flow's extraction with the kit's rules, not the sign-off
extraction.

Timing models in a top
----------------------

Each model was read as the only cell of a top, with ``BUFx2_ASAP7_75t_R`` on
every input, 5 fF on every output, the specification's budgets and 5% derates.
The budgets count from a virtual clock whose latency is the top's arrival at
the block's clock pin plus the block's reference register arrival
(``lka_CORNER_boundary.rpt``), as the block's constraints count them. The
same netlist and SPEF were also timed alone with the block's own constraints,
with and without the credit for the common clock path (clock reconvergence
pessimism removal).

Worst slack of each port group in functional mode, setup at SS, in ps. The
sign-off figure is the worst endpoint whose worst path starts or ends at a
port of the group. The second column is a one-off run of the block alone with
the sign-off run's own parasitics (``read_liberty_top.tcl`` with
``VIEW_SPEF`` set to them), outside make.

======== ====== ========= ============== ========== ============ ==========
group    dir    sign-off  alone, sign-   alone      alone,       model in
                          off SPEF                  no credit    a top
======== ====== ========= ============== ========== ============ ==========
window   in     42.5      42.2           40.3       40.3         44.1
window   out    112.6     86.8           74.9       64.9         61.6
result   in     31.9      29.1           25.0       25.0         28.8
result   out    92.8      66.9           59.4       49.4         46.1
bus      in     387.7     372.0          362.6      362.6        366.1
bus      out    984.8     980.2          968.7      932.8        929.2
scan     in     146.5     146.4          145.0      145.0        148.8
scan     out    135.7     106.4          99.3       89.4         85.7
======== ====== ========= ============== ========== ============ ==========

Hold at FF, same columns:

======== ====== ========= ============== ========== ============ ==========
group    dir    sign-off  alone, sign-   alone      alone,       model in
                          off SPEF                  no credit    a top
======== ====== ========= ============== ========== ============ ==========
window   in     28.4      27.6           28.0       28.0         26.7
window   out    90.5      71.7           84.0       66.7         68.2
result   in     25.2      22.2           24.6       24.6         23.4
result   out    52.2      33.4           33.8       27.8         29.2
bus      in     9.2       9.0            9.2        9.2          8.1
bus      out    74.3      71.3           72.3       52.0         53.3
scan     in     13.4      12.8           13.8       13.8         12.6
scan     out    63.3      44.5           45.5       39.5         40.9
======== ====== ========= ============== ========== ============ ==========

Each step of the setup table has its own cause. The hold table shows the
same steps with other sizes.

- Sign-off to the flow's timer on the same parasitics: the flow's timer reads
  some AND-OR cells slower (``_133016_``, an ``AO332x1_ASAP7_75t_R``, 76.3 ps
  against 67.6 on the ``haddr[6]`` path), which costs the bus inputs 15.7 ps.
  On the outputs the two timers take opposite edges of the reference
  register. The flow's timer captures an output's setup check at the
  reference register's early arrival plus the common path credit, and
  sign-off at its late arrival. On ``res_tdata[104]`` at SS that is 311.2 ps
  against 270.3 + 15.0, which is the 25.9 ps between 92.8 and 66.9. At hold
  the sides swap (on ``res_tdata[100]`` at FF, 196.4 - 6.2 against 173.4 on
  the sign-off register, 16.8 of the 18.8 ps). The two registers that the
  timers pick (``u_front.u_current_block.upper1[248]`` in sign-off,
  ``u_front.g_lane[0].u_lane.transformed[2][8]`` in the flow) arrive within
  0.3 ps of each other, so the choice does not matter. Sign-off's reading is
  the optimistic one, by 26 to 29 ps on the ``clk`` outputs at SS and about
  19 ps at FF.
- Sign-off's extraction to the flow's: 7 to 12 ps on the outputs and 1 to
  9 ps on the inputs.
- The common path credit: the flat timing credits the part of the tree that
  the reference register shares with each port register, 10 ps on the
  ``clk`` outputs and 36 ps on the bus outputs at SS. The model and the top's
  virtual clock share no cells, so the top never gets it.
- Model against the block alone without the credit: within 4 ps at SS
  (inputs up to 3.8 ps optimistic at setup, outputs up to 3.7 ps pessimistic)
  and within 1.6 ps at FF.

So the model in a top agrees with the block's own timing to within 4 ps once
the credit is left out, and every other difference makes the top
pessimistic against sign-off, by up to 56 ps on the outputs at SS. The two
causes of a larger error that are known for this kit do not apply, because
each model is written with one corner loaded and without the port driver.

In shift mode every group has 5.9 ns or more of setup slack. Hold at FF in
the top is 12.6 ps on the core inputs (sign-off 13.4), 29.2 ps on the core
outputs (52.2), 8.1 ps on the bus inputs (9.2) and 53.3 ps on the bus outputs
(74.3).

``scan_out[18]`` ends the chain whose last flip-flop is on ``hclk``. In the
functional model its arc holds the clock insertion, so the top's one-period
crossing bound read -179.8 ps in the first run, against +120.1 ps in
sign-off. In functional operation
``scan_out`` carries no data, and the top script sets that path false, with
the reason beside it. ``rst_n`` has only a recovery arc in the model, whose
slack (804.8 ps) is not comparable with the block's bound (538.4 ps).

Reset-gated outputs
-------------------

``win_tready`` and ``res_tvalid`` are ANDed with the core reset
synchroniser's output, and ``hreadyout``, ``hresp`` and ``irq`` with the bus
reset synchroniser's. The timer leaves set and clear arcs out by default, so
neither sign-off nor the models time the path from ``rst_n`` or ``hresetn``
through a synchroniser's clear pin. With those arcs switched on, late path
delay from the reset pin in ps:

============================ ====== ======
path                         SS     FF
============================ ====== ======
``rst_n`` to ``win_tready``  418.1  235.1
``rst_n`` to ``res_tvalid``  331.2  178.2
``hresetn`` to ``hreadyout`` 503.2  234.6
``hresetn`` to ``hresp``     426.9  203.3
``hresetn`` to ``irq``       427.1  203.4
============================ ====== ======

In a one-off session with those arcs on and the port driver in, ``rst_n`` to
``win_tready`` missed the constraints' own bound (one core period less the
270 ps output budget) by 34.3 ps at SS, and ``hresetn`` to ``hreadyout``
missed the 1.1 ns bus budgets at both ends by 333.6 ps. Both are assertion
paths of an asynchronous reset, and the integration notes state them. They
stay open here, because the constraints and the layout are not part of the
views.

What was not checked
--------------------

The GDS was copied, not read. No top was routed to the pins, and no top
with other blocks was timed flat against the models. The reference register
that sign-off picks was not read from a file of the views, only from the
sign-off reports.

Final layout
------------

``make views views-read views-read-catches`` ran again on the final layout of
commit ``3236673`` (scan chains stitched along the clock tree, interleaved M9
straps, ECO stage). The first reading of that layout failed: the ECO had
brought the ``res_*`` outputs to +11.7 ps in the flow's timing, and the top
run read them at -1.0 ps from the model. The ECO now keeps 25 ps on port
paths (``eco_1.rst``), and every reader passed. Port slack in ps from the
top run, the worst of each group:

======== ========= ================ ================ ================ ================
group    direction setup, func SS   hold, func FF    setup, shift SS  hold, shift FF
======== ========= ================ ================ ================ ================
window   input     35.4             17.8             6635.4 (core)    14.9 (core)
window   output    32.6             61.9             6604.8 (core)    35.5 (core)
result   input     29.5             21.6
result   output    16.8             35.5
bus      input     260.2            7.7              5860.2           7.7
bus      output    949.7            55.3             6549.7           55.3
scan     input     51.9             14.9
scan     output    4.8              51.3
======== ========= ================ ================ ================ ================

In shift mode the reader groups the stream and scan ports as core ports. The
scan ports in the functional mode are read for information only, since
``scan_en`` is low there, and ``scan_out[20]``, which ends on an ``hclk``
flip-flop, has no functional budget. The comparisons with the block timed
alone and with sign-off above were not repeated on this layout.

Integration notes
=================

The engine is delivered as one hard block, ``lka``, 243.648 by 203.040 um,
with its views built by ``make views`` from the routed, filled layout in
``build/LEVEL/flow/views/`` (``build/lka/`` or ``build/lka4/``). ``make views-read`` reads each view as a top would and
stops on the first one that does not hold. Figures on this page come from
those two targets on the final layout of commit ``06f7f49`` (release 1.1),
after the ECO stage, in the ``make signoff`` run of ``runs/signoff_4.rst``,
unless a section names another run. ``runs/views.rst`` describes the readers
and compares them with sign-off on earlier layouts.

Views
-----

============================ ================================== ==========================================
file                         use                                read by ``make views-read``
============================ ================================== ==========================================
``lka.gds``                  the block's layout, cells merged   not read (copied from the GDS stage)
``lka.lef``                  abstract for floorplan and routing placed in an empty top: size, pin
                                                                sides and layers, keep-out
``lka_func_CORNER.lib``      timing model in functional mode    timed in a top with the specified
                                                                drivers, loads and budgets
``lka_shift_CORNER.lib``     timing model in scan shift         timed in a top likewise
``lka.v``                    routed netlist, fill and taps in   compared cell by cell with the layout
``lka_CORNER.spef``          parasitics                         every loaded net annotated
``lka_MODE.sdc``             the block's constraints as read,   not read
                             reference registers named
``lka_CORNER_boundary.rpt``  clock insertion, reference         read by the top timing run
                             registers, reset-gated outputs
============================ ================================== ==========================================

CORNER is ``slow`` (SS, 0.63 V) or ``fast`` (FF, 0.77 V), and MODE is
``func`` or ``shift``.

Each model is written in a session with one corner loaded and without the
port driver, so the fast model has the fast clock-to-output and no arc counts
the driver twice. The written SDC leaves out ``set_driving_cell`` for the
same reason, so add your own drivers when you time the block from it.

The models carry the block's on-chip variation derates as its sign-off sets
them: 5% late on data and the launching clock and 5% early on the capturing
clock for setup, and the reverse for hold. Their arcs to the outputs and their
clock tree delays are scaled by 5% once written, because the model writer
puts the derates only into the setup, hold and pulse width checks. Leave the
block's cell out of your own derates, or its variation is counted twice:

.. code-block:: tcl

   set_timing_derate -cell_delay -cell_check -early 1.0 [get_lib_cells */lka]
   set_timing_derate -cell_delay -cell_check -late 1.0 [get_lib_cells */lka]

The abstract blocks M1 to M9 over the die, except M1 to M4 over the 25 by
25 um corner at the northeast, which is left to the SoC's process and thermal
monitor. The block has no cells there and no wires below M5. Its own signals
may cross the corner on M5 to M7. A placer will still see the block's whole
outline as taken, so you must place the monitor there by hand, as a fixed
instance.

Clocks
------

``clk`` (670 ps) enters at the centre of the south edge (121.8 um from the
west corner, M5) and ``hclk`` (2.5 ns) near it. The two are asynchronous in
functional mode and every crossing inside the block is synchronised, so you
need no relation between them. In scan shift both must come from one tester
waveform at 100 MHz, because the chains pass between the domains through
lockup latches and that step is timed with both clocks in phase.

Your clock tree must balance its own sinks against the block's insertion
delay. Arrival in ps from the block's clock pin, with extracted parasitics
and the 5% derates, without a driver on the pin:

=========== ==================== ============= =============== ============= ===============
clock       sinks                SS early mean SS late         FF early mean FF late
=========== ==================== ============= =============== ============= ===============
``clk``     713 port registers   262.5         294.7 to 312.7  170.0         187.2 to 203.7
``clk``     every register       262.8         288.3 to 319.4  169.3         180.0 to 206.7
``clk``     13 SRAM clock pins   207.4         198.5 to 301.7  143.9         141.5 to 192.2
``hclk``    157 registers        258.5         294.9 to 296.3  161.1         181.8 to 183.2
=========== ==================== ============= =============== ============= ===============

Release 1.0 had ``clk`` registers from 287.2 to 334.1 ps late at SS and SRAM
clock pins from 237.6 to 281.0 ps. The arrival at each SRAM is listed in
``lka_CORNER_boundary.rpt``. The SRAMs are clocked early on purpose, by up
to about 100 ps, because their views ask for 50 ps of hold at every input;
the early clock also gives their read paths setup margin. The models' clock
tree delays give only the earliest and the latest sink, so balance against
this table rather than against the models.

Port budgets
------------

================ ====== ======================== ==============================
interface        edge   budget (outside delay)   notes
================ ====== ======================== ==============================
window stream    west   270 ps                   DMA adjacent
result stream    east   335 ps                   ``res_tready`` reaches the
                                                 output register's enable
AHB-Lite, irq    south  1.1 ns                   address phase reaches the next
                                                 ``hreadyout`` and read data
scan             south  3.0 ns in shift          24 chains, ``scan_en`` high
================ ====== ======================== ==============================

A budget counts from the clock arrival at a reference register near the
block's mean arrival, as the block's constraints count it. To time the block
from its model:

1. Put the budgets on a virtual clock whose latency is your arrival at the
   block's clock pin plus the reference register's early and late arrival
   from the ``reference`` lines at the end of ``lka_CORNER_boundary.rpt``.
   These are measured with the specified ``BUFx2_ASAP7_75t_R`` on the clock
   pin, less its own delay, because the tree's first stage is slower on the
   driver's slew than on an ideal edge. At SS they are 266.1 and 306.6 ps
   on ``clk`` and 261.5 and 299.0 ps on ``hclk``, at FF 170.3 and 195.4 ps,
   and 162.2 and 183.8 ps.
2. Keep your derates off the model, as shown under Views.
3. Bound the paths between ``clk`` and ``hclk`` to 670 ps in functional
   mode, as the block does, and leave ``scan_out`` from ``hclk`` out there.

Read that way, the models of release 1.2 agree with the block's netlist and
SPEF timed alone with the derates to within 0.4 ps in both modes and at both
corners, once the flat timing's credit for the clock path that the reference
register shares with a port register is left out (``make views-read`` on the
layout of release 1.1). The most any port group reads better than the block
is 0.1 ps. ``make views-read`` makes this
comparison for every model and stops if a port group reads more than 0.5 ps
better than the block, with or without the credit, or lies more than 2 ps
from the block without it. Release 1.1's models, read in a top without a
derate, read the outputs up to 28.3 ps optimistic at SS and 16.2 ps at FF,
and ``make views-read-catches`` shows the reader rejecting such a model.

The models cannot earn the common path credit, so a top reads the outputs up
to 40 ps worse than flat timing of the same parasitics, and up to 56 ps worse
than the block's sign-off (``runs/views.rst``). Every difference is on the
safe side. On the bus outputs the gap is mostly the common path credit. On
the ``clk`` outputs it is mostly sign-off's own reading of the output
budgets, which captures setup at the reference register's late arrival and
hold at its early one. These comparisons were made on the layout of the RTL
freeze. On the layout of release 1.1, read the conservative way, the least
output margins are 20.2 ps of setup at SS (``res_*``) and 37.5 ps of hold at
FF, both from the top run of ``make views-read`` with the views of release
1.2.

Drivers and loads
-----------------

The block was closed with a ``BUFx2_ASAP7_75t_R`` driving every input,
clocks included, and 5 fF on every output. A weaker driver or a heavier load
costs setup, and a stronger driver or a shorter wire makes hold paths
shorter. If your drivers or loads differ, time the models with your own
cells and loads, and check at least these, which have the least margin in
the top run with the specified driver and load:

========================= ======================= ==========================
check                     where                   slack with BUFx2 and 5 fF
========================= ======================= ==========================
setup at SS               ``res_*`` outputs       17.2 ps
setup at SS               ``res_tready``          31.2 ps
setup at SS               ``win_*`` inputs        33.5 ps
hold at FF                ``scan_in``             3.3 ps
hold at FF                ``win_*`` inputs        4.5 ps
hold at FF                AHB inputs              7.7 ps
hold at FF                ``res_tready``          12.1 ps
========================= ======================= ==========================

Hold at the inputs is smaller than in release 1.0 (``win_*`` 17.8 ps,
``scan_in`` 14.9 ps, ``res_tready`` 21.6 ps), because hold repair now aims
at 4 ps at global routing rather than 10 ps. A stronger driver than
``BUFx2_ASAP7_75t_R`` or a shorter wire on these inputs needs a hold check
in the top.

The models give each input's capacitance and each output's delay against
its load, up to the 92 fF of their tables and the 320 ps slew limit.

Resets
------

``rst_n`` is asynchronous and may be asserted and released at any time. It
must stay low for at least 10 ns. ``hresetn`` may be asserted at any time but
must be released synchronously to ``hclk``, like any other AHB input with the
1.1 ns budget, because the AHB address-phase registers take it directly. It
must also stay low for at least 10 ns.

While ``rst_n`` is low, ``win_tready`` and ``res_tvalid`` are low, so neither
stream moves a beat. While ``hresetn`` is low, ``hreadyout`` is high and ``irq``
low.

Outputs gated by a reset
------------------------

Not every output comes straight from a register. Five of them also pass a
gate with the output of a reset synchroniser, whose second flip-flop the
reset clears at once: ``win_tready`` and ``res_tvalid`` are ANDed with the
core reset synchroniser (``u_core_reset``), and ``hreadyout``, ``hresp`` and
``irq`` with the bus one (``u_bus_reset``). From the clock they are timed
like any other output, and for ``win_tready`` and ``res_tvalid`` the
synchroniser's flip-flop is itself the late start point. Arrival in ps from
the block's clock pin, from the routed layout with extracted parasitics and
derates, without a port driver:

=============== ============ ======================== ============ ==========================
output          late at SS   late start point         early at FF  early start point
=============== ============ ======================== ============ ==========================
``win_tready``  596.2        ``u_core_reset`` stage 2 259.7        ``win_tready`` register
``res_tvalid``  547.4        ``u_core_reset`` stage 2 241.4        ``res_tvalid`` register
``hreadyout``   628.1        ``bus_ready``            270.6        ``bus_reset_wait``
``hresp``       554.1        ``u_bus_reset`` stage 2  251.6        ``hresp`` register
``irq``         591.6        ``u_bus_reset`` stage 2  267.7        ``irq`` register
=============== ============ ======================== ============ ==========================

The path from the reset pin through the synchroniser's clear pin is timed
neither in the block's sign-off nor in the models, because the timer leaves
set and clear arcs out by default. With those arcs on, the late delay from
the block's pin is:

============================ ========= =========
path                         SS        FF
============================ ========= =========
``rst_n`` to ``win_tready``  432.4 ps  237.8 ps
``rst_n`` to ``res_tvalid``  383.6 ps  202.4 ps
``hresetn`` to ``hreadyout`` 493.5 ps  228.4 ps
``hresetn`` to ``hresp``     432.6 ps  207.2 ps
``hresetn`` to ``irq``       462.2 ps  221.1 ps
============================ ========= =========

These outputs change at an arbitrary time after the reset is asserted, so the
logic that reads them must be in reset as well, or must tolerate one
unsynchronised change. The block's constraints bound only the reset's wire to
the clear pins (one core period for ``rst_n``, the bus input budget for
``hresetn``), not these paths. Note that ``hresetn`` to ``hreadyout`` takes
more than the 300 ps left between the two bus budgets, so a top must not
sample ``hreadyout`` on the first ``hclk`` edge after it asserts ``hresetn``.

Scan shift
----------

In shift mode (``lka_shift.sdc``) both clocks run at 10 ns from one
waveform, ``scan_en`` is held high, and every port has a 3.0 ns budget. To
time shift across the block, read the shift models at both corners with the
same clocks and budgets, and time ``scan_in`` from the previous element of
each chain and ``scan_out`` to the next one. The functional models also carry
``scan_in`` checks and ``scan_out`` arcs, because a flip-flop's scan-input
check stands whatever ``scan_en`` is, but a top that reads them times those
ports against the functional clocks and budgets. Neither model has an arc on
``scan_en`` itself, which both modes hold by case analysis, so the tester
must hold ``scan_en`` steady for several cycles around each change, and the
block's scan enable tree is not timed from the top. Hold is the check to
watch: in the top run at FF it was 14.9 ps on the core inputs and 7.7 ps on
the bus inputs. ``scan_out[20]`` comes from an ``hclk`` flip-flop, the others
from ``clk`` flip-flops.

The chains cross between ``hclk`` and ``clk`` inside the block. Those steps
are timed in shift with 10 ps more hold uncertainty than the rest, because in
a top the two clocks reach the block through trees that share no path, and
the derates take a tenth of that unshared insertion from their hold. Keep the
unshared insertion of the two clocks at the block's pins to 90 ps or less at
FF in shift, for example by driving both from one tester clock through a
common tree.

Power and floor space
---------------------

The block's supply pins are the M9 straps of VDD and VSS, 1.5 um wide and
alternating every 2.5 um across the core. The static drop in
the block was computed with the SoC's bumps on a 50 um grid for each rail (VDD
pads centred at 25 + 50i, 25 + 50j um from the block's origin, VSS at
50 + 50i, 50 + 50j um), 16 um square pads. If your bump map differs, the drop
figures in the README do not hold for it.

The 25 by 25 um corner at the northeast is kept free of cells and of routing
on M1 to M4 for the SoC's process and thermal monitor. Elsewhere M1 to M7
carry the block's own signals, and M8 and M9 its power mesh. The abstract
blocks M8 and M9 over the whole block, so a top that must cross it there has
to open that obstruction by hand where its wires leave the mesh intact.

Placement grid and pin tracks
-----------------------------

Every signal pin is centred on a routing track of its layer as the kit's
``openRoad/make_tracks.tcl`` lays them out, counted from the block's origin:

======= =========== ================================ ===========
layer   edges       track centres                    pin width
======= =========== ================================ ===========
M4      west, east  y = 0.012 + 0.048 n um           0.024 um
M5      south       x = 0.012 + 0.048 n um           0.024 um
M6      west, east  y = 0.016 + 0.064 n um           0.032 um
======= =========== ================================ ===========

A top that makes its tracks from the same file sees every pin on one of its
own tracks when you place the block in R0 with its origin x a multiple of
0.048 um and y a multiple of 0.192 um, the least common multiple of the M4
and M6 pitches. A 0.192 um grid in both directions is the simplest choice.
Mirrored in x (MY), the origin x must be 0.024 um plus a multiple of
0.048 um instead. Do not flip the block in y (MX or R180), because its
203.04 um height is a whole number of M4 pitches but not of M6 pitches, so
no origin puts both layers on tracks. Note that the technology LEF gives
other offsets (M4 0.003 um, M5 0), and a top that makes its tracks from
those sees the M4 pins 0.009 um and the M5 pins 0.012 um off its tracks.
``make check-pins`` checks every signal pin of the floorplan, the final
layout and the abstract against these tracks. On the final layout and the
abstract of release 1.1 it found all 532 on track.

Drop with the bump grid shifted
-------------------------------

The drop figures hold only for the block's position under the SoC's bumps.
``make ir-drop-shifted`` runs the flow's early check (placed design, default
activity, slow corner, 0.63 V) with both rails' bumps moved by half a pitch
(25 um) in x, in y and in both. Pads that fall partly off the die, or cover no
M9 strap of their own rail, are left out. The figures below come from that
target on the grid of interleaved M9 straps (``runs/ir_drop.rst``):

============ ================== ================== =============================
bump shift   VDD worst          VSS worst          worst point
============ ================== ================== =============================
none         7.21 mV (1.14%)    11.95 mV (1.90%)   VSS, west end of the bank row
25 um in x   8.73 mV (1.39%)    10.04 mV (1.59%)   VSS, bank 1
25 um in y   10.43 mV (1.65%)   8.11 mV (1.29%)    VDD, west end of the bank row
both         12.97 mV (2.06%)   5.67 mV (0.90%)    VDD, west end of the bank row
============ ================== ================== =============================

Every position stays under the 3% limit, with 2.06% as the worst. A shift
in y moves the pad row that falls off the north edge from VSS to VDD. The
sign-off check, with the workload's activity and the SRAM power added to
their Liberty power, read 2.31% on VSS at the unshifted position. A top
adds its own drop to the block's, so the block's share of the limit is
for the SoC to set.

Spare cells and metal-only changes
----------------------------------

The block holds 111 groups of spare cells, fixed in the rows on a 21.6 um
grid, with two groups in each tile that holds the registers of the bus and
core registers, the cost unit, the Viterbi search or the search control.
Every group has the same 22 RVT cells: two NAND2, a NAND3, a NAND4, two NOR2,
a NOR3, a NOR4, three inverters, an AOI22, an OAI22, an AO22, an XOR2, an
XNOR2, a BUFx4, a scan flip-flop (SDFHx1), a TIEHI and a TIELO, and two TIELO
cells that tie the group's inputs. Their outputs are open. The instances are
named ``spare_gNNN_CELL_K``, and ``make check-spares`` lists them. A spare of
each type lies within 20 um of every point of the standard-cell area.

A late change uses them without touching the base layers: disconnect a
spare's inputs from its tie net, connect them to the nets of the change, and
route only the changed nets. The spare flip-flop's clock, scan enable and scan
input are tied low. To use it, take its ``CLK`` pin onto the nearest leaf net
of its clock's tree (the ``clknet_leaf_*`` nets), whose buffer then drives one
pin more, and time the leaf's skew again. Its ``SE`` pin stays on the tie net,
so it stays out of the scan chains.

Software
--------

Write the configuration (FRAME_SIZE, LAMBDA, SCENE_RATIO), then write COMMIT
to CONTROL. The set takes effect at the next FRAME record. Start the DMA only
then. At the end of a stream write FLUSH. To switch streams without losing the
lookahead, wait for STATUS.CORE_IDLE, save CTX_SLOTS, CTX_FRAME and the valid
slots of CTX_MATRIX, load those of the other stream, and carry on. A context
access while a frame runs ends with an AHB ERROR response, never a stall.

For a fixed-GOP stream, write a SCENE_RATIO of 0, which turns scene-cut
detection off from the next FRAME record on. This holds from release 1.3,
whose ID register reads version 2 in bits 15:8. Releases 1.0, 1.1 and 1.2 read
version 1 and flag every frame whose forward 1 sum is above 0 as a cut
under a ratio of 0, so check the version before you rely on it. Frame
words that you load through CTX_MATRIX keep their cut bits under any ratio.

Integration notes
=================

Release 1.5 delivers the engine as two hard blocks built from the same RTL:
``lka`` with eight lanes, 243.648 by 203.040 um, and ``lka4`` with four
lanes, 225.504 by 187.92 um. Both have the same ports, pin edges, clocks and
keep-out. ``make views LEVEL=lka`` or ``LEVEL=lka4`` builds a level's views
from its routed, filled layout in ``build/LEVEL/flow/views/``, and
``make views-read`` reads each view as a top would and stops on the first one
that does not hold.

Both levels' layouts are built from commit ``d835d3d``, and every figure
below comes from ``make integration-figures`` on the record builds of that
commit. The ``lka4`` record build ran ``make layout``, the level's own checks
(among them ``views-read``, ``check-pins``, ``vt-mix``, ``ir-drop-shifted``,
``check-spares``, ``hold-census`` and ``flat-top``) and the whole sign-off
with ``--record``. The ``lka`` figures come from a build of the same commit
whose final DEF is equal to that of the ``lka`` record build. The release
run of release 1.5 (``runs/release.rst``) rebuilt both levels from the
release commit ``92eea65`` and gave the same figures.
``make integration-figures`` collects the figures from the checks' reports
into ``build/LEVEL/flow/integration_figures.rst`` and stops on a missing
report or a line that it cannot read. The outlines and pin positions
are those of the abstract (``LEVEL.lef``). The SRAM views are abstract
models, so every figure that includes an SRAM's timing or power is an
estimate.

Views
-----

============================== ================================== ==========================================
file                           use                                read by ``make views-read``
============================== ================================== ==========================================
``LEVEL.gds``                  the block's layout, cells merged   not read (copied from the GDS stage)
``LEVEL.lef``                  abstract for floorplan and routing placed in an empty top: size, pin
                                                                  sides and layers, keep-out
``LEVEL_func_CORNER.lib``      timing model in functional mode    timed in a top with the specified
                                                                  drivers, loads and budgets
``LEVEL_shift_CORNER.lib``     timing model in scan shift         timed in a top likewise
``LEVEL.v``                    routed netlist, fill and taps in   compared cell by cell with the layout
``LEVEL_CORNER.spef``          parasitics                         every loaded net annotated
``LEVEL_MODE.sdc``             the block's constraints as read,   not read
                               reference registers named
``LEVEL_CORNER_boundary.rpt``  clock insertion, reference         read by the top timing run
                               registers, reset-gated outputs
============================== ================================== ==========================================

LEVEL is ``lka`` or ``lka4``, CORNER is ``slow`` (SS, 0.63 V) or ``fast``
(FF, 0.77 V), and MODE is ``func`` or ``shift``. In ``lka4`` every instance
stands under ``u_lka``. The tables below give instance names below that
level.

Each model is written in a session with one corner loaded and without the
port driver, so the fast model has the fast clock-to-output and no arc counts
the driver twice. The written SDC leaves out ``set_driving_cell`` for the
same reason, so add your own drivers when you time the block from it.

The models carry the block's on-chip variation derates as its sign-off sets
them: 5% late on data and the launching clock and 5% early on the capturing
clock for setup, and the reverse for hold. Leave the block's cell out of your
own derates, or its variation is counted twice:

.. code-block:: tcl

   set_timing_derate -cell_delay -cell_check -early 1.0 [get_lib_cells */lka]
   set_timing_derate -cell_delay -cell_check -late 1.0 [get_lib_cells */lka]

For ``lka4``, name its cell (``*/lka4``) instead.

The abstract blocks M1 to M9 over the die, except M1 to M4 over the 25 by
25 um corner at the northeast, which is left to the SoC's process and thermal
monitor. The block has no cells there and no wires below M5. A placer will
still see the block's whole outline as taken, so you must place the monitor
there by hand, as a fixed instance.

Clocks
------

``clk`` (670 ps) enters at the middle of the south edge on M5 (121.84 um from
the west corner in ``lka``, 112.76 um in ``lka4``), and ``hclk`` (2.5 ns)
near it. The two are asynchronous in functional mode and every crossing
inside the block is synchronised, so you need no relation between them. In
scan shift both must come from one tester waveform at 100 MHz, because the
chains pass between the domains through lockup latches and that step is
timed with both clocks in phase.

Your clock tree must balance its own sinks against the block's insertion
delay. The boundary reports give the arrival in ps from the block's clock
pin, with extracted parasitics and the 5% derates, without a driver on the
pin:

======== ====================== ======= ============= =============== ============= ===============
clock    sinks                  level   SS early mean SS late         FF early mean FF late
======== ====================== ======= ============= =============== ============= ===============
``clk``  every register         lka     271.3         278.4 to 328.8  168.7         179.4 to 207.9
``clk``  every register         lka4    285.8         301.5 to 342.7  177.6         181.1 to 216.2
``clk``  port registers         lka     252.6         278.4 to 322.3  162.8         180.7 to 203.1
``clk``  port registers         lka4    271.8         301.5 to 338.6  174.1         190.1 to 208.6
``clk``  13 SRAM clock pins     lka     233.5         216.2 to 311.9  146.3         132.6 to 193.5
``clk``  13 SRAM clock pins     lka4    234.8         200.4 to 310.1  146.3         122.2 to 197.3
``hclk`` 159 registers          lka     274.5         312.8 to 314.7  167.4         189.0 to 190.6
``hclk`` 159 registers          lka4    291.3         332.1 to 333.9  177.1         199.9 to 201.2
======== ====================== ======= ============= =============== ============= ===============

``lka`` has 24,104 ``clk`` registers, 712 of them at ports, and ``lka4`` has
18,862, 711 of them at ports. These rows include the early ingest branch
described below. The models' clock tree delays give only the earliest and
the latest sink, so balance against this table rather than against the
models.

The spread of each clock, from ``make clock-skew`` (part of ``make layout``),
is below. That report times the clock pin with the specified
``BUFx2_ASAP7_75t_R`` on it, so its arrivals are 10 to 19 ps later at SS
than the boundary reports' (``final/clock_skew_CORNER.rpt``). The register
rows leave out the early branch, which has a row of its own.

======== ====================== ================= ================= ================= =================
clock    pins                   lka SS            lka FF            lka4 SS           lka4 FF
======== ====================== ================= ================= ================= =================
``clk``  registers, spread      49.6              28.5              37.4              35.1
``clk``  registers, mean        324.1             198.1             347.9             210.6
``clk``  early branch, mean     289.6             186.0             321.3             202.5
``clk``  SRAMs, earliest        226.5             137.2             218.9             129.9
``clk``  SRAMs, mean            273.3             169.1             282.2             171.8
``hclk`` registers, spread      1.9               1.6               1.8               1.3
======== ====================== ================= ================= ================= =================

SRAM clocks
~~~~~~~~~~~

Each SRAM clock pin hangs on a chain of buffers of its own. The first buffer
stands at the driver of the tree branch that the chain taps, the last beside
the SRAM clock pin, and the clock tree stage adds buffers along the way
until every pin of the chain reads 42 ps of slew or less at SS
(``macro_clock_slew`` in ``flow/settings.tcl``). The tap climbs the tree one
level at a time until hold at the SRAM inputs at FF meets the tree stage's
margin, so the SRAMs are clocked early on purpose, by about 51 ps on average
in ``lka`` and 66 ps in ``lka4`` at SS (the register mean less the SRAM mean
in the table above). The early clock also gives the read paths setup margin.
Late arrival in ps from the boundary reports:

================================== ======== ======== ========= =========
SRAM                               lka SS   lka FF   lka4 SS   lka4 FF
================================== ======== ======== ========= =========
``u_cost_unit.u_matrix``           311.9    193.5    310.1     197.3
``u_front.u_vector_store.u_bank0`` 299.9    187.1    276.4     172.7
``u_front.u_vector_store.u_bank1`` 216.2    132.6    292.0     181.9
``u_front.u_vector_store.u_bank2`` 304.4    190.9    279.7     175.2
``u_front.u_vector_store.u_bank3`` 217.1    133.0    294.0     183.6
``u_front.u_window_banks.u_bank0`` 257.3    162.3    232.0     142.6
``u_front.u_window_banks.u_bank1`` 254.3    159.7    227.8     139.5
``u_front.u_window_banks.u_bank2`` 257.1    165.8    221.4     135.2
``u_front.u_window_banks.u_bank3`` 247.2    155.2    200.4     122.2
``u_front.u_window_banks.u_bank4`` 254.9    160.3    247.8     153.2
``u_front.u_window_banks.u_bank5`` 260.9    164.1    269.4     167.9
``u_result_output.u_buffer0``      264.5    163.9    285.0     178.5
``u_result_output.u_buffer1``      273.1    169.7    291.6     182.7
================================== ======== ======== ========= =========

The SRAM clocks are internal to the block. Their chains and their early
arrival are timed in the block's sign-off, and a top needs to do nothing
about them beyond balancing against the insertion above.

Early window-ingest branch
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 516 skid registers of the window ingest (``skid_head`` and
``skid_spare``) take ``win_tdata`` through one mux from the west pins. In
both levels they hang on a branch of ``clk`` of their own. The branch's
root buffer taps the main tree where hold from the pins at FF and hold from
the registers to their loads are best balanced. ``make clock-skew`` reads the branch's offset before the mean
arrival of the other ``clk`` registers, and ``make hold-census`` counts the
hold buffers that remain behind the pins:

======= ======= ======= ==================================
level   SS      FF      hold buffers behind ``win_tdata``
======= ======= ======= ==================================
lka     34.4 ps 12.1 ps 8
lka4    26.6 ps 8.1 ps  79
======= ======= ======= ==================================

The branch is internal, but it sets what the block asks of the top on
``win_tdata``:

- Hold at the pins is met inside the block for the minimum input delay of 0
  at the specified driver, against the branch's early clock. Your top needs
  no hold buffer in front of the pins, and must not remove any delay that
  the specified driver and minimum input delay assume.
- The maximum input delay stays the 270 ps budget, counted from the
  reference register named below like every other budget. The branch does
  not move that reference.
- Take the hold margin at the pins from the views alone (the window input
  row of the port slack table under Port budgets). The block promises no
  margin beyond it, so a stronger driver, a shorter wire or a launch earlier
  than the reference register's early arrival needs a hold check in your
  top.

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
block's mean arrival, as the block's constraints (``LEVEL_MODE.sdc``) count
it. To time the block from its model:

1. Put the budgets on a virtual clock whose latency is your arrival at the
   block's clock pin plus the reference register's early and late arrival
   from the ``reference`` lines at the end of ``LEVEL_CORNER_boundary.rpt``.
   These are measured with the specified ``BUFx2_ASAP7_75t_R`` on the clock
   pin, less its own delay, because the tree's first stage is slower on the
   driver's slew than on an ideal edge.
2. Keep your derates off the model, as shown under Views.
3. Bound the paths between ``clk`` and ``hclk`` to 670 ps in functional
   mode, as the block does, and leave ``scan_out`` from ``hclk`` out there.
   That is ``scan_out[1]`` in ``lka`` and ``scan_out[22]`` in ``lka4``.

Reference arrivals in ps from the boundary reports:

======== ====== ============= ============= ============= =============
clock    corner lka early     lka late      lka4 early    lka4 late
======== ====== ============= ============= ============= =============
``clk``  SS     274.4         317.7         289.9         336.7
``clk``  FF     170.5         194.5         179.6         205.0
``hclk`` SS     277.2         317.2         294.0         336.1
``hclk`` FF     168.4         191.0         178.1         201.8
======== ====== ============= ============= ============= =============

The worst port slack of each group in ps, read that way from the models with
``BUFx2_ASAP7_75t_R`` on every input and 5 fF on every output
(``make views-read``, functional mode):

======== ========= ============ ============ ============= =============
group    direction lka SS setup lka FF hold  lka4 SS setup lka4 FF hold
======== ========= ============ ============ ============= =============
window   input     25.9         8.3          25.2          8.6
window   output    12.8         88.1         24.1          95.2
result   input     25.4         18.3         27.2          17.8
result   output    20.3         34.5         63.1          36.0
bus      input     391.9        9.0          282.6         10.0
bus      output    997.3        44.4         1015.9        42.7
scan     input     33.3         8.0          70.8          10.4
scan     output    13.4         62.6         2.8           65.9
======== ========= ============ ============ ============= =============

Read that way, every model agrees with its netlist and SPEF timed alone
without the common path credit to within 0.7 ps, in both modes and at both
corners, except the bus input setup of the ``lka`` shift model at FF, which
reads 2.9 ps worse than the block's 6476.3 ps. No group reads more than
0.1 ps better than the block (``views/read/ports_model_MODE_CORNER.rpt``).
``make views-read`` makes this comparison for every model and stops if a
port group reads more than 0.5 ps better than the block, or reads worse by
more than 2 ps and more than a thousandth of the block's slack.
``make views-read-catches`` shows the reader rejecting a model written
without the derates.

The models cannot earn the common path credit, so a top reads the outputs
some tens of picoseconds worse than the block timed with that credit, at
most 36.4 ps in ``lka`` and 38.5 ps in ``lka4`` (bus output setup at SS, in
the same reports). Every such difference is on the safe side.

Drivers and loads
-----------------

Both blocks were closed with a ``BUFx2_ASAP7_75t_R`` driving every input,
clocks included, and 5 fF on every output, in both modes, as the
``[[timing.port]]`` entries of ``signoff/lka.limits.toml`` and
``signoff/lka4.limits.toml`` set them. The minimum input and output delay is
0 on every port. A weaker driver or a heavier load costs setup, and a
stronger driver or a shorter wire makes hold paths shorter. If your drivers
or loads differ, time the models with your own cells and loads. The least
margins (table above) are hold at FF on the inputs, on ``scan_in`` in
``lka`` and on the window inputs in ``lka4``, and setup at SS on
``scan_out`` in ``lka4``. The models give each input's capacitance and
each output's delay against its load, up to the 92 fF of their tables and
the 320 ps slew limit.

Resets
------

``rst_n`` is asynchronous and may be asserted and released at any time. It
must stay low for at least 10 ns. ``hresetn`` may be asserted at any time but
must be released synchronously to ``hclk``, like any other AHB input with the
1.1 ns budget, because the AHB address-phase registers take it directly. It
must also stay low for at least 10 ns.

While ``rst_n`` is low, ``win_tready`` and ``res_tvalid`` are low, so neither
stream moves a beat. ``hreadyout`` is high while ``hresetn`` is low, from the
first ``hclk`` edge after its fall at the latest, and ``irq`` is low while
``hresetn`` is low.

Outputs gated by a reset
~~~~~~~~~~~~~~~~~~~~~~~~

Five outputs also pass a gate with the output of a reset synchroniser, whose
second flip-flop the reset clears at once: ``win_tready`` and ``res_tvalid``
are ANDed with the core reset synchroniser (``u_core_reset``), and
``hreadyout``, ``hresp`` and ``irq`` with the bus one (``u_bus_reset``).
From the clock they are timed like any other output. Arrival in ps from the
block's clock pin, with the start point of the worst path, from the
boundary reports:

=============== ===== ========== ======================== =========== ========================
output          level late at SS late start point         early at FF early start point
=============== ===== ========== ======================== =========== ========================
``win_tready``  lka   635.9      ``u_core_reset`` stage 2 289.8       ``win_tready`` register
``win_tready``  lka4  637.4      ``u_core_reset`` stage 2 307.1       ``win_tready`` register
``res_tvalid``  lka   527.5      ``u_core_reset`` stage 2 239.9       ``res_tvalid`` register
``res_tvalid``  lka4  533.4      ``u_core_reset`` stage 2 250.5       ``res_tvalid`` register
``hreadyout``   lka   590.7      ``u_bus_reset`` stage 2  243.9       ``bus_reset_wait``
``hreadyout``   lka4  593.4      ``u_bus_reset`` stage 2  256.2       ``bus_reset_wait``
``hresp``       lka   600.2      ``u_bus_reset`` stage 2  242.8       ``hresp`` register
``hresp``       lka4  598.6      ``u_bus_reset`` stage 2  255.3       ``hresp`` register
``irq``         lka   592.3      ``u_bus_reset`` stage 2  248.3       ``irq`` register
``irq``         lka4  591.4      ``u_bus_reset`` stage 2  264.0       ``irq`` register
=============== ===== ========== ======================== =========== ========================

The path from the
reset pin through the synchroniser's clear pin is timed neither in the
block's sign-off nor in the models, because the timer leaves set and clear
arcs out by default. With those arcs on, the late delay from the block's pin
in ps is (boundary reports):

============================ ====== ====== ======= =======
path                         lka SS lka FF lka4 SS lka4 FF
============================ ====== ====== ======= =======
``rst_n`` to ``win_tready``  535.9  286.5  414.0   217.8
``rst_n`` to ``res_tvalid``  427.5  217.1  311.1   158.6
``hresetn`` to ``hreadyout`` 474.2  219.4  469.8   216.9
``hresetn`` to ``hresp``     483.6  222.5  474.9   219.4
``hresetn`` to ``irq``       475.7  219.0  468.5   216.5
============================ ====== ====== ======= =======

These outputs change at an arbitrary time after the reset is asserted, so the
logic that reads them must be in reset as well, or must tolerate one
unsynchronised change. The block's constraints bound only the reset's wire to
the clear pins (one core period for ``rst_n``, the bus input budget for
``hresetn``), not these paths. Note that ``hresetn`` to ``hreadyout`` takes
more than the 300 ps left between the two bus budgets at SS in both levels,
so a top must not sample ``hreadyout`` on the first ``hclk`` edge after it
asserts ``hresetn``.

Scan shift
----------

In shift mode (``LEVEL_shift.sdc``) both clocks run at 10 ns from one
waveform, ``scan_en`` is held high, and every port has a 3.0 ns budget. To
time shift across the block, read the shift models at both corners with the
same clocks and budgets, and time ``scan_in`` from the previous element of
each chain and ``scan_out`` to the next one. The functional models also carry
``scan_in`` checks and ``scan_out`` arcs, because a flip-flop's scan-input
check stands whatever ``scan_en`` is, but a top that reads them times those
ports against the functional clocks and budgets. Neither model has an arc on
``scan_en`` itself, which both modes hold by case analysis, so the tester
must hold ``scan_en`` steady for several cycles around each change. In the
shift models every group has more than 5.8 ns of setup slack, and hold at FF
is the check to watch, with 8.0 ps on the core inputs and 9.0 ps on the bus
inputs in ``lka``, and 8.6 and 10.0 ps in ``lka4`` (``make views-read``).

The chains cross between ``hclk`` and ``clk`` inside the block, and those
steps are timed in shift with 10 ps more hold uncertainty than the rest.
In a top the two clocks reach the block through trees that share no path,
and the derates then take hold from those steps in proportion to the
unshared insertion. ``make flat-top`` times each block flat in a test top
whose separate trees bring both clocks to the block's pins about 75 ps after
their ports at FF (70 to 80 ps, early and late, at the block's first cells,
in the same report).
The delay chain that brings ``hclk`` up to the arrival of ``clk`` starts at
the ``hclk`` pin. The target passes on both levels, and its
``flat_top_shift_fast.rpt`` reads:

====================================== ============ ============
figure, shift at FF                    lka          lka4
====================================== ============ ============
worst internal hold, block alone       +8.23 ps     +8.38 ps
worst internal hold, flat in the top   +5.51 ps     +4.64 ps
hold lost, ``hclk`` to ``clk`` steps   6.9 ps       4.4 ps
hold lost, ``clk`` to ``hclk`` steps   9.0 ps       11.4 ps
====================================== ============ ============

Every end within one clock reads the same flat as alone, to 0.01 ps, and
the functional mode loses nothing. At SS the worst shift end reads flat
+20.04 ps in ``lka`` and +18.43 ps in ``lka4``.

The steps between the clocks lose about 0.06 to 0.15 ps per ps of unshared
insertion. The worst of them flat, from ``hclk`` to ``clk`` at
``u_core_regs.ctx_wdata[6]`` in ``lka4``, loses 4.4 ps at about 75 ps. The
first to reach 0 as the insertion grows is the step from ``clk`` to ``hclk``
at ``u_ahb_regs.u_core_idle_sync.stage1`` in ``lka4``, which reads
+16.17 ps alone and +4.72 ps flat. It loses 11.4 ps at about 75 ps and would
reach 0 at about 106 ps. Keep the unshared insertion of ``clk`` and ``hclk``
at the block's pins to 85 ps or less at FF in shift, for example by driving
both from one tester clock through a common tree. At 85 ps that step keeps
about 3 ps, and every other step keeps more.

Power and floor space
---------------------

=============================================== ======================== ========================
figure                                          lka                      lka4
=============================================== ======================== ========================
outline                                         243.648 x 203.040 um     225.504 x 187.92 um
power, placed, default activity, SS (estimate)  102.0 mW                 88.0 mW
of which SRAMs                                  54.0 mW                  54.0 mW
leakage                                         2.43 mW                  2.29 mW
SLVT / LVT / RVT instances, final               7.97% / 12.04% / 79.99%  7.94% / 9.10% / 82.95%
=============================================== ======================== ========================

The power figures are the flow's own estimate on the placed layout (the
power report of ``make ir-drop``), with the timer's default activity and the
SRAM views' own power. The threshold mix is from ``make vt-mix`` on the
final layout. The workload power of ``make power`` was not run on these
layouts.

Sign-off's power check of the record runs (``runs/signoff_10.rst``) reads
the workload (bench run ``test=workload``, mode ``func``, TT) on the routed
layouts:

=============================================== ======================== ========================
figure                                          lka                      lka4
=============================================== ======================== ========================
workload power, sign-off, TT                    195.6 mW                 177.9 mW
of which macros (sign-off's macro share)        137.1 mW                 137.0 mW
clock network                                   10.7 mW                  8.5 mW
leakage                                         1.810 mW                 1.768 mW
workload length, energy                         105.2 us, 20.6 uJ        158.9 us, 28.3 uJ
=============================================== ======================== ========================

These come from each run's ``report.json``. The SRAMs' share rests on the
kit's SRAM views, which model no real SRAM's power, so these figures are
estimates too.

The block's supply pins are the M9 straps of VDD and VSS, 1.5 um wide and
alternating every 2.5 um across the core. The static drop in the block was
computed with the SoC's bumps on a 50 um grid for each rail (VDD pads centred
at 25 + 50i, 25 + 50j um from the block's origin, VSS at 50 + 50i,
50 + 50j um), 16 um square pads, and each SRAM charged with the
specification's estimate. If your bump map differs, the drop figures do not
hold for it.

The 25 by 25 um corner at the northeast is kept free of cells and of routing
on M1 to M4 for the SoC's process and thermal monitor. Elsewhere M1 to M7
carry the block's own signals, and M8 and M9 its power mesh. The abstract
blocks M8 and M9 over the whole block, so a top that must cross it there has
to open that obstruction by hand where its wires leave the mesh intact.

Placement grid and pin tracks
-----------------------------

Both levels have 532 signal pins, and every one is centred on a routing
track of its layer as the kit's ``openRoad/make_tracks.tcl`` lays them out,
counted from the block's origin:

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
0.048 um instead, because both widths are whole numbers of M5 pitches. Do
not flip either block in y (MX or R180). Its height (203.04 um or
187.92 um) is a whole number of M4 pitches but not of M6 pitches, so no
origin puts both layers on tracks. Note that the technology LEF gives other
offsets (M4 0.003 um, M5 0), and a top that makes its tracks from those sees
the M4 pins 0.009 um and the M5 pins 0.012 um off its tracks.
``make check-pins`` checks every signal pin of the floorplan, the final
layout and the abstract against these tracks, and found all 532 on track in
each of the three files of both levels.

Drop with the bump grid shifted
-------------------------------

The drop figures hold only for the block's position under the SoC's bumps.
``make ir-drop-shifted`` runs the flow's early check (placed design, default
activity, slow corner, 0.63 V) with both rails' bumps moved by half a pitch
(25 um) in x, in y and in both. Pads that fall partly off the die, or cover
no M9 strap of their own rail, are left out. Worst drop per rail, from that
target on the placed layouts:

============ ================= ================= ================= =================
bump shift   lka VDD           lka VSS           lka4 VDD          lka4 VSS
============ ================= ================= ================= =================
none         5.91 mV (0.94%)   11.93 mV (1.89%)  13.60 mV (2.16%)  10.01 mV (1.59%)
25 um in x   8.71 mV (1.38%)   10.04 mV (1.59%)  13.14 mV (2.09%)  9.55 mV (1.52%)
25 um in y   10.43 mV (1.66%)  8.09 mV (1.28%)   13.94 mV (2.21%)  8.53 mV (1.35%)
both         12.95 mV (2.06%)  5.61 mV (0.89%)   13.57 mV (2.15%)  8.92 mV (1.42%)
============ ================= ================= ================= =================

Every position stays under the 3% limit, with 2.06% in ``lka`` and 2.21% in
``lka4`` as the worst. A shift in y moves the pad row that falls off the
north edge from VSS to VDD. A top adds its own drop to the block's, so the
block's share of the limit is for the SoC to set.

Spare cells and metal-only changes
----------------------------------

Each block holds groups of spare cells, fixed in the rows on a 21.6 um grid
(``spare_pitch`` in ``flow/settings.tcl``), with two groups in each tile
that holds the registers of the bus and core registers, the cost unit, the
Viterbi search or the search control.
``make check-spares`` found every group in place on the final layouts:

================================= ============= =============
figure                            lka           lka4
================================= ============= =============
groups                            112           87
cells                             2,464         1,914
area                              220.4 um2     171.2 um2
farthest point from each type     17.5 um       17.4 um
================================= ============= =============

Every group has the same 22 RVT cells: two NAND2, a NAND3, a NAND4, two
NOR2, a NOR3, a NOR4, three inverters, an AOI22, an OAI22, an AO22, an XOR2,
an XNOR2, a BUFx4, a scan flip-flop (SDFHx1), a TIEHI and a TIELO, and two
TIELO cells that tie the group's inputs. Their outputs are open. The
instances are named ``spare_gNNN_CELL_K``, and a spare of each type lies
within 20 um of every point of the standard-cell area.

A late change uses them without touching the base layers: disconnect a
spare's inputs from its tie net, connect them to the nets of the change, and
route only the changed nets. ``make metal-eco`` makes such a change from a
change file in ``eco/`` on the routed layout, and ``make metal-eco-check``
holds the result to the base on every cell and every unchanged net. The
spare flip-flop's clock, scan enable and scan input are tied low. To use it,
take its ``CLK`` pin onto the nearest leaf net of its clock's tree (the
``clknet_leaf_*`` nets), whose buffer then drives one pin more, and time the
leaf's skew again. Its ``SE`` pin stays on the tie net, so it stays out of
the scan chains.

Software
--------

Write the configuration (FRAME_SIZE, LAMBDA, SCENE_RATIO), then write COMMIT
to CONTROL. The set takes effect at the next FRAME record. Start the DMA only
then. After a core reset, wait for CORE_RESET to read 0, write COMMIT and wait
for CFG_BUSY low before you start the DMA. At the end of a stream write FLUSH. To switch streams without losing the
lookahead, wait for STATUS.CORE_IDLE, save CTX_SLOTS, CTX_FRAME and the valid
slots of CTX_MATRIX, load those of the other stream, and carry on. A context
access while a frame runs ends with an AHB ERROR response, never a stall.

For a fixed-GOP stream, write a SCENE_RATIO of 0, which turns scene-cut
detection off from the next FRAME record on. This holds from release 1.3,
whose ID register reads version 2 in bits 15:8. Releases 1.0, 1.1 and 1.2 read
version 1 and flag every frame whose forward 1 sum is above 0 as a cut
under a ratio of 0, so check the version before you rely on it. Frame
words that you load through CTX_MATRIX keep their cut bits under any ratio.

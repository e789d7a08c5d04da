Integration notes
=================

The engine is delivered as one hard block, ``lka``, with its GDS, LEF abstract,
routed netlist, SPEF, SDC and Liberty views built by ``make views`` from the
routed layout. This page lists what the SoC must provide around it and what
you can rely on at its boundary.

Clocks
------

``clk`` (670 ps) enters at the centre of the south edge and ``hclk`` (2.5 ns)
near it. The two are asynchronous in functional mode and every crossing inside
the block is synchronised, so you need no relation between them. In scan shift
both must come from one tester waveform at 100 MHz, because the chains pass
between the domains through lockup latches and that step is timed with both
clocks in phase.

Port budgets in the SDC count from the mean clock arrival at the block's
registers. A top that times the block from its Liberty view must use the same
reference. The port registers are placed near their edge, so their arrivals lie
within a few picoseconds of the mean.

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

Interfaces
----------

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

Every output comes from a register. Ports are to be driven by a cell no
stronger than ``BUFx2_ASAP7_75t_R`` and loaded with up to 5 fF.

Power and floor space
---------------------

The block's supply pins are the M9 straps of VDD and VSS. The static drop in
the block was computed with the SoC's bumps on a 50 um grid for each rail (VDD
pads centred at 25 + 50i, 25 + 50j um from the block's origin, VSS at
50 + 50i, 50 + 50j um), 16 um square pads. If your bump map differs, the drop
figures in the README do not hold for it.

The 25 by 25 um corner at the northeast is kept free of cells and of routing
on M1 to M4 for the SoC's process and thermal monitor. Routing of the top
above the block may use M8 and M9 only where it does not cut the power mesh;
M1 to M7 carry the block's own signals.

Software
--------

Write the configuration (FRAME_SIZE, LAMBDA, SCENE_RATIO), then write COMMIT
to CONTROL. The set takes effect at the next FRAME record. Start the DMA only
then. At the end of a stream write FLUSH. To switch streams without losing the
lookahead, wait for STATUS.CORE_IDLE, save CTX_SLOTS, CTX_FRAME and the valid
slots of CTX_MATRIX, load those of the other stream, and carry on. A context
access while a frame runs ends with an AHB ERROR response, never a stall.

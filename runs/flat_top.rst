Internal hold of the block flat in a top
========================================

Release 1.1 signed off at +2.7 ps of hold at FF, against +8.5 ps in 1.0.
This record measures how much of that a top takes away when it times the
block flat, so that the block's hold margin can be chosen from it. Every
figure below comes from ``make flat-top`` on the routed layout of release
1.1 (``build/flow/final/lka.v`` and the flow's own extraction,
``build/flow/timing_{func,shift}_{fast,slow}.spef``), unless it names another
run.

The test top
------------

``scripts/flat_top.py`` writes ``build/flow/flat_top/lka_top.v``, which holds
the routed ``lka`` netlist once as ``u_lka``. Every block port goes to a top
port of the same name, so the block's own constraints apply at the top
unchanged. Each of ``clk`` and ``hclk`` gets a tree of its own from its top
port: a ``BUFx8_ASAP7_75t_SL`` root, two ``BUFx12_ASAP7_75t_SL`` and four
``BUFx12_ASAP7_75t_SL`` leaves. One leaf drives the block's pin, and the
other three stand for the clock pins of other blocks. The top wires are
written into a SPEF of the top (``lka_top.spef``) as RC ladders at 6 ohm/um
and 0.21 fF/um, which is M6 at twice its minimum width:

============================= ======= ==============================
net                           length  load
============================= ======= ==============================
port to root                  10 um   root input
root to each branch buffer    70 um   branch buffer input
branch to each leaf           70 um   leaf input
leaf to the block's pin       40 um   the block's first clock cell
leaf to another block         40 um   12 fF
============================= ======= ==============================

``scripts/flat_top.tcl`` links the top with ``link_design -hier``, reads the
block's SPEF with ``read_spef -path u_lka`` and the top's SPEF, and applies
``constraints/lka_MODE.sdc`` with propagated clocks, so the periods,
uncertainties, derates (5% on cells and wires, 10% on the SRAMs) and port
environment are those of the block's sign-off. One corner is loaded in each
session. The same script without a top times the block alone on the same
netlist and SPEF. An internal end is a path from a register or SRAM clock
pin to a pin of the block, so ports are left out. Each run lists every
internal end within 40 ps of hold, and ``scripts/flat_top_compare.py`` pairs
the two lists.

The timing script fails when a file is missing, the block has no cells or
registers, a driven net has no parasitics, a net of the top's cells is
missing from the top's SPEF, a register or SRAM clock pin has no clock, or
no end was timed. ``make flat-top`` then fails when internal hold flat in
the top is negative in any of the four runs. ``make flat-top-catches``
checks two faulty tops. A top with three more ``BUFx2`` (about 41 ps at FF)
in front of ``clk`` read -43.66 ps in shift, and a top SPEF without the two
wires to the block's clock pins stopped the run:

.. code-block:: text

   flat_top: flat_top_shift_fast: alone 4.63 ps, flat -43.66 ps at u_core_regs.u_bus_reset_sync.stage1$_SDFF_PP0_/D
   PASS: the flat timing rejects the delayed clk
   flat_top: FAIL: 2 top nets without parasitics in build/flow/flat_top/bad/no_block_wires.spef (clk_leaf_0 hclk_leaf_0)
   PASS: the flat timing rejects the top without the wires to the block

The second check was added when a first version of the script passed that
top. The wire to the block's pin joins the block's port net, which the
block's SPEF annotates, so the count of unannotated drivers could not see it.

Results
-------

The top brings the clock to the block's pin about 75 ps after its port at
FF, and 127 ps at SS. It also slows the clock's edge at the block's first
cell:

=========================== ============ ============ =====
clock at the block's pin    early (ps)   late (ps)    slew
=========================== ============ ============ =====
alone, FF, ``clk``          2.2          2.9          8.3
flat, FF, ``clk``           70.7         79.2         12.7
flat, FF, ``hclk``          70.5         78.9         12.3
flat, SS, ``clk``           119.8        134.7        19.7
=========================== ============ ============ =====

Worst internal hold in ps. The slow corner's rows also give the worst
internal setup.

====== ====== ======== ======= ========== ==========================================================
mode   corner alone    flat    difference worst end flat
====== ====== ======== ======= ========== ==========================================================
func   FF     +4.65    +4.65   0.00       ``g_bank[5].g_entry[5].entry[0]/SI``, scan link
shift  FF     +4.63    -2.80   -7.43      ``u_core_regs.u_bus_reset_sync.stage1/D``, ``hclk`` to ``clk``
func   SS     +16.92   +16.92  0.00       ``g_lane[5].u_lane.lower_first[1]/SI``, scan link
shift  SS     +16.92   +16.92  0.00       the same
====== ====== ======== ======= ========== ==========================================================

Internal setup at SS is +10.03 ps alone and flat in ``func``
(``g_lane[2].u_lane.group_sum[0][14]/D``). ``make flat-top`` therefore fails
on release 1.1:

.. code-block:: text

   flat_top: flat_top_func_fast: alone 4.65 ps, flat 4.65 ps at u_front.u_window_banks.g_bank[5].g_entry[5].entry[0]$_DFF_P_/SI
   flat_top: flat_top_shift_fast: alone 4.63 ps, flat -2.80 ps at u_core_regs.u_bus_reset_sync.stage1$_SDFF_PP0_/D
   flat_top: flat_top_func_slow: alone 16.92 ps, flat 16.92 ps at u_front.g_lane[5].u_lane.lower_first[1]$_DFF_P_/SI
   flat_top: flat_top_shift_slow: alone 16.92 ps, flat 16.92 ps at u_front.g_lane[5].u_lane.lower_first[1]$_DFF_P_/SI
   flat_top: FAIL: internal hold is negative flat in the top in 1 of 4 runs

How the ends moved at FF (``build/flow/flat_top_shift_fast.rpt``), flat less
alone, over the ends within 40 ps in both runs:

============ ============== ====== ================
class        clocks         ends   move (ps)
============ ============== ====== ================
scan link    ``clk``        21,680 -0.01 to +0.01
scan link    ``hclk``       126    0.00
flop data    ``clk``        2,741  -0.01 to +0.01
flop data    ``hclk``       5      0.00
SRAM input   ``clk``        1,020  -0.01 to +0.01
flop data    ``hclk>clk``   91     -7.42 to -7.43
flop data    ``clk>hclk``   3      -8.42 to -8.43
============ ============== ====== ================

``func`` at FF moved every one of its 25,575 ends by 0.01 ps or less.

Why the ends moved
------------------

Within one clock, the top's tree is common to launch and capture. The
common path credit takes back exactly the 5% derates on it, and the slower
edge at the block's pin changes only the delay of cells that are also
common. So every end within ``clk`` or within ``hclk`` reads flat as it reads
alone, scan links, flip-flop data and SRAM inputs alike. The 4 to 6 ps that
were seen on another design do not appear on this block with the credit
on.

Between the clocks there is no common path. The top's ports are separate,
as in the SoC, where each clock's root is switched to the tester clock and
the trees below the switches are apart. In ``shift`` both clocks come from
one tester waveform and the steps between them are timed. The launch clock
then arrives with the top's early derate and the capture clock with its
late one, so the end loses 10% of the top's insertion. On ``hclk`` to
``clk``, ``clk`` is late at the block's pin by 79.2 - 2.9 = 76.3 ps against
the alone run, and ``hclk`` early by 70.5 - 1.7 = 68.8 ps. The difference
is 7.5 ps, which is the 7.43 ps lost. The ``clk`` to ``hclk`` ends lose
8.42 ps. In ``func`` the paths between the clocks are false for hold, so
nothing moves there.

A second top with 150 um branch wires (``scripts/flat_top.py --branch-wire
150``, timed by the same script in ``shift`` at FF, not a make target)
brought the clock to the block's pin at 109.8 and 122.6 ps (about 116 ps).
The ``hclk`` to ``clk`` ends lost 11.84 ps and the ``clk`` to ``hclk`` ends 12.60
ps. Both tops give 0.10 ps per ps of top insertion, and up to 1 ps more on
the ``clk`` to ``hclk`` ends.

The ends between the clocks in ``shift`` are flip-flop D pins. At the
worst are ``u_core_regs.u_bus_reset_sync.stage1``, the first stages of the
``event_ack`` and ``cfg_request`` synchronisers, and the ``hold_*`` and
``ctx_*`` registers that take the shadow set from ``u_ahb_regs``. In the other
direction they are ``u_ahb_regs.hrdata[25]`` and the first stages of the
``core_idle`` and ``ctx_ack`` synchronisers. The kit's scan flip-flop views
time the D pin whatever the level of SE, as ``hold_buffers.rst`` notes for
SI.

The worst end of the review
---------------------------

The scan link from ``g_bank[5].g_entry[5].entry[136]`` QN to ``entry[0]`` SI
is the worst internal end of ``func`` at FF in these runs too. It reads
+4.65 ps on the flow's extraction, where the sign-off report of the release
run reads +2.7 ps on its own extraction. The two flip-flops hang on
``clkbuf_leaf_4__025917_`` and ``clkbuf_leaf_5__025917_``, two leaves below
the bank's entry 5 clock gate (``u_gate_entry.u_icg``). Launch arrives early
at 163.0 ps and capture late at 207.0 ps, so they are 44.0 ps apart as the
review says. Of that, 20.4 ps is credit for the common path down to
``clkbuf_0__025917_``, so the check sees 23.6 ps of skew. In ``shift`` at FF,
alone, the ``hclk`` to ``clk`` end ``u_core_regs.u_bus_reset_sync.stage1/D``
comes first at +4.63 ps (the sign-off report of the release run reads it at
+7.45 ps). Flat in the top it is the worst end by far.

The next 20 ends at FF, from the flat run's list (skew as the check sees
it, after the credit):

========= ====== ============ =========================================
mode      ends   class        skew
========= ====== ============ =========================================
``func``  19     scan link    21.2 ps on ``g_bank[5].g_entry[0].entry[62]``,
                              0.5 to 6.3 ps on the other 18
``func``  1      SRAM input   5.3 ps (``u_cost_unit.u_matrix.u_macro``
                              ``addr_in[6]`` from ``ctx_addr[6]``)
``shift`` 19     flop data    39.0 to 43.2 ps, ``hclk`` to ``clk``, no credit
``shift`` 1      scan link    23.6 ps (the bank 5 link above)
========= ====== ============ =========================================

Alone in ``shift``, the 20 ends after the worst are 16 scan links, 3
``hclk`` to ``clk`` D pins and one SRAM input. None of the 20 in ``func`` is a flip-flop D pin. The scan
links other than those in bank 5 have little skew: their QN to SI path is
short against the 8 ps uncertainty and the hold time at SI.

Margin
------

- Ends within one clock (scan links, flip-flop D pins, SRAM inputs) need no
  margin for a flat top. They read the same to 0.01 ps.
- Ends between ``clk`` and ``hclk`` in ``shift`` need 0.10 times the top's
  insertion at FF that the two clocks do not share, plus 1 ps. That is 8.5 ps
  for this top (75 ps) and 12.6 ps for 116 ps. A uniform +6 ps at FF covers
  them only for a top insertion of 50 ps or less. They are the 94 ends
  within 40 ps in both runs (91 ``hclk`` to ``clk``, 3 the other way) and 14
  ``clk`` to ``hclk`` ends that enter that window flat.

So the +6 ps aim is more than the ends within one clock need for this
reason. It is not enough for the ends between the clocks unless the SoC's
insertion to the block is known and short. A margin for those ends alone
can be given by an uncertainty between the two clocks in ``shift``, or the
integration notes can bound the SoC's insertion. Either is a change to the
constraints or the notes, and neither was made here.

What was run and what was not
-----------------------------

.. code-block:: text

   make flat-top PNR_THREADS=4           (fails: shift at FF, -2.80 ps)
   make flat-top-catches PNR_THREADS=4   (passes)

``make flat-top`` first ran the flow's routed timing again, because the
routed timing reports were older than the checked-out scripts. The four
SPEFs came out the same to the byte. Each timing session took about 7 s.

Not checked: the top's wires are a model written by the generator, not
extracted from a routed top. The SoC's own derates were taken to be the
block's 5%. The block was timed with the flow's extraction, not sign-off's,
which reads the worst ``func`` end 1.9 ps lower and the worst ``shift`` end
between the clocks 2.8 ps higher. The typical corner was not run. At SS the
ends between the clocks lie beyond the 40 ps window and were not listed.

Release 1.4: the hclk delay chain at its pin
--------------------------------------------

``make flat-top``, run again for the hand-off of release 1.4, failed on
both levels. After it had been taught to leave out the spare flip-flops,
whose clocks are tied until a metal-only change uses them, it read in
``shift`` at FF:

.. code-block:: text

   flat_top: flat_top_shift_fast: alone 8.27 ps, flat -4.16 ps at u_lka.u_core_regs.hold_width_m1[9]$_DFFE_PP_/D   (lka4)
   Clock at the block's first cells, ps      early     late   slew
   alone  hclk  hclk_delay_buffer_11/A                9.8     11.0   23.1
   flat   hclk  u_lka4/hclk_delay_buffer_11/A        73.6     82.4   18.2

and -0.97 ps on ``lka``. The ``hclk`` to ``clk`` ends lost 14.2 ps, against
7.4 ps in release 1.1. The delay chain that brings ``hclk`` up to the
arrival of ``clk`` (added with the SRAM clock chains) stood at the root of
the ``hclk`` tree, 40 um from the pin, so alone the block timed that wire
from an ideal edge at the pin (9.8 ps to the first buffer). In the top,
whose leaf drives the wire, ``hclk`` reached its first cell only 3 ps after
``clk`` in place of 7.8 ps, and the difference came off every step from
``hclk`` to ``clk``.

``flow/clock_tree.tcl`` now puts the chain's buffers at the ``hclk`` pin.
On the layouts of commit ``34e62ce`` (each level's ``make signoff
SIGNOFF_FLAGS=--record`` build), ``make flat-top`` passes on both levels:

============================= ============ ============
figure, shift at FF           lka          lka4
============================= ============ ============
first ``hclk`` cell, alone    1.4 ps       1.4 ps
``hclk`` to ``clk`` move      -6.6 ps      -7.5 ps
``clk`` to ``hclk`` move      -9.5 ps      -8.5 ps
worst internal hold alone     +8.70 ps     +8.17 ps
worst internal hold flat      +5.38 ps     +2.10 ps
============================= ============ ============

Ends within one clock still move by 0.01 ps or less, and the other three
runs (``func`` at FF and SS, ``shift`` at SS) read the same flat as alone.
The steps between the clocks lose 0.09 to 0.13 ps per ps of the top's
insertion, and on ``lka4`` the worst of them, +2.10 ps flat at about 75 ps,
would reach 0 at about 96 ps. The integration notes bound the unshared
insertion from these figures. The layouts of commit ``2e7ef61``, built with
a fitted extraction that was later taken back (``runs/extraction_1.rst``),
read +2.49 ps (``lka``) and +4.63 ps (``lka4``) flat. ``make flat-top`` now
runs in every level's sign-off build (``make signoff``).

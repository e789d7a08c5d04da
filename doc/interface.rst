Lookahead engine interface
==========================

This is what you see of the engine at its ports: the signals, the stream
records, the registers and the outcome wherever two requests meet on one
address or resource. The function behind them is in the specification
(``doc/spec.rst``). Both levels, ``lka`` at eight lanes and ``lka4`` at four,
have the ports, records and registers given here. Their registers differ
only in the lane field of ID.

Ports
-----

================ ===== ===== ========== ==============================================
port             dir   width clock      use
================ ===== ===== ========== ==============================================
``clk``          in    1                core clock, 670 ps
``rst_n``        in    1     async      core reset, active low
``hclk``         in    1                bus clock, 2.5 ns
``hresetn``      in    1     ``hclk``   bus reset, active low; released synchronously
``win_tdata``    in    256   ``clk``    window stream data
``win_tvalid``   in    1     ``clk``
``win_tready``   out   1     ``clk``    low while ``rst_n`` is low
``win_tlast``    in    1     ``clk``    last beat of a record
``win_tuser``    in    1     ``clk``    header beat of a record
``res_tdata``    out   128   ``clk``    result stream data
``res_tvalid``   out   1     ``clk``    low while ``rst_n`` is low
``res_tready``   in    1     ``clk``
``res_tlast``    out   1     ``clk``    last beat of a record
``res_tuser``    out   1     ``clk``    first beat of a record
``hsel``         in    1     ``hclk``   AHB-Lite slave select
``haddr``        in    12    ``hclk``   byte address
``htrans``       in    2     ``hclk``   IDLE, BUSY, NONSEQ, SEQ
``hwrite``       in    1     ``hclk``
``hsize``        in    3     ``hclk``   must be 2 (word)
``hwdata``       in    32    ``hclk``
``hready``       in    1     ``hclk``   bus ready (end of the previous data phase)
``hreadyout``    out   1     ``hclk``   high while ``hresetn`` is low, from the first
                                        ``hclk`` edge after its fall at the latest
``hrdata``       out   32    ``hclk``
``hresp``        out   1     ``hclk``   OKAY (0) or ERROR (1)
``irq``          out   1     ``hclk``   level, high while an enabled cause is set
``scan_en``      in    1     both       scan shift enable; 0 in functional mode
``scan_in``      in    24    both       scan chain inputs
``scan_out``     out   24    both       scan chain outputs
================ ===== ===== ========== ==============================================

Both streams follow AXI4-Stream: a beat moves in a cycle in which ``tvalid``
and ``tready`` are high, and a source holds ``tdata``, ``tlast`` and ``tuser``
stable while ``tvalid`` is high and ``tready`` low. The engine never lowers
``res_tvalid`` before the beat has moved, except in a core reset. Every output
comes from a register. ``res_tready`` may change in any cycle; the engine
uses it in the same cycle to load the next beat.

Window stream records
---------------------

Header beat (``win_tuser`` high):

======= =====================================================
bits    field
======= =====================================================
3:0     type: 1 FRAME, 2 FILL, 3 COLUMN, 4 ROW, 5 BLOCK
6:4     role, FILL only: 0 P1, 1 P2, 2 P3, 3 P4, 4 N
8       FRAME: first frame of a stream; FILL: for the next frame
other   ignored
======= =====================================================

Data beats: FILL 128, COLUMN 80, ROW 140, BLOCK 3, FRAME none. The order of
records, the placement of window words and the layout of BLOCK are in the
specification. ``win_tlast`` is high on the last beat of each record.

Result records
--------------

Every record is a whole number of 256-bit entries, sent as 128-bit beats,
low half first. ``res_tuser`` marks the first beat and ``res_tlast`` the last.
Bits not listed are 0.

Block record (one entry, two beats):

========= ==========================================
bits      field
========= ==========================================
3:0       type, 1
15:4      final vector in P1
27:16     final vector in P2
39:28     final vector in P3
51:40     final vector in P4
63:52     final vector in N
79:64     intra
95:80     forward 1
111:96    forward 2
127:112   forward 3
143:128   forward 4
159:144   backward
175:160   bi P1+P2
191:176   bi P1+P3
207:192   bi P1+N
223:208   bi P2+P3
239:224   bi P2+N
255:240   bi P3+N
========= ==========================================

Frame record (two entries, four beats):

========= ==========================================
bits      field
========= ==========================================
3:0       type, 2
4         scene cut
5         first frame of a stream
31:16     frame number
63:32     intra sum
95:64     forward 1 sum
127:96    P-cost, d = 1
159:128   P-cost, d = 2
191:160   P-cost, d = 3
223:192   P-cost, d = 4
255:224   B-cost, i = 1
287:256   B-cost, i = 2
319:288   B-cost, i = 3
========= ==========================================

Decision record (one entry, two beats):

========= ==========================================
bits      field
========= ==========================================
3:0       type, 3
6:4       length ``L`` of the committed mini-GOP, 1 to 4
7         anchor is an I frame
8         produced by a flush
31:16     frame number of the mini-GOP's first frame
67:32     cost of the whole best path (36 bits)
75:72     B frames in the whole best path
========= ==========================================

The records leave in this order: the block records of a frame in block
order, then its frame record, then the decision record of the search that
the frame started, if any. A flush's decision records follow the frame
record of the last frame before it.

Registers
---------

Every access is a 32-bit word access (``hsize`` 2). Any other size gets an
ERROR response and has no effect. Addresses not listed read as 0 and ignore
writes.

======= ============== ==== =================================================
address name           kind fields
======= ============== ==== =================================================
0x000   ID             RO   31:16 ``0x4C4B``; 15:8 version 2; 7:0 lanes
0x004   CONTROL        WO   0 COMMIT; 1 FLUSH (reads as 0)
0x008   FRAME_SIZE     RW   9:0 width minus 1; 24:16 height minus 1
0x00C   LAMBDA         RW   7:0 lambda
0x010   SCENE_RATIO    RW   15:0 ratio, unsigned 8.8; 0 turns scene cuts off
0x014   STATUS         RO   0 CFG_BUSY; 1 CORE_IDLE; 2 CORE_RESET
0x018   IRQ_STATUS     W1C  0 FRAME_DONE; 1 DECISION; 2 FLUSH_DONE; 3 STREAM_ERROR
0x01C   IRQ_ENABLE     RW   3:0, as IRQ_STATUS
0x020   CTX_SLOTS      ctx  15:0 slot valid bits; 19:16 head slot
0x024   CTX_FRAME      ctx  15:0 number of the next frame
0x400   CTX_MATRIX     ctx  256 words to 0x7FC: cost matrix word ``(address - 0x400) / 4``
======= ============== ==== =================================================

Bits not listed read as 0 and ignore writes.

The table gives release 1.5, whose registers are those of releases 1.3 and
1.4.
Releases 1.0 to 1.2 read version 1 in ID and compare a SCENE_RATIO of 0 as
any other ratio.

Reset values: FRAME_SIZE ``0x010D01DF`` (480 by 270 blocks), LAMBDA 4,
SCENE_RATIO ``0x0200`` (2.0), IRQ_ENABLE 0, IRQ_STATUS 0. The core's pending
and active sets reset to the same values. A width below 4 or a height below 2
is taken as 4 or 2 when the core takes the set.

From release 1.4 on, ID reads ``0x4C4B0208`` in ``lka``, as in release 1.3,
and ``0x4C4B0204`` in ``lka4``, whose first release was 1.4. Releases 1.4 and
1.5 add no function, so both read version 2. Version 2 is the first in which a
SCENE_RATIO of 0 turns scene-cut detection off: a frame that completes under
an active set with a ratio of 0 has the scene cut bit of its frame record and
bit 16 of its frame word at 0, and the search sees no cut, whatever the
frame's sums. Every other ratio flags cuts as the specification gives. A
frame word written through CTX_MATRIX keeps its bits.

Writing CONTROL with COMMIT or FLUSH set starts a configuration transfer that
carries the whole shadow, and the flush request if FLUSH is set. A write of
0 does nothing. CFG_BUSY is high while a transfer is in flight.

CORE_IDLE is high while no frame is in progress and no flush is pending or
running, as last seen through the synchroniser. CORE_RESET is high while the
core domain is in reset; CORE_IDLE also reads 1 then. After a core reset,
CFG_BUSY rises for the resend one ``hclk`` cycle after CORE_RESET falls. A
write of 1 to an
IRQ_STATUS bit in the same cycle as a new event of that cause leaves the bit
set.

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. FRAME_DONE is
set when a frame record is written, DECISION for each decision record,
FLUSH_DONE when a flush ends, STREAM_ERROR on a stream error. An event sets
its IRQ_STATUS bit at most 15 ``hclk`` cycles after it, and ``irq`` follows
in the same cycle. The bound holds at the 2.5 ns and 670 ps clocks with a
previous event still in the handshake, which the new one waits out.

A slot's cost matrix words are at ``0x400 + 64 * slot + 4 * word``.

Bus timing
----------

An access to a register that the bus side holds (everything but the ``ctx``
rows) takes no wait state and answers OKAY. A write to FRAME_SIZE, LAMBDA,
SCENE_RATIO or CONTROL while a transfer is in flight gets wait states until
the transfer ends, at most 14 ``hclk`` cycles, and then takes effect. A read
never waits.

A context access (``ctx`` rows) while CORE_IDLE is low or CORE_RESET is
high ends with an ERROR response (two cycles, as AHB-Lite requires) and no
effect. Otherwise it gets wait states while the request crosses to the core
and the answer comes back, at most 14 ``hclk`` cycles. If the core has left
the idle state or entered reset by the time the request reaches it, the
access ends with ERROR and no effect.

Where requests meet
-------------------

================================== ===========================================
requests                           outcome
================================== ===========================================
shadow write, transfer in flight   the write waits until the transfer ends;
                                   the transfer carries the old value, the
                                   write lands in the shadow afterwards
COMMIT while the core is in reset  no transfer; the core gets the shadow when
                                   it leaves reset, without a flush
commit during a frame              the set is pending and applies at the
                                   next FRAME record; a frame runs with one set
two commits before a FRAME record  the later set applies
commit in the cycle of a FRAME     the set applies to the frame after
record                             that one
context access during a frame      ERROR, no effect
context access against FRAME       the FRAME record waits until the access
                                   ends
flush during a frame               runs after the frame's last block and
                                   its search
window write and read, one bank    the read goes first; the write waits
                                   for a free cycle of that bank
COLUMN for block n during block    written into the spare column, which
n - 1                              block n - 1 does not read
ROW during the old row's last      waits until that block's reads end
block
FILL during the previous frame     waits until the previous frame's last
                                   block has ended its reads; a next-frame
                                   FILL goes to the spare bank at once
vector store write and read        never in the same bank in one cycle
                                   (different block columns modulo 4)
result buffer write and read,      the write goes first; the stream waits
one macro                          a cycle
core reset during a beat           ``win_tready`` and ``res_tvalid`` fall
                                   with ``rst_n``; a beat is moved only if
                                   its cycle ends before ``rst_n`` falls
bus reset during an access         ``hreadyout`` goes high, the access is
                                   lost; the first access after the release
                                   is served
both resets                        everything restarts
================================== ===========================================

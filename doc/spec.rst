Lookahead engine specification
==============================

The lookahead engine (block ``lka``) decides frame types for the SoC's 8K
video encoder. For every 8x8 block of a quarter-resolution luma frame it
scores the block against five reference search windows, adds the costs into
per-frame sums, flags scene cuts and picks the mini-GOP structure with a
Viterbi search over a sixteen-frame lookahead. Per-block costs, per-frame
sums and mini-GOP decisions leave on a result stream for rate control.

The core runs on ``clk`` at 670 ps (1.493 GHz), the rate that an 8K frame at
60 frames per second needs. Configuration, status and context access are on
AHB-Lite at 400 MHz on ``hclk``. The block is one flat ASAP7 hard macro with
13 SRAM macros. This document is the plan as well as the specification: the
floorplan and clocking are in the last sections. Ports, registers and record
formats are in the interface document (``doc/interface.rst``).

The RTL takes the lane count as a parameter (``LANES``: 4, 6, 8 or 10).
``lka`` has eight lanes. A second level, ``lka4`` (``rtl/lka4.v``), wraps the
same RTL with four lanes for 8K at 30 or 4K at 120 frames per second. It has
the same ports, registers and records, and only its ID register and its
throughput differ. From release 1.4 on the ID register reads ``0x4C4B0208`` in
``lka`` and ``0x4C4B0204`` in ``lka4``, which is version 2 followed by the
lane count.

Frames and blocks
-----------------

Frames are processed one at a time in display order. For the current frame
C the five references are the four previous frames P1 to P4 (P1 is C-1) and
the newest frame N (C+1). A frame is ``W`` blocks wide and ``H`` blocks tall,
set by software from 4x2 up to 1024x512 blocks. An 8K frame at quarter
resolution is 480x270 blocks.

Blocks are visited in serpentine order. Block ``n`` of a frame lies in block
row ``by = n / W``. On even block rows the column is ``bx = n mod W`` (left to
right), on odd rows ``bx = W - 1 - (n mod W)`` (right to left). The first
block of a row therefore has the same column as the last block of the row
above.

Pixels are unsigned 8-bit luma values. Pixel column ``X`` and row ``Y`` are
absolute coordinates in the frame. Block ``(bx, by)`` covers ``X = 8 bx`` to
``8 bx + 7`` and ``Y = 8 by`` to ``8 by + 7``.

Costs of a block
----------------

Score
~~~~~

The score of a block against a prediction is built from the difference
``D(r, c) = cur(r, c) - pred(r, c)`` for rows ``r`` and columns ``c`` from 0
to 7. Each of the four 4x4 quadrants of ``D`` is transformed with the 4x4
Hadamard matrix (``T = H D H``, with the rows of ``H`` being
``(1, 1, 1, 1)``, ``(1, -1, 1, -1)``, ``(1, 1, -1, -1)`` and
``(1, -1, -1, 1)``), and ``satd`` is the sum of the absolute values of all 64
coefficients. It fits in 18 bits (at most 261,120).

Every score is then

``cost = min(65535, (satd >> 1) + lambda * mvd)``

where ``lambda`` is the 8-bit configuration value and ``mvd`` is the vector
term defined below. Intra scores have ``mvd = 0``.

Twelve costs
~~~~~~~~~~~~

For each block the engine computes these costs, in this order in the block
record:

============== ===========================================================
cost           prediction
============== ===========================================================
intra          best of DC, horizontal and vertical prediction
forward 1 to 4 motion search in P1, P2, P3 and P4
backward       motion search in N
bi P1+P2       rounded average of the best predictions from P1 and P2
bi P1+P3       same for P1 and P3
bi P1+N        same for P1 and N
bi P2+P3       same for P2 and P3
bi P2+N        same for P2 and N
bi P3+N        same for P3 and N
============== ===========================================================

Intra prediction uses the eight pixels above the block (``top[c]``) and the
eight pixels to its left (``left[r]``), which arrive with the block:

- DC: every pixel is ``(sum(top) + sum(left) + 8) >> 4``;
- horizontal: row ``r`` is ``left[r]``;
- vertical: column ``c`` is ``top[c]``.

The intra cost is the smallest of the three scores.

A bi-predicted cost for references A and B uses
``pred(r, c) = (a(r, c) + b(r, c) + 1) >> 1``, where ``a`` and ``b`` are the
8x8 blocks at the final vectors of the searches in A and B. Its vector term
is the sum of the two searches' vector terms.

Vectors and predictors
~~~~~~~~~~~~~~~~~~~~~~

A vector ``(x, y)`` is an integer-pel displacement with ``-24 <= x <= 24``
and ``-12 <= y <= 12``. It is stored in 12 bits, ``x`` as a 6-bit two's
complement number in bits 5:0 and ``y`` in bits 11:6.

Each search of a block has a predictor ``(px, py)``, the component-wise
median of three vectors of the same reference:

- A, the final vector of the block processed just before in the same frame
  (at a row change this is the block above), or ``(0, 0)`` for the first
  block of a frame;
- B, the final vector of the block above, ``(bx, by - 1)``;
- C, the final vector of the block above on the far side, ``(bx + 1, by - 1)``
  on even rows and ``(bx - 1, by - 1)`` on odd rows.

B and C are ``(0, 0)`` on block row 0, and C is ``(0, 0)`` where its column
lies outside the frame. The median of three numbers is
``max(min(a, b), min(max(a, b), c))``.

The vector term of a candidate ``(x, y)`` is ``mvd = |x - px| + |y - py|``,
always against the search's predictor, in every step.

Motion search
~~~~~~~~~~~~~

A search covers 24 candidates in three steps of eight. The candidates come
as four horizontal pairs per step: a pair is a left candidate ``(x, y)`` and
a right candidate ``(x + 1, y)``. Step 1 is centred on the predictor, steps 2
and 3 on the best candidate found so far. For a step with centre
``(cx, cy)`` and pair offset ``(ox, oy)`` the left candidate is
``x = clamp(cx + ox, -24, 23)`` and ``y = clamp(cy + oy, -12, 12)``.

==== ========== ========== ========== ==========
step pair 0     pair 1     pair 2     pair 3
==== ========== ========== ========== ==========
1    (-1, -4)   (-4, 0)    (0, 0)     (-1, 4)
2    (-1, -2)   (-2, 0)    (1, 0)     (-1, 2)
3    (-1, -1)   (-1, 0)    (0, 0)     (-1, 1)
==== ========== ========== ========== ==========

Candidates are issued in the order pair 0 left, pair 0 right, pair 1 left,
and so on to pair 3 right. The best of a step is the first candidate in that
order with the lowest cost. After step 1 the best so far is the best of step
1; after steps 2 and 3 it is replaced only by a best of step that costs
strictly less. The search's cost and final vector are the best so far after
step 3. The same candidate may be scored twice (step 3 scores ``(0, 0)``
twice); that has no effect on the result.

The candidate block at ``(x, y)`` for block ``(bx, by)`` is the 8x8 block of
the reference frame at ``X = 8 bx + x``, ``Y = 8 by + y``, as the reference
window holds it.

Frame sums and scene cuts
-------------------------

The cost unit adds each block's costs into nine per-frame sums, each
saturating at ``2**32 - 1``:

===== ================= =============================================
index sum               per-block term
===== ================= =============================================
0     intra             intra
1     forward 1         forward 1
2-5   P-cost d = 1..4   ``min(intra, forward d)``
6-8   B-cost i = 1..3   ``min(intra, forward i, backward, bi Pi+N)``
===== ================= =============================================

When the last block of a frame has been added, the frame is a scene cut if

``(forward1_sum << 8) > intra_sum * ratio``

where ``ratio`` is the 16-bit unsigned configuration value in 8.8 fixed
point (``0x0100`` is 1.0). The comparison is exact, on 48 bits.

A ratio of 0 turns scene-cut detection off, for fixed-GOP streams: a frame
that completes under a ratio of 0 is never a scene cut, whatever its sums.
Every other ratio, ``0x0001`` included, is compared as above. The ratio that
applies to a frame is the one of the active set that the frame took at its
FRAME record (see Configuration and status), so a commit during a frame
changes only later frames.

The cost unit reads the active ratio twice in a frame's end: the multiplier
takes it when the last sums are in, and the cut is decided 21 cycles later
with a test for 0. The two reads always see the same value, because the
active set changes only when a FRAME record is taken, and the next FRAME
record is taken only after the frame has been stored and its search has
ended. An assertion in the cost unit checks that no FRAME record is taken
during a frame's end.

Mini-GOP decision
-----------------

Frame slots
~~~~~~~~~~~

The cost matrix holds sixteen frame slots of sixteen 32-bit words. A slot
holds the nine sums of one frame in words 0 to 8 and its frame word in word
9 (frame number in bits 15:0, scene cut in bit 16, first of stream in bit
17). Words 10 to 15 are written as zero. Each slot has a valid bit, cleared
by a core reset. The search takes the scene cut from the frame word alone, so
a frame word loaded through context access keeps its cut bit whatever the
active ratio.

The uncommitted frames are the valid slots from the head slot onwards, in
order: ``head``, ``head + 1`` and so on modulo 16. ``count`` is the number of
valid bits. A completed frame goes into slot ``(head + count) mod 16`` and its
valid bit is set. Normal operation keeps the valid slots contiguous from the
head. A context load may leave gaps; the search then takes the valid slots in
order from the head and skips the others, and a frame that lands on a slot
that is already valid overwrites it. A context load sets at most 15 valid
bits.

A frame number is a 16-bit count. The FRAME record that starts a stream sets
it to 0; every later frame takes the next number.

Search
~~~~~~

The search runs when a completed frame brings ``count`` to 16, and during a
flush. It places the uncommitted frames at positions 1 to ``n`` (``n`` is
``count``); position 0 is the last committed anchor. A path splits positions
1 to ``n`` into mini-GOPs of length ``L`` from 1 to 4: ``L - 1`` B frames and
then an anchor. An anchor is an I frame if it is a scene cut or the first
frame of a stream, otherwise a P frame.

The cost of the mini-GOP that starts after position ``p`` and has length
``L`` is the anchor's cost plus the B frames' costs:

- anchor at ``p + L``: its intra sum if it is an I frame, else its P-cost at
  distance ``L``;
- B frame at ``p + i`` for ``i`` from 1 to ``L - 1``: its B-cost at distance
  ``i``.

A mini-GOP is not allowed if one of its B frames is a scene cut or the first
frame of a stream, or if its anchor is the first frame of a stream and
``L > 1``.

Paths are ordered completely: lower total cost first, then fewer B frames in
the whole path, then the shorter mini-GOP at the first position where the
two paths differ. Path costs are 36-bit sums and never saturate. The
engine finds the first path in this order with a backward recursion:
``best[n]`` is the empty path, and for ``p`` from ``n - 1`` down to 0,
``best[p]`` is the smallest of the allowed choices
``(cost(p, L) + cost of best[p + L], L - 1 + B count of best[p + L], L)``
compared in that order, for ``L`` from 1 to ``min(4, n - p)``. Every path
has at least one allowed choice, since ``L = 1`` is always allowed.

Commit
~~~~~~

Only the first mini-GOP of the best path, of length ``L = best[0].L``, is
committed. A decision record gives its first frame, its length, the type of
its anchor, the cost and B count of the whole path, and whether a flush
produced it. The ``L`` slots are freed (valid bits cleared) and ``head``
advances by ``L``. With ``count`` back below 16, the next frame can enter.

A flush commits everything: the search runs on the remaining ``count``
frames, commits the first mini-GOP, and repeats until ``count`` is 0. Then
the flush is done. A flush with no uncommitted frames is done at once.

Flush only at the end of a stream. To switch streams without losing the
lookahead, save the stream's context (the uncommitted slots with their frame
words, the valid bits, the head and the frame number), load the next
stream's, and go on. Interleaved streams then get the same decisions as
separate ones.

Input stream
------------

Records
~~~~~~~

The window stream carries 256-bit beats. A record is a header beat with
``win_tuser`` high, followed by a fixed number of data beats with
``win_tuser`` low. ``win_tlast`` is high on the last beat of every record,
the header of a FRAME record included. The header's bits 3:0 give the type.

====== ==== ============ =================================================
type   code data beats   content
====== ==== ============ =================================================
FRAME  1    0            start of a frame; bit 8: first frame of a stream
FILL   2    128          a whole window; bits 6:4: role; bit 8: next frame
COLUMN 3    80           one new word column of all five windows
ROW    4    140          eight new rows of all five windows
BLOCK  5    3            the current block and its neighbours
====== ==== ============ =================================================

Header bits other than those listed are ignored. Roles are numbered 0 to 4
for P1, P2, P3, P4 and N.

A data beat holds two 128-bit window words: the earlier word in bits 127:0
and the later in bits 255:128. A window word holds 16 consecutive pixels of
one row, pixel ``p`` in bits ``8p + 7`` to ``8p``.

Order
~~~~~

For each frame the DMA sends:

1. FRAME;
2. FILL for each role that was not preloaded, in any order;
3. BLOCK for block 0;
4. for each later block ``n``: COLUMN for block ``n`` if it lies in the same
   block row as block ``n - 1``, ROW for block ``n`` if it starts a new block
   row; then BLOCK for block ``n``.

One FILL with the next-frame bit set, for one role of the next frame (as a
rule N, the newest frame, which the DMA already holds), may come
between two records of step 4: after a COLUMN or ROW record, or after the
BLOCK record of a block that is neither the first nor the last of the frame.
It loads the spare bank, which takes that role at the next FRAME record, so
that the next frame's fill has four windows to load rather than five.

A record of the wrong type for its place, an unknown type, a FILL role of 5
to 7, a BLOCK before every role of the frame has been filled, a second
next-frame FILL in one frame, ``win_tuser`` high on a data beat or low on a
header beat, or ``win_tlast`` that does not mark the last beat of a record,
is a stream error. A FILL that repeats a role overwrites the window. On a
stream error the engine raises the STREAM_ERROR interrupt cause, then
accepts and drops every beat and starts no block until a core reset. A frame
that the error strikes stays in progress until the core reset. STREAM_ERROR
is raised once until the core reset.

Windows
~~~~~~~

A window is the part of a reference frame that the searches of one block
can reach, held in one bank. Window words are addressed by the word column
``k``, which holds pixels ``X = 8k`` to ``8k + 15`` (words overlap by 8
pixels), and the pixel row ``Y``. A window word is stored at bank address
``{Y mod 32, k mod 8}`` (row in address bits 7:3, column in bits 2:0). The
searches of block ``(bx, by)`` read word columns ``bx - 3`` to ``bx + 3`` and
rows ``8 by - 12`` to ``8 by + 19``, so a bank of 256 words holds a window
with one spare word column.

Any candidate row, and any horizontal pair of candidate rows, lies within
one word: the left candidate ``x`` reads word ``bx + floor(x / 8)`` from byte
``x mod 8``, and its right neighbour from the next byte.

- FILL writes 32 rows and 8 word columns: rows ``Y = 8 by - 12`` to
  ``8 by + 19`` and columns ``k = bx - 4`` to ``bx + 3`` of the block it is
  for (block 0 of the frame: ``bx = by = 0``). The words come row by row,
  columns in increasing ``k`` within a row.
- COLUMN writes the word column that block ``n`` needs and block ``n - 1``
  did not: ``k = bx + 3`` on even rows, ``k = bx - 3`` on odd rows, where
  ``bx`` is block ``n``'s column. Its 32 rows are ``Y = 8 by - 12`` to
  ``8 by + 19``. The words come row by row, and within a row in role order
  (P1, P2, P3, P4, N): word ``5 r + role`` is row ``r``.
- ROW writes the eight rows that a new block row needs, ``Y = 8 by + 12`` to
  ``8 by + 19`` of the new row ``by``, in the seven word columns
  ``k = bx - 3`` to ``bx + 3``. The words come row by row, then by column,
  then in role order: word ``35 i + 5 j + role`` is row ``8 by + 12 + i`` and
  column ``bx - 3 + j``.

The column that COLUMN writes lies at ``k mod 8`` equal to the spare column
of block ``n - 1``, so it can be written while block ``n - 1`` is still
being scored. ROW overwrites the rows at the top of the old row's windows,
so it waits until the last block of the old row has finished its reads.

Pixels outside the frame are sent by the DMA as the nearest pixel inside the
frame (edge extension). For a reference that does not exist (before the first
frame or after the last frame of a stream), the DMA sends the nearest frame
of the stream that does. The engine only uses what it receives.

Current block
~~~~~~~~~~~~~

The three data beats of BLOCK hold rows 0 to 3 of the block (byte
``8r + c`` of the first beat is row ``r``, column ``c``), rows 4 to 7 in the
second beat the same way, and in the third beat ``top[0..7]`` in bytes 0 to
7 and ``left[0..7]`` in bytes 8 to 15. Bytes 16 to 31 of the third beat are
ignored. Neighbours outside the frame are sent as 128.

Block schedule
--------------

The schedule is a fixed table of slots of 8 cycles. In a slot a lane pair
scores one candidate pair (reading one window word per cycle, one row per
cycle), one pair of intra predictions, or one pair of bi-predicted costs.
A bank serves one lane pair in a slot. The refinement loop of a search is
three slots from the first row read of a step's last pair to the first row
read of the next step: 24 cycles, within the 26 that the architecture
allows.

Steady-state block
~~~~~~~~~~~~~~~~~~

At eight lanes (four lane pairs LP0 to LP3) a block takes 23 slots, 184
cycles. The searches in P1 and P2 start in slot 0, those in P3 and N in slot
2, the search in P4 in slot 4. Each search runs its three steps in slots
``s``..``s+3``, ``s+6``..``s+9`` and ``s+12``..``s+15``.

===== ========== ========== ========== ========== ===========================
slot  LP0        LP1        LP2        LP3        free banks for writes
===== ========== ========== ========== ========== ===========================
0-1   P1         P2         intra      --         P3 P4 N spare
2-3   P1         P2         P3         N          P4 spare
4-5   P4         --         P3         N          P1 P2 spare
6-7   P1         P2         P4         --         P3 N spare
8-9   P1         P2         P3         N          P4 spare
10-11 P4         --         P3         N          P1 P2 spare
12-13 P1         P2         P4         --         P3 N spare
14-15 P1         P2         P3         N          P4 spare
16-17 P4         --         P3         N          P1 P2 spare
18-19 P4         --         --         --         P1 P2 P3 N spare
20    bi 1       --         --         --         P4 N spare
21    bi 2       --         --         --         P4 spare
22    bi 3       --         --         --         P1 P4 spare
===== ========== ========== ========== ========== ===========================

The intra slots score DC and horizontal (slot 0) and vertical (slot 1). The
bi slots score P1+P2 and P1+P3 (slot 20, reading P1, P2 and P3), P1+N and
P2+P3 (slot 21, reading all four), and P2+N and P3+N (slot 22, reading P2,
P3 and N). The last search step of P3 and N starts in slot 17, so their
final vectors are known by slot 20. Each search's final vector is known
well before the same search of the next block starts, so the predictors of
block ``n + 1`` are ready in time.

Window writes take the cycles in which their bank is not read. COLUMN's 160
words need 32 writes on each of the five banks; each bank has at least 64
free cycles in the block. Writes are buffered per bank (six words a bank), so
the input stream stalls only while the bank that its next word goes to is
busy and its buffer is full. With two words a bank a block would take 240
cycles. Block ``n + 1`` starts on a slot boundary once 184 cycles have passed
since block ``n`` started, its BLOCK record has arrived, its COLUMN or ROW
record has been written, and the result buffer has room.

The tables for other lane counts are generated by ``scripts/schedule.py``,
which also checks every table against the rules above:

===== ===== ================
lanes slots cycles per block
===== ===== ================
4     39    312
6     29    232
8     23    184
10    21    168
===== ===== ================

At four and six lanes the bi-predicted slots still use four crossbar paths
on lane pair 0, and the next block's first step waits four slots after the
last step rather than three, to leave a cycle for the predictor's median.
``lka`` is built at eight lanes and ``lka4`` at four.

Row change
~~~~~~~~~~

ROW replaces eight rows that the last block of the old row still reads, so
it is written only after that block's last bi slot. Its 280 words take 140
beats at two banks per cycle, since consecutive words go to different banks.
The first block of the new row starts when they are written. A row change
adds 136 cycles on both levels.

The next-frame FILL lengthens the interval in which it arrives. A row change
is given as the interval across it less the block interval, and a block pair
inside a row as the whole interval between the two block starts:

========================================= =============== ======= ========
place of the next-frame FILL              interval        ``lka`` ``lka4``
========================================= =============== ======= ========
none                                      row change      136     136
after the last BLOCK record of a row      row change      224     136
after a ROW record                        row change      392     392
after a BLOCK record inside a row         block pair      344     368
after a COLUMN record                     block pair      432     408
none                                      block pair      184     312
========================================= =============== ======= ========

Every figure in the table is measured on the workload with its next-frame
FILL moved to that place and the DMA at full rate
(``runs/row_change.rst``). A block's start is taken at the first beat of its
block record on the result stream, with ``res_tready`` high. Taken instead
at the window port, where a block starts in the cycle in which the header of
the record after its BLOCK record can first be accepted, every interval is
the same.

Frame fill
~~~~~~~~~~

FILL records are written only after the previous frame's last block has
finished its reads. Each FILL puts 256 words into one single-ported bank, at
one word a cycle, so four windows (one is preloaded) take at least 1,024
cycles. The fill measures 1,287 cycles, and 1,927 once the lookahead is full
and a mini-GOP search runs between the frames. Without a preloaded window
the five FILLs take 256 cycles more, 2,183 at most on ``lka`` and 2,311 on
``lka4``. The fill runs from the first FILL header beat of the frame to the
header of the record that follows the first BLOCK record, at the window
port.

8K frame time
~~~~~~~~~~~~~

At 670 ps a sixtieth of a second holds 24,875,622 cycles. An 8K frame has
129,600 blocks and 269 row changes. The worst legal order sends the frame's
next-frame FILL after a ROW record, into a frame that had no preloaded
window of its own:

``184 * 129,600 + 268 * 136 + 392 + 2,183 = 23,885,423``

cycles, which leaves 990,199 cycles (4.0%) to spare.

The workload measures three figures on the design (``FIGURE
cycles_per_block``, ``FIGURE row_change_cycles``, ``FIGURE
frame_fill_cycles``), each the longest of its kind. Its next-frame FILL
comes after the last BLOCK record of a row, so it gives 184, 224 and 1,927
cycles, and ``184 * 129,600 + 269 * 224 + 1,927 = 23,908,583``. This counts
the longer row change at each of the 269 row changes and lies above the
worst legal order. The limits hold the block interval to 192 cycles and the
8K frame to 24,875,622.

Four-lane frame time
~~~~~~~~~~~~~~~~~~~~

``lka4`` takes 312 cycles a block, as its table gives. In the worst legal
order an 8K frame takes

``312 * 129,600 + 268 * 136 + 392 + 2,311 = 40,474,351``

cycles of the 49,751,243 in a thirtieth of a second, and a 4K frame (240x135
blocks, 134 row changes)

``312 * 32,400 + 133 * 136 + 392 + 2,311 = 10,129,591``

cycles of the 12,437,810 in a 120th of a second. On ``lka4`` the workload's
FILL adds nothing to its row change, so its figures (312, 136 and 2,055
cycles) give 40,473,839 and 10,129,079 cycles, 512 fewer than the worst legal
order. The limits of ``lka4`` hold the block interval to 384 cycles and both
frames to their frame times.

Refinement loop
~~~~~~~~~~~~~~~

The loop runs from the first row read of a step's last pair to the first row
read of the next step of the same search.

============================================== ======
stage                                          cycles
============================================== ======
candidate issue and address register           1
bank read and read register beside the bank    2
crossbar select and transport to the lane      1
eight rows through the lane (difference, rows) 8
column Hadamard of the last four rows          3
absolute sum, halving, vector term, saturation 3
pair and step minimum                          2
next centre and next address                   2
total                                          22
============================================== ======

The schedule gives the loop 24 cycles, and the RTL uses all of them: a
further stage in the loop would break the table.

Result stream
-------------

Results leave on a 128-bit AXI4-Stream as records of two or four beats.
``res_tuser`` is high on the first beat of a record and ``res_tlast`` on its
last. A record is a block record per block, a frame record per frame after
its last block record, and a decision record per committed mini-GOP after
the frame record (or flush) that led to it. Formats are in the interface
document.

The records are kept in a 128-entry buffer of 256-bit entries, held in the
two 64x256 macros as a ping-pong pair (even entries in one, odd in the
other). When the buffer is nearly full, the next block waits.

Configuration and status
------------------------

The AHB side keeps a shadow of the configuration (frame width and height,
lambda and the scene-cut ratio). Software writes the shadow and then
commits it. A commit sends the whole set to the core over a four-phase level
handshake; the core holds it as the pending set and takes it as its active
set when the next FRAME record arrives. A frame therefore always runs with
one whole set. The active set is loaded from the pending set as it stood
before the cycle in which the FRAME record is taken, so a set that reaches
the pending set in that same cycle applies to the frame after. A commit may
carry a flush request, which the core carries out once no frame is in
progress.

The transfer:

1. The bus side raises ``request`` with the shadow stable.
2. The core, seeing ``request`` through its synchroniser, copies the shadow
   into a holding register. It keeps the copy only if, for the four
   following cycles, ``request`` stays high and the bus side's reset state,
   also synchronised, stays inactive. It then moves the copy to the pending
   set and raises ``acknowledge``. Otherwise it drops the copy.
3. The bus side, seeing ``acknowledge``, lowers ``request``.
4. The core, seeing ``request`` low, lowers ``acknowledge``; the bus side
   sees that and the transfer ends.

While a transfer is in flight, writes to the shadow and to CONTROL get wait
states. The transfer needs at most 14 ``hclk`` cycles, because the core
answers at once and does not wait for a frame. If the core is in reset, a
commit starts no transfer, and a transfer in flight when the core enters
reset is abandoned. When the core leaves reset it has the reset values as its
set; the bus side sees it leave reset and sends the shadow at once, without
a flush.

Events (frame done, decision, flush done, stream error) cross to the bus
side over a second four-phase handshake and set bits of IRQ_STATUS.

Context access (the cost matrix, the slot state and the frame number) is a
request and acknowledge handshake that the core serves only while it is
idle: no frame in progress and no flush running. An access while the core is
busy or in reset ends at once with an AHB ERROR response. While an access is
in flight the core takes no FRAME record, so a frame cannot start under it.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the bus domain. Each enters
its domain through a two-flop synchroniser with asynchronous assertion and
synchronous release; every other register has a synchronous reset or none.
Each reset must be held low for at least 10 ns (four ``hclk`` periods), long
enough for both synchronisers of the other domain to see it.

Core reset alone:

- every frame in progress, buffered record and uncommitted frame is
  discarded (valid bits cleared, head set to slot 0; the cost matrix words
  are not reset), and the frame number restarts at 0;
- a next-frame FILL is discarded too, so the first frame after the reset
  needs all five FILLs;
- ``win_tready`` and ``res_tvalid`` are low from the moment ``rst_n`` falls,
  because they are gated after their registers by the asynchronously
  asserted reset; the window stream restarts with a FRAME record;
- the pending and active sets return to their reset values, and on release
  the bus side sends the shadow again;
- the bus side keeps its registers; a context access in flight ends with
  ERROR and a configuration transfer in flight is abandoned.

Bus reset alone:

- the shadow, IRQ_STATUS and IRQ_ENABLE return to their reset values;
  ``hreadyout`` is high while ``hresetn`` is low, from the first ``hclk``
  edge after its fall at the latest, and ``irq`` is low while ``hresetn`` is
  low;
- the core keeps running with its active and pending sets; a transfer that
  the core is copying when the bus reset starts is dropped (step 2 above);
- events raised while the bus side is in reset are lost.

``hresetn`` is released synchronously to ``hclk`` by the SoC, and its release
is timed as an ``hclk`` input. The AHB address-phase registers take it
directly as a synchronous reset, so a transfer in the first cycle after the
release is captured. It gets wait states until the rest of the slave has left
reset and has seen the core's state through its synchroniser, four edges
after the release, and is then served. An IDLE transfer in that window still
gets a zero-wait OKAY.

Both resets together reset everything.

The RTL's assertions all run on ``clk``, and each is checked only once its
module has seen ``rst_n`` low at a clock edge, because until then the
registers that it reads are unknown. A block driven before its first reset
therefore fails no assertion. Only the assertions read the flag that records
the reset, so synthesis removes it.

Floorplan
---------

The block is a rectangle 1.2 wide by 1 tall. Its outline was fixed at the RTL
freeze (commit ``b06a42c``) for 63% starting utilisation, counting standard
cells and macros over the core. ``flow/floorplan.tcl`` derives it from the
synthesized netlist, and ``flow/floorplan_lka.tcl`` places the macros and
sets the pin ranges by query, so you can follow every figure below in those
scripts and in the floorplan log. The four-lane level has its own level file
and outline, described at the end of this section.

The frozen RTL built release 1.2. Release 1.3 changes the function at the
request of the encoder's firmware for fixed-GOP streams: a ratio of 0 turns
scene-cut detection off, and the ID register's version field reads 2. The
change is one term in the cost unit's cut decision and one constant in the
bus registers, with no new register, made as a metal-only ECO on the spare
cells of the routed layout of release 1.2 (``eco/revision_1.3.eco``). At the
release commit ``e341460`` it is the patch ``eco/ratio_zero.patch``, which
``make eco-sources`` applies to a copy of the frozen sources. The sources in
``rtl/`` now hold release 1.3's function, and releases 1.4 and 1.5 build both
``lka`` and ``lka4`` from them. Neither adds a function (1.5 mends the
crossings between the stream, the core and the bus side to the rules above),
so the version field stays 2.

Outline
~~~~~~~

The synthesis of the freeze gives 94,665 cells (its log), 13 of them macros.
The floorplan stage of the freeze layout measures them by their LEF outlines:
14,884 um2 of standard cells and 14,699 um2 of macros, 29,583 um2 in all. At
63% the core needs 46,958 um2, or 197.8 um of height at 1.2:1. The height is
rounded to a whole number of 2.16 um steps, where the 0.27 um rows and the
0.048 um M4 tracks of the macro pins line up: 92 steps, 198.72 um. With a
2.16 um margin on each side the die is 203.04 um tall and 1.2 times that,
243.648 um, wide (49,470 um2). The core is 239.328 by 198.72 um (4,432 sites,
47,559 um2).

Utilisation counts standard cells and macros over the core. It grows from the
floorplan to the routed layout as repair, the clock trees and hold repair add
and resize cells:

.. list-table::
   :header-rows: 1

   * - layout
     - utilisation
     - run
   * - floorplan, synthesized cells
     - 62.2%
     - floorplan stage of the freeze layout (its log)
   * - floorplan, with tap and end-cap cells
     - 62.6%
     - floorplan check on it (``make check-floorplan``), held to 63% within
       1.5 points
   * - placed and repaired
     - 67.2%
     - floorplan check on the placed layout
   * - routed
     - 69.1%
     - whole sign-off run (``signoff run signoff/lka.toml``)

The whole sign-off run counts the routed layout as 109,193 cells with
17,986 um2 of standard cells, which leaves out the 177 um2 of tap and end-cap
cells that its utilisation includes. It counts the synthesized netlist as
94,652 cells, the synthesis log's figure without the macros.

Macros
~~~~~~

The macros follow the data flow. The window banks take the north edge, so
their read data runs south into the crossbar and the lanes. The vector store
sits on the east edge beside the search control, which reads the predictors,
and the output buffers and the cost matrix take the southeast corner by the
``res_*`` pins. Positions are in um from the die origin, as the floorplan stage
of the freeze layout placed them.

.. list-table::
   :header-rows: 1

   * - macros
     - size of one
     - placed at
     - orientation
   * - six window banks, 256x128
     - 16.72 x 84
     - x 2.16 to 147.83, y 116.64 to 200.64
     - MY and R0 in each pair
   * - four vector-store banks, 256x64
     - 16.72 x 42
     - x 194.02 to 241.47, y 90.72 to 175.92
     - MY west stack, R0 east stack
   * - two output buffers, 64x256
     - 33.25 x 46.8
     - x 160.97 to 241.47, y 2.16 to 48.96
     - MY west, R0 east
   * - cost matrix, 256x32
     - 8.36 x 42
     - x 152.50 to 160.86, y 2.16 to 44.16
     - R0

The window banks stand in three facing pairs, pins towards a 15 um channel
that holds the read registers and write buffers of both banks. The channel
comes out at 15.03 um once the east bank is put on the site grid. Pairs stand
back to back 0.13 um apart (0.1 um rounded up to the site grid), which keeps
the 0.072 um wide-metal spacing between the macros' obstructions and supply
pins. The row is therefore 3 x (16.72 + 15.03 + 16.72) + 2 x 0.13 = 145.67 um
long and 84 um tall, with its top 0.24 um under the core edge on the 2.16 um
grid. It leaves 114.5 um of core height below it for the logic.

The vector store is two stacks of two banks facing across a 14 um channel,
47.45 by 85.2 um, with its top 2.12 um under the keep-out. The output buffers
face across a 14 um channel (80.5 by 46.8 um), and the cost matrix stands
0.12 um west of them with its pins on its west side. Channels are at
least 14 um wide or absent, so that no short row between macros lacks taps.
Every macro is fixed, with its y on the 2.16 um grid and its x on the site
grid.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - range
   * - ``win_*``
     - west
     - y 7.16 to 111.64 um, ending 5 um below the bank row
   * - ``res_*``
     - east
     - y 53.96 to 85.72 um, between the output buffers and the vector store
   * - ``clk``
     - south
     - the middle of the edge, x 121.84 um
   * - AHB, ``irq``, scan, ``rst_n``
     - south
     - x 7.16 to 147.50 um, west of the cost matrix

Logic placement
~~~~~~~~~~~~~~~

Standard cells are placed by timing-driven global placement at a target
density of 0.72, with no regions or fences. The picture shows where each unit
landed in the placed layout of release 1.4's rebuild (the sources of commit
``888a6d1``).

.. image:: lka_placed_units.png
   :alt: placed cells coloured by unit

The window stream enters at the west edge, where the window ingest sits by the
``win_*`` pins beside the current block. The window banks' registers fill the
bank channels and a band under the bank row. The crossbar lies under the
middle of the row, and six of the eight lanes gather south and west of it.
Lanes 0 and 1 were placed northeast, between the bank row and the vector
store, above the search control, which sits against the vector store. The
cost unit, the Viterbi search and the result output fill the space between
the search control and the output buffers, by the ``res_*`` pins, and the AHB
slave and the crossings lie just west of the cost matrix. The placer draws
the lanes to different places from one layout to the next (in the layout of
the freeze, lanes 0 and 6 lay beside the search control).

``make unit-picture`` draws the picture from the placed layout and copies it to ``doc/lka_placed_units.png``. Registers, clock gates
and macros keep their RTL instance path (``u_front.g_lane[3].u_lane...``),
which gives their unit. Every other cell takes the unit that most of its neighbours have,
over nets of at most 24 pins, one logic level a pass. On the layout of the
1.4 rebuild 24,393 cells took their unit from the path and 77,597 were left
to their neighbours; those that sit only on wider nets, mostly buffers, are
drawn grey (173 of them on the layout of the freeze).

Keep-out and power grid
~~~~~~~~~~~~~~~~~~~~~~~

The keep-out, for the SoC's process and thermal monitor, is a placement
blockage and a routing blockage on M1 to M4 over the 25 x 25 um northeast
corner of the die, and the rows are cut short under it.

Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 and M6
straps over the logic and over the macros' M4 pins, and a mesh on M8 and M9,
which carry only power. The supply pins are the M9 straps. The SoC feeds the
block through bumps: VDD and VSS each on a 50 um square grid, offset from
each other by 25 um in both directions, with 16 um square pads. The drop
check feeds each rail only at its pads. The window bank row is the densest
load (48 mW over 145.7 by 84 um). The north row of VSS pads falls off the
die, so the bank row's ground current must reach the pads further south. M9
therefore holds 1.5 um straps of VDD and VSS that alternate every 2.5 um
across the whole core, and every pad covers three straps of its own rail,
also with the bump grid half a pitch off in either direction. M8 has 1.7 um
straps of both rails at a 5.4 um pitch. The static drop is at most 3% per
rail with the macros at 8, 5, 6 and 3 mW.

Four-lane level
~~~~~~~~~~~~~~~

The four-lane level ``lka4`` is floorplanned from its own synthesis, with
its own level file, ``flow/floorplan_lka4.tcl``. The common script sizes its
outline by the same rule and gives it the same keep-out, rows, taps, pin
edges and clock pin as ``lka``.

Outline of lka4
^^^^^^^^^^^^^^^

The synthesis of ``lka4`` gives 68,290 cells, 13 of them macros (its log).
The floorplan stage measures 10,888 um2 of standard cells and 14,699 um2 of
macros by their LEF outlines, 25,588 um2 in all. At 63% the core needs
40,615 um2, or 184.0 um of height at 1.2:1. Rounded to 85 steps of 2.16 um,
the core is 183.6 um tall. With the 2.16 um margins the die is 187.92 um
tall and 225.504 um wide (42,377 um2), and the core is 221.184 by 183.6 um
(4,096 sites, 40,609 um2). The limits of ``lka4`` lock this outline as the
goal of 42,376 to 42,377 um2 of die area.

.. list-table::
   :header-rows: 1

   * - layout of lka4
     - utilisation
     - run
   * - floorplan, synthesized cells
     - 63.0%
     - floorplan stage (its log)
   * - floorplan, with tap and end-cap cells
     - 63.4%
     - floorplan check on it (``make LEVEL=lka4 check-floorplan``)
   * - placed and repaired
     - 68.1%
     - floorplan check on the placed layout
   * - routed
     - 68.7%
     - final DEF of the flow (76,485 standard cells, 13,026 um2, with
       5,480 tap and end-cap cells and the macros)

Macros of lka4
^^^^^^^^^^^^^^

The macros follow the same data flow as in ``lka``, placed on the smaller
core of ``lka4``. Positions are in um from the die origin, from the
floorplan stage's log.

.. list-table::
   :header-rows: 1

   * - macros
     - size of one
     - placed at
     - orientation
   * - six window banks, 256x128
     - 16.72 x 84
     - x 2.16 to 147.83, y 101.52 to 185.52
     - MY and R0 in each pair
   * - four vector-store banks, 256x64
     - 16.72 x 42
     - x 175.88 to 223.32, y 75.60 to 160.80
     - MY west stack, R0 east stack
   * - two output buffers, 64x256
     - 33.25 x 46.8
     - x 142.83 to 223.33, y 2.16 to 48.96
     - MY west, R0 east
   * - cost matrix, 256x32
     - 8.36 x 42
     - x 134.35 to 142.71, y 2.16 to 44.16
     - R0

The bank row is built as in ``lka``, 145.67 by 84 um, from the west corner
of the north edge, with its top 0.24 um under the core edge. It leaves
99.36 um of core height below it. With four lanes the lane field is half
as wide, so the crossbar sits under the middle pair and all four lanes fit
between it and the south edge, west of the cost matrix. The east edge is set
by its two ends: the vector store stands under the keep-out with its top
2.12 um below it, and the output buffers take the southeast corner, with the
result pins between them. On the narrower core the vector store stands
28.05 um east of the bank row, against 46.19 um in ``lka``. The search
control fills that gap, where it reaches the predictors, the bank addresses
and the lanes, and the cost unit, the Viterbi search and the result output
lie south of it by the output buffers.

.. image:: lka4_placed_units.png
   :alt: placed cells of lka4 coloured by unit

Pins of lka4
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - range
   * - ``win_*``
     - west
     - y 51.84 to 96.52 um, the upper half of the edge under the bank row
   * - ``res_*``
     - east
     - y 53.96 to 70.60 um, between the output buffers and the vector store
   * - ``clk``
     - south
     - the middle of the edge, x 112.76 um
   * - AHB, ``irq``, scan, ``rst_n``
     - south
     - x 7.16 to 129.35 um, west of the cost matrix

The window pins keep to the upper half of the west edge because the window
ingest's control sits under the bank row, where it writes the banks, and
selects all 258 bits of the skid registers beside the pins. With the pins
spread down to the south corner, that select was the longest path before
repair at placement.

The drop check feeds ``lka4`` from the same bump grid. On its die 16 VDD
pads and 12 VSS pads lie wholly inside (``signoff/lka4.bumps.toml``).

Clocks
------

================ ============================= ===================
clock            period                        pin
================ ============================= ===================
``clk``          670 ps (func), 10 ns (shift)  south edge, centre
``hclk``         2.5 ns (func), 10 ns (shift)  south edge
================ ============================= ===================

In ``func`` the two clocks are asynchronous. In ``shift`` (``scan_en`` high)
both come from one tester waveform at 100 MHz and are timed together, so the
chain steps between them are timed. Uncertainty is 20 ps for setup and 8 ps
for hold on ``clk``, 75 ps and 8 ps on ``hclk``, in both modes. Setup is
signed off at SS (0.63 V, 100 C) and hold at FF, with 5% on-chip variation.

``clk`` has one tree from the south centre, built for skew alone: the tree
builder spends no skew on data paths, and its skew limit is 30 ps. The
SRAMs' clock pins are taken off the tree and hung on it afterwards, each
through a chain of buffers of its own. The first buffer stands at the driver
of the branch it taps, the last beside the SRAM clock pin, and the others
along the way, as many as keep every pin of the chain within 42 ps at SS,
which is the slew the tree aims at on register clock pins. Their views ask
for 50 ps of hold at every input, so each SRAM clock climbs its branch one
level at a time until hold at its inputs at FF reaches the tree stage's hold
margin, or until setup at its inputs at SS would fall under the setup
margin. This early clock is kept on purpose: it also gives the read
path setup margin, and the read data keep their hold through the SRAM's
clock-to-output delay. ``hclk`` is delayed to the mean arrival of ``clk``
by a chain of buffers at its pin, because in scan shift both come from one
waveform. The chain stands at the pin and not at the tree's root, so that
the block timed alone and the block in a top see the same wire from the pin.

In both levels the 516 skid registers of the window ingest (``skid_head``
and ``skid_spare``) hang on a branch of their own. They take ``win_tdata``
through one mux from the west pins, whose minimum input delay is 0, so on
the main tree most of them needed a hold buffer behind the pin. The branch is
built after the main tree, and its root buffer is tried at each level of the
main tree above the nearest ungated leaf. The level taken gives the largest
of the smaller of two hold slacks at FF, from the pins and from the
registers to their loads. It climbs no higher once hold from the pins meets
the tree stage's margin, and never to a level that leaves setup from the
pins at SS under the setup margin. The branch's offset from the mean
register arrival therefore follows the layout, and ``make clock-skew``
reports it for each level.

Hold repair keeps 10 ps at the clock tree stage and 8 ps at global routing,
both timed with estimates that follow the extraction rules, and 7 ps in the
ECO stage on the routed extraction. It pads only
the ends that miss, and may use the kit's RVT delay cells as well as
buffers. ``make clock-skew`` reports the arrival at every register and
SRAM clock pin, by clock, gated, free and early branch apart. ``make macro-slew`` holds the
transition at every macro pin of the routed layout, at SS and FF, to its
Liberty limit (the pin's ``max_transition``, else the library's
``default_max_transition``, 227 ps for every SRAM view).

Clock gates (ICG cells behind a wrapper, test enable on ``scan_en``) sit on
every lane's registers and on the buffer registers: the current block, the
crossbar and the ingest staging.

Scan
----

There are 24 scan chains, balanced to within one flip-flop. They are
stitched once the clock trees are built, leaf by leaf in the order of the
tree, so that neighbours on a chain share a clock leaf or hang on sibling
leaves and a shift needs few hold buffers. A chain that passes from one clock
to the other has a lockup latch on the leaf of the last flip-flop before it,
and no chain ends on the first stage of a synchroniser. The reset synchronisers' flip-flops, which have an
asynchronous clear, are not on a chain.

Vt mix
------

Synthesis may use SLVT, LVT and RVT cells, and timing repair picks among
them by slack. After detailed routing, the ECO stage (``make eco``,
``flow/eco.tcl``) recovers leakage on the routed database before fill. It
times both modes at SS and FF with extracted wires and moves SLVT and LVT
cells one threshold up (SLVT to LVT, LVT to RVT) in passes of falling slack,
from 200 ps down to 18 ps. After each pass it takes back every swap on a path
whose setup slack at SS falls under 10 ps, whose hold slack at FF falls under
0, or whose slew or load limit breaks. Clock-tree cells, the SRAM clock
buffers and the clock gates keep their threshold, so skew and insertion
delay do not move.

A threshold swap keeps the cell's footprint and pins, so the stage moves no
wire and needs no legalisation. Where the routed timing shows a miss, the
same stage repairs it (``repair_timing``) and routes the changed nets again
incrementally. The margin of 10 ps (1.5% of the ``clk`` period) covers the gap
between the flow's extraction and the sign-off timer, which read the worst
setup 5 ps apart on the layout of the RTL freeze.

The final count over logic instances (not fill, tap, decap or macros), from
``make vt-mix`` on the final routed database, must have at most 32% SLVT and
at least 30% RVT, with every timing target met. Most of the block's leakage
comes from the SRAM views, so the swaps cut the standard cells' leakage by
about a quarter but total power by well under 1% (``runs/eco_1.rst``).

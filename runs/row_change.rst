Row change and fill by the place of the next-frame FILL
=======================================================

The specification lets the next-frame FILL come after a COLUMN or ROW
record, or after the BLOCK record of a block that is neither the first nor
the last of its frame. The workload places it after the last BLOCK record of
the third block row, so its figures cover that one place. This record
measures every place, on both levels, for the table in the specification's
Row change section and for the frame times derived from it.

Method
------

Each run is the bench's ``workload`` test (8 by 4 blocks, 20 frames, DMA at
full rate, ``res_tready`` always high) under the simulator, with the RTL of
commit ``d835d3d``. Only the next-frame FILL's place changes. The workload
calls ``run_frame(s, t, t == 0, s.next_window(t), 2 * 8 * 3 - 3)``, whose
last argument counts records after block 0 (the COLUMN or ROW of block
``n`` is ``2 (n - 1)``, its BLOCK ``2 (n - 1) + 1``). Each run replaced that
argument with the value below, or passed ``null, 0`` for no preload:

======== ============================================= ==========
argument FILL comes                                    interval
======== ============================================= ==========
45       after BLOCK 23, last of row 2 (the workload)  row change
46       after ROW 24                                  row change
37       after BLOCK 19, inside row 2                  block pair
38       after COLUMN 20, inside row 2                 block pair
none     no next-frame FILL                            both
======== ============================================= ==========

Two display lines were added to the bench for these runs alone and are not
committed. The result sink prints the cycle of the first beat of every block
record, and the window source prints the cycle in which the header after
each BLOCK record moves::

    tb/lka_tb_result_sink.sv, after sink.block_times.push_back(t):
        $display("MEAS result_block %0d %0d %0d", cycle, t.frame, t.block);
    tb/lka_tb_window_source.sv, where a beat moves:
        if (current.user) begin
          if (last_type == 5) $display("MEAS port_start %0d", cycle);
          last_type = current.data[3:0];
        end

The run command was ``make bench-sim LEVEL=<level>
BENCH_TB_FILES="<files with the changed suite>" BENCH_SIM_RUNS=test=workload``
for each argument and level. Every run ended with BENCH PASS.

Results
-------

Longest interval of each kind in cycles between consecutive block starts,
over the 20 frames. The window port gave the same interval as the result
stream for every block pair of every run:

======================= ================ ========== ========== ========== ==========
FILL                    interval          ``lka``   less 184   ``lka4``   less 312
======================= ================ ========== ========== ========== ==========
none                    row change       320        136        448        136
after last BLOCK of row row change       408        224        448        136
after ROW               row change       576        392        704        392
after BLOCK in a row    block pair       344        160        368        56
after COLUMN            block pair       432        248        408        96
======================= ================ ========== ========== ========== ==========

The longest frame fill over the run (from the first FILL header to the
header after the first BLOCK record, at the window port):

==================== ======= ========
preload              ``lka`` ``lka4``
==================== ======= ========
one window preloaded 1,927   2,055
none                 2,183   2,311
==================== ======= ========

The worst legal order per frame therefore puts the frame's own FILL after a
ROW record (256 cycles over a plain row change on both levels, against 248
and 96 after a COLUMN record) in a frame that had no preload (256 cycles
more fill). That gives 23,885,423 cycles for the 8K frame on ``lka``, and
40,474,351 (8K) and 10,129,591 (4K) on ``lka4``. The sign-off's frame figures
come from the workload's FIGURE lines (23,908,583, 40,473,839 and
10,129,079). On ``lka`` that figure lies above the worst legal order. On
``lka4`` it lies 512 cycles below it, and both are far inside the limits
(49,751,243 and 12,437,810).

Not measured: FILL places in rows other than row 2, frame sizes other than
8 by 4, and a DMA that stalls.

Mutant survivors of lka4 answered by assertions
===============================================

The mutant check of ``lka4`` drew three mutants in the draw "all" that no
bench run caught, in the whole sign-off run at commit ``9d2d7d3``
(``runs/signoff_lka4_2.rst``):

.. code-block:: text

   survivor 2 (all): rtl/lka_satd_lane.v:130: u_lka.u_front.g_lane[0].u_lane.upper_valid stuck at 1
   survivor 24 (all): rtl/lka_search_control.v:277: 'slot == 6'd0' stuck at 1, in the logic of u_lka.u_front.u_search_control.above
   survivor 26 (all): bit 0 of 'first_magnitude + second_magnitude + {first[12] & second[12], first[12] ^ second[12]}' stuck at 0 in 'memwr_v2', in the logic of u_lka.u_front.g_lane[1].u_lane.pair_sum

Survivor 26 changes no output. The two coefficients of a pair sit in
columns 2k and 2k+1 of one row, which the first butterfly gives the same
parity, so the sum of their magnitudes is always even.

Why no bench case catches 2 and 24
----------------------------------

Both mutants load a register again in cycles where the original holds it,
and both reload it from an input that the RTL keeps stable from the
original load to the read. No stimulus at the ports can move those inputs,
so no bench case was added for them.

Mutant 2 reloads ``upper_with_term`` at every lane clock. In the original
the upper half and twice the vector term are added at the end of phase 1,
and the lower half reads that sum at the end of phase 4, so the mutant reads
the term of phase 3 in place of that of phase 1. The upper sum does not
change in between. A search job's term follows the job record that moves at
the end of phase 1, so it changes at phase 6. A bi part's term adds the best
terms of its roles, which change after a select at the end of phase 7 and
reach the lane at phase 3. The schedule places every bi part at least three
slots after the last search step of the roles whose terms it adds (on
``lka4``, N ends in slot 33 and the bi parts run in slots 36 to 38; on
``lka``, slot 17 and slots 20 to 22), and only P4, whose term no bi part
adds, ends later. Lambda changes only at a frame start, with the engine
idle.

Mutant 24 reloads the above neighbours of the following block at phase 5
of every slot of the block, not only in slot 0. The vector store is read
only in slot 0, and its bank select and the macros' outputs move only on a
read. The write of the block before reaches a column one to three away
from the two columns read, never one in their banks (column modulo 4), so
even a macro whose output follows a write would show no change.

Assertions added
----------------

``rtl/lka_search_control.v`` now states both properties, after the first
reset, in the style of the other modules' checks. The synthesized netlists
of both levels are byte-identical to those before the change (``make synth
LEVEL=lka`` and ``LEVEL=lka4`` before and after, compared with ``cmp``).

============ ============================================================
line         what must hold
============ ============================================================
655, 656     in phases 1 and 2, while the record of the term stage is a
             job, the even and odd terms load the value they hold
             (survivor 2)
897, 898     at phase 5 of every slot but 0 of a running block whose
             predictor uses its neighbours, ``above`` and ``far`` of the
             block's parity equal what slot 0 loaded from the store
             (survivor 24)
============ ============================================================

They use ``===``, so that under the simulator a value that is unknown in
both places passes. They run in every bench run, under Verilator in the
sign-off bench and in ``make bench-sim``.

Each was seen to fail once on a scratch copy of the RTL, with the bench run
as sign-off runs it (``signoff run signoff/lka4.toml --only bench`` from a
copy of the project) and with the simulator's ``test=workload`` run as
``make bench-sim`` builds it:

- The 4-lane schedule table with bi part 2 in slot 34, in place of P4's
  step 3 pair 2, so that N's last step (slot 33) changes a term that the
  part adds. Line 655 failed in 11 of 12 sign-off runs (all but
  ``test=static``) and at 1.19 us in the simulator's run.
- The vector store read in slot 1 of a block in place of slot 0
  (``slot == 6'd1`` on line 247). Lines 897 and 898 failed in 11 of 12
  sign-off runs (all but ``test=static``) and at 2.77 us in the
  simulator's run.

Survivors
---------

====== ========== =============================================================
mutant verdict    reason
====== ========== =============================================================
2      equivalent the lane term holds from the upper half's load to the lower
                  half's read (assertion at lines 655 and 656)
24     equivalent the store's output holds from slot 0 to the end of the block
                  (assertion at lines 897 and 898)
26     equivalent the magnitudes of a coefficient pair have the same parity
====== ========== =============================================================

The sign-off command still counts the three as survivors, since its own
proof did not decide them. The assertions hold in every bench run of both
levels, which is not a proof for all inputs.

Results
-------

The runs after the change were made with the sources of commit ``1e56717``:

::

   signoff run signoff/lka4.toml --only lock,design,bench,mutants,coverage -j 4 --out build/so_lka4
   signoff run signoff/lka.toml --only lock,design,bench,mutants,coverage -j 4 --out build/so_lka
   make bench-sim LEVEL=lka4
   make bench-sim LEVEL=lka

The mutant and coverage figures before are those of the whole sign-off
runs at ``9d2d7d3`` (``runs/signoff_lka4_2.rst`` and
``runs/signoff_8.rst``), whose RTL and bench are those of the commit before
``1e56717``. The simulator's runs before were made with ``make bench-sim``
on a copy of that commit's RTL (``RTL_FILES`` set to the copy).

======================= ============================== ==============================
figure                  before                         after
======================= ============================== ==============================
``lka4`` mutants, all   27 of 30, survivors 2, 24, 26  27 of 30, survivors 2, 24, 26
``lka4`` mutants,       20 of 20                       20 of 20
control
``lka4`` coverage       99.6% lines, 99.1% branches    99.6% lines, 99.1% branches
``lka`` mutants, all    28 of 30, survivors 8, 11      28 of 30, survivors 8, 11
``lka`` mutants,        20 of 20                       20 of 20
control
``lka`` coverage        99.6% lines, 99.0% branches    99.6% lines, 99.1% branches
``make bench-sim``      12 of 12 on each level         12 of 12 on each level, no
                                                       listed miss
======================= ============================== ==============================

Coverage after the change is 1584 of 1590 lines and 751 of 758 branches
on ``lka4``, and 1568 of 1574 lines and 735 of 742 branches on ``lka``. The
before figures are the records' rounded percentages. The ``lka4`` run read:

::

   PASS  bench        16 of 16 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  mutants      2 of 2 items passed, 541 s
           note: all: set aside by rule, without proof, and redrawn: 6, 11, 21. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 2 (all): rtl/lka_satd_lane.v:130: u_lka.u_front.g_lane[0].u_lane.upper_valid stuck at 1
           note: survivor 24 (all): rtl/lka_search_control.v:277: 'slot == 6'd0' stuck at 1, in the logic of u_lka.u_front.u_search_control.above
           note: survivor 26 (all): bit 0 of 'first_magnitude + second_magnitude + {first[12] & second[12], first[12] ^ second[12]}' stuck at 0 in 'memwr_v2', in the logic of u_lka.u_front.g_lane[1].u_lane.pair_sum (Yosys's $memwr_v2, pin DATA, bit 0 of 13)

and the ``lka`` run:

::

   PASS  coverage     3 of 3 items passed, 155 s
   PASS  bench        16 of 16 items passed, 157 s
   PASS  mutants      2 of 2 items passed, 610 s
           note: survivor 8 (all): rtl/lka_crossbar.v:70: bit 7 of a constant inverted in 'word[8*right_offset + 8 +: 64]', in the logic of u_front.u_crossbar.right_rows (Yosys's $shiftx, pin B, bit 7 of 8)
           note: survivor 11 (all): rtl/lka_viterbi.v:307: u_viterbi.state[17] inverted as the condition of 'if (state[S_DECIDE]) begin', in the logic of u_viterbi.decision_frame

Both ended ``SIGNOFF PARTIAL``, as an ``--only`` run does, with lock,
design, bench, coverage and mutants passed. The survivors of ``lka`` are
those that the README describes.

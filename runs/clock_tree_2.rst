Clock tree and hold repair for release 1.1
==========================================

Release 1.0 read 43.4 ps of clock skew in sign-off (29.0 ps at the freeze)
and carried 2,319 hold buffers. This record follows the trials that found
why, and the flow change that came of them (commit ``06f7f49``). Every
trial started from the 1.0 placement (``5_place.def`` of the release run,
which later runs rebuild exactly) and ran the clock tree stage, global
routing, detailed routing, the ECO stage and the flow's routed timing, one
trial to a git worktree, three side by side with 4 threads each. The skew
figures are ``scripts/clock_skew.tcl`` on the flow's extraction at SS
(``make clock-skew``): the spread of the rising arrival over the 24,104
``clk`` register clock pins, SRAMs apart, as sign-off counts its clock
skew figure. The flow's extraction read 46.9 ps on the 1.0 layout where
sign-off read 43.4 ps.

Where the hold buffers went
---------------------------

A scratch script of the layout tool's timer (not committed) took the hold
buffers out of a routed trial layout and listed the ends under 10 ps of
hold at FF. Of 997 ends:

- 478 start at an input port, 455 of them ``win_tdata`` bits into the
  window ingest's skid registers. The inputs' minimum delay is 0 from the
  mean clock arrival, and the capture register's late clock (with the 5%
  derate) comes some 20 ps after the reference's early one, so each such
  path needs 10 to 25 ps of padding whatever the tree does.
- 472 end at SRAM inputs. The SRAM views ask for 50 ps of hold at every
  input, against a launching register's clock-to-output of about 40 ps
  at FF. The tree stage hung each SRAM clock 10 ps ahead of the mean
  register arrival, which left the SRAM behind many of the registers that
  launch into it (a gated ``port_data`` register at 148.6 ps against its
  SRAM at 168.9 ps at FF). Setup at the SRAM inputs had 105 to 276 ps to
  spare on all SRAMs but the cost matrix (12.5 ps).
- 45 end at scan inputs.

In 1.0 the SRAM input ends took about 700 of the buffers, and the window
inputs about 500.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change on top of the row it names
     - skew at SS, flow
     - hold buffers
     - note
   * - 1.0
     - released flow
     - 46.9 ps
     - 2,319
     - hold margin 10 ps at the tree stage and at global routing
   * - 1a
     - 1.0, estimates that follow the extraction rules at the tree stage
       and at global routing
     - 41.7 ps
     - 2,585
     - worst hold (first scene, ``func_slow``) from the tree stage after
       repair to global routing before repair: +9.61 to +9.15 ps, against
       +9.97 to +1.42 ps in 1.0
   * - 1b
     - 1a, tree built for skew alone
     - 32.5 ps
     - 2,899
     - +9.50 to +7.39 ps; the tree no longer spends skew on data paths
   * - 1c
     - 1b, the tool's tree evening step before the SRAMs are hung
     - 42.2 ps
     - about 2,790
     - dropped
   * - 2a
     - 1b, SRAM clocks hung for their input hold, margins 6 and 4 ps
     - 44.1 ps
     - 1,247
     - latest registers under a branch that four SRAM clock wires loaded
       (a BUFx12 leaf of 55 at 341.5 ps); 543 of the buffers came from the
       repair's own padding of ends that met the 4 ps margin narrowly
   * - 2b
     - 2a, tree skew limit 20 ps
     - 34.3 ps
     - 1,479
     -
   * - 2c
     - 2a, the tool's tree evening step at global routing
     - 44.1 ps
     - 1,247
     - no change: it counts the SRAMs' early clocks as skew
   * - 3a
     - 2a, SRAM clock buffer at the driver of the net it taps, delay
       cells for hold, repair of missed ends only
     - 31.1 ps
     - 306
     - chosen
   * - 3b
     - 3a, tree skew limit 20 ps
     - 22.5 ps
     - 322
     - 666 more clock cells, mean arrival 346 against 312 ps, setup at SS
       +8.4 ps, clock power at TT 12.10 against 10.74 mW
   * - 3c
     - 3b, leaf slew 30 ps
     - 24.9 ps
     - 338
     - 764 more clock cells than 3a
   * - 4a
     - 3a, tree skew limit 25 ps
     - 31.1 ps
     - 306
     - the same tree as 3a
   * - 4b
     - 4a, at most 30 sinks a leaf
     - 28.9 ps (30.7 at FF)
     - 330
     - mean arrival 25 ps later than 3a

Trial 3a on sign-off's ``--only slack,electrical,clocks``: every item
passed; clock skew 30.0 ps at SS (272.1 to 302.1 ps; 1% to 99% of the
registers within 276.3 to 295.3 ps), 25.9 at TT, 25.0 at FF; setup at SS
+11.9 ps; hold at FF +2.7 ps in both modes. Its flow estimate of workload
power at TT (``flow/power.tcl``, activity of the 1.0 sign-off, after the
ECO) was 112.3 mW against 113.6 mW for 1.0, the clock group 10.74 against
11.68 mW. Its standard-cell area was 17,316 um2 (1.0: 17,565) in 101,893
cells (1.0: 104,257). ``make equiv scan-shift`` passed on it, and
sign-off's ``--only crossings`` failed once, on the crossing entry of the
scan chain from ``clk`` to ``hclk``: the chain that passes to ``hclk`` is
now chain 2, ending at ``u_ahb_regs.cfg_width_m1[0]``. The entry was
moved with the same reason and the item passed.

The flow change
---------------

- **Estimates.** The tree stage and global routing now time the design
  with estimates that follow the extraction rules (a tool setting, in
  ``tools/layout_hooks.tcl``). The tree stage had timed with the
  platform's wire values, so its hold repair saw 8.6 ps more slack than
  global routing did on the same cells, and the 10 ps margin only moved
  that repair on. With the rules the drift was 0.5 to 2.1 ps in the
  trials. Placement still times with the platform's values, so the 1.0
  placement stands.
- **Tree for skew alone.** The tree builder no longer spends skew on data
  paths (also in ``tools/layout_hooks.tcl``). The skew limit stays 30 ps:
  25 ps built the same tree, and 20 ps bought 8.6 ps of skew with 666
  clock cells, 1.4 mW of clock power and 1.6 ps of setup in the flow's
  timing.
- **SRAM clocks.** ``flow/clock_tree.tcl`` hangs each SRAM clock buffer
  one branch level higher at a time until the worst hold at the SRAM's
  inputs at FF, in both modes, reaches the tree stage's hold margin, and
  stops one level short where setup at its inputs at SS would fall below
  the setup margin (or below the lower level's). The buffer stands at the
  driver of the net it taps, so that its long wire loads the SRAM's own
  net and not the registers' branch. This skew is kept on purpose: the
  SRAM clocks now lead the mean register arrival by 0 to 100 ps at SS.
  An earlier SRAM clock also adds setup slack to the read path, and the
  read data keep their hold through the SRAM's 218 ps clock-to-output.
- **Hold margins.** Global routing repairs to 4 ps, about twice the 1.5 to
  2.1 ps by which the routed timing and sign-off read hold below global
  routing in 1.0 (``hold_buffers.rst``). The tree stage repairs to 6 ps,
  the 4 ps plus the drift that remains. Hold repair pads only the ends
  that miss the margin (tool setting), and may use the kit's RVT delay
  cells (HB1 to HB4), which give an HB4xp67 about 35 ps at FF for the
  area of a BUFx4 that gives 18 ps. The ECO stage repairs with the global
  routing margin.

What was not tried: moving the clock gates, or clocking the window ingest
registers early for the input hold (their port skew budget is 33.5 ps).

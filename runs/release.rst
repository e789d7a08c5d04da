Release 1.5 verdict
===================

Release 1.5 was made from commit ``92eea65`` in the order of the release
procedure (``doc/release.rst``).

1. Record runs. Both levels were laid out from ``d835d3d`` and signed off
   whole with ``--record`` (``signoff_10.rst``, which says how the runs
   were split into steps and why ``lka``'s ``views-read`` passed only after
   commit ``5e13ade``). Both ended in SIGNOFF PASS. Commit ``92eea65``
   holds both levels' rows in ``runs/signoff.csv``. Between ``d835d3d`` and
   it only documents, a Makefile comment, the model check's tolerance and
   those rows changed.
2. CI. ``.ci/run`` with an empty ``HOME`` passed in a fresh clone of
   ``5e13ade`` in 2,088 s beside the record sign-offs, and in a fresh clone of
   ``92eea65`` in 2,219 s (37.0 minutes), ending "ci: every step passed on
   lka lka4". That run started 25 minutes before the ``lka4`` release
   sign-off ended, so neither was timed alone.
   The final DEFs of both runs have the SHA-256 of the record layouts.
3. Release run. ``make signoff LEVELS=lka SIGNOFF_FLAGS=--release
   SIGNOFF_THREADS=4`` and ``make signoff LEVELS=lka4 SIGNOFF_FLAGS=--release
   SIGNOFF_THREADS=3`` ran side by side, each in a fresh clone of ``92eea65``
   with build/ a link to an empty folder. Each rebuilt its level from the
   committed files, ran the own checks, which all passed, and then the
   whole sign-off. ``lka`` took 107 minutes and ``lka4`` 132, the last 25
   beside the CI run of ``92eea65``.

The own checks of each release build printed, for ``lka`` and then
``lka4``:

.. code-block:: text

   check_route: PASS
   vt_mix: PASS
   check_spares: PASS, 112 groups present, fixed and in place, every spare tied but the 0 that the change list takes
   pin tracks: PASS: 3 files, 1596 signal pins, 0 misses
   xcheck: PASS
   scan_shift: PASS, 24 chains
   equiv: PASS: .../lka/flow/final/lka.v equals the RTL (29 s)
   views-read: every reader passed
   macro slew: PASS: 3275 pins of 13 macros at slow, worst u_front.u_window_banks.u_bank5.u_macro/wd_in[68] 160.4 ps against 227.0 ps
   macro slew: PASS: 3275 pins of 13 macros at fast, worst u_front.u_window_banks.u_bank5.u_macro/wd_in[116] 118.6 ps against 227.0 ps
   flat_top: PASS: internal hold met flat in the top in 4 runs

   check_route: PASS
   vt_mix: PASS
   check_spares: PASS, 87 groups present, fixed and in place, every spare tied but the 0 that the change list takes
   pin tracks: PASS: 3 files, 1596 signal pins, 0 misses
   xcheck: PASS
   scan_shift: PASS, 24 chains
   equiv: PASS: .../lka4/flow/final/lka4.v equals the RTL (19 s)
   views-read: every reader passed
   macro slew: PASS: 3275 pins of 13 macros at slow, worst u_lka.u_cost_unit.u_matrix.u_macro/wd_in[21] 168.6 ps against 227.0 ps
   macro slew: PASS: 3275 pins of 13 macros at fast, worst u_lka.u_front.u_window_banks.u_bank5.u_macro/wd_in[87] 112.9 ps against 227.0 ps
   flat_top: PASS: internal hold met flat in the top in 4 runs

The sign-off ended, for ``lka``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 4690 s
   PASS  drc          3 of 3 items passed, 5062 s
   PASS  mutants      2 of 2 items passed, 5386 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lka: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and for ``lka4``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6598 s
   PASS  gatesim      24 of 24 items passed, 6698 s
   PASS  mutants      2 of 2 items passed, 7170 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lka4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The check ``record`` compared each run's figures with its level's rows of
``runs/signoff.csv`` and found them equal. Every figure of both reports
equals the record run's but the bench's simulation time. The release
builds' final DEFs have the SHA-256 ``85d7b92a…`` (``lka``) and
``8b6e8d03…`` (``lka4``), those of the record layouts, and their
``make integration-figures`` output equals the one that
``doc/integration.rst`` was written from. The release bench is that of
``92eea65``, in which ``lka``'s control mutant 95 survives (19 of 20); the
check that catches it came after, in ``3d5799b``.

Release 1.4 verdict
===================

Release 1.4 was made from commit ``989adba`` in the order of the release
procedure (``doc/release.rst``).

1. Record runs. Each level was built from an empty build folder in a fresh
   clone of ``34e62ce`` with ``make signoff LEVELS=LEVEL SIGNOFF_FLAGS=--record
   SIGNOFF_THREADS=3``. ``lka4``'s ended in SIGNOFF PASS. ``lka``'s was
   stopped by hand during its sign-off, after its own checks had passed;
   its sign-off alone was run again on the same build, ``signoff run
   signoff/lka.toml -j 8 --record``, and ended in SIGNOFF PASS
   (``signoff_9.rst``). Commit ``989adba`` holds both levels' rows in
   ``runs/signoff.csv``; between ``34e62ce`` and it only documents and those
   rows changed.
2. CI. ``env -i PATH=$PATH HOME= FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk
   bash .ci/run`` in a fresh clone of ``989adba`` with an empty build folder,
   alone on the machine, passed in 1,838 s (30.6 minutes), ending
   "ci: every step passed on lka lka4". Its final DEFs have the SHA-256 of
   the record runs' layouts.
3. Release run. ``make signoff LEVELS=lka SIGNOFF_FLAGS=--release
   SIGNOFF_THREADS=4`` and ``make signoff LEVELS=lka4 SIGNOFF_FLAGS=--release
   SIGNOFF_THREADS=3`` ran side by side, each in a fresh clone of ``989adba``
   with build/ a link to an empty folder. Each rebuilt its level from the
   committed files, ran the own checks, which all passed, and then the
   whole sign-off. ``lka`` took 97 minutes and ``lka4`` 108; the machine's
   memory in use peaked at 36 GB of 47.

The own checks of each release build (``make route-check vt-mix
hold-census check-spares check-pins ir-drop-shifted xcheck scan-shift equiv
views-read macro-slew flat-top``) printed, for ``lka`` and then ``lka4``:

.. code-block:: text

   check_route: PASS
   vt_mix: PASS
   check_spares: PASS, 109 groups present, fixed and in place, every spare tied but the 0 that the change list takes
   pin tracks: PASS: 3 files, 1596 signal pins, 0 misses
   xcheck: PASS
   scan_shift: PASS, 24 chains
   equiv: PASS: .../lka/flow/final/lka.v equals the RTL (28 s)
   views-read: every reader passed
   macro slew: PASS: 3275 pins of 13 macros at slow, worst u_front.u_window_banks.u_bank5.u_macro/wd_in[69] 197.1 ps against 227.0 ps
   macro slew: PASS: 3275 pins of 13 macros at fast, worst u_front.u_window_banks.u_bank5.u_macro/wd_in[69] 154.1 ps against 227.0 ps
   flat_top: PASS: internal hold met flat in the top in 4 runs

   check_route: PASS
   vt_mix: PASS
   check_spares: PASS, 87 groups present, fixed and in place, every spare tied but the 0 that the change list takes
   pin tracks: PASS: 3 files, 1596 signal pins, 0 misses
   xcheck: PASS
   scan_shift: PASS, 24 chains
   equiv: PASS: .../lka4/flow/final/lka4.v equals the RTL (22 s)
   views-read: every reader passed
   macro slew: PASS: 3275 pins of 13 macros at slow, worst u_lka.u_cost_unit.u_matrix.u_macro/wd_in[22] 174.1 ps against 227.0 ps
   macro slew: PASS: 3275 pins of 13 macros at fast, worst u_lka.u_front.u_window_banks.u_bank5.u_macro/wd_in[102] 117.8 ps against 227.0 ps
   flat_top: PASS: internal hold met flat in the top in 4 runs

The sign-off ended, for ``lka``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 4516 s
   PASS  drc          3 of 3 items passed, 4562 s
   PASS  mutants      2 of 2 items passed, 4692 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_cycles_per_block=184 bench_row_change_cycles=224 bench_frame_fill_cycles=1927 synth_cells=95083
            die_area_um2=49470 core_area_um2=47559 cell_area_um2=17532 wire_length_um=7.6602e+05 power_mw=194.83
            period_ns=0.67 setup_slack_ns=0.012154 hold_slack_ns=0.006213 timed_endpoints=1.0089e+05 exceptions=11
            excepted_endpoints=434 max_delays_ns=0.67 frame_cycles_8k=2.3909e+07
   SIGNOFF PASS lka: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and for ``lka4``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5210 s
   PASS  gatesim      24 of 24 items passed, 5435 s
   PASS  mutants      2 of 2 items passed, 5664 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_cycles_per_block=312 bench_row_change_cycles=136 bench_frame_fill_cycles=2055 synth_cells=68277
            die_area_um2=42377 core_area_um2=40609 cell_area_um2=13028 wire_length_um=6.1969e+05 power_mw=178.07
            period_ns=0.67 setup_slack_ns=0.013736 hold_slack_ns=0.006641 timed_endpoints=79918 exceptions=11
            excepted_endpoints=434 max_delays_ns=0.67 frame_cycles_8k30=4.0474e+07 frame_cycles_4k120=1.0129e+07
   SIGNOFF PASS lka4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The check ``record`` compared each run's figures with its level's rows of
``runs/signoff.csv`` and passed (19 of 19 on ``lka``, 20 of 20 on ``lka4``),
and the ``goals`` check held ``lka4``'s outline goal (42,376 to 42,377 um2).
The release builds' final DEFs have the SHA-256 ``2d05661a5cb60dda…``
(``lka``) and ``a2e2fe053446f856…`` (``lka4``), the same as the record runs'
and the CI run's, and ``make integration-figures`` wrote the same tables as
on the record builds (compared with diff). The figures of the release runs'
reports equal the record runs' (98 on ``lka``, 99 on ``lka4``, compared one
by one), all but the bench's simulation time, so every figure of the release
note's 1.4 table is that of the release run as well as of the record runs.

Release 1.3 verdict
===================

``make signoff-eco SIGNOFF_FLAGS=--release`` ran as one command in a fresh
clone of the release commit ``e341460``, with build/ a link to an empty
folder, and took 82 minutes (a run of ``.ci/run`` shared the machine for
its first 34). It rebuilt the release 1.2 layout from the committed files,
made the change list of release 1.3 on it, ran the revision's own checks,
which all passed, and then ``signoff run signoff/lka_eco.toml -j 6
--release``:

.. code-block:: text

   metal_eco: 12 spare cells used, 40 nets changed
   metal_eco check: wire length: 402.6 um added, 15.4 um removed, +387.2 um in all
   metal_eco check: PASS: the same cells in the same places, pins and supply wiring kept,
                    only the 40 changed nets rerouted, on M1, M2, M3, M4, V1, V2, V3
   PASS: the metal ECO check refuses a moved cell and a rewired net
   check_route: PASS
   vt_mix: PASS
   PASS: scenecut workload under the simulator
   PASS: the frame-end assertion rejects a frame start during the last frame's end
   PASS  frozen       17 of 17 items passed, 404 s
   PASS  gatesim      24 of 24 items passed, 3106 s
   PASS  faults       1 of 1 items passed, 406 s
   PASS  record       19 of 19 items passed, 0 s
   figures: synth_cells=95083 cell_area_um2=17571 wire_length_um=7.9165e+05 power_mw=194.89
            setup_slack_ns=0.011744 hold_slack_ns=0.004801
   SIGNOFF PASS lka-eco: 31 passed; not applicable: antenna, rebuilt, levels

The check ``record`` compared the run's figures with the ``lka-eco`` rows of
``runs/signoff.csv``, which the record run of the revision wrote
(``signoff_6.rst``), and passed, so the release rebuilt that revision. In this clone the
base ``build/flow/final/lka.def`` has the SHA-256 ``3b5ec6cfb110...`` and the
revision's ``build/eco/flow/final/lka.def`` ``ed15dfb8e9aa...``; the earlier
runs did not write theirs down, so no byte comparison with them was made.

The release commit's ``make clock-skew-catches``, which ``make ci`` runs,
picks a spare flip-flop with a tied clock as its bad case and fails; the
release commit of 1.2, ``ea98d3c``, has the same fault. Commit ``9eece1d``
mends the test alone (``tests/skew_bad.tcl``), and ``.ci/run`` with an empty
HOME passed on it in a fresh clone in 34 minutes ("ci: every step passed").

Release 1.2 verdict
===================

``make signoff SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--release`` ran as one command
in a fresh clone of the release commit ``ea98d3c``, with build/ a link to an
empty folder, and took 73 minutes (another sign-off shared the machine). It
rebuilt the layout from the committed files, ran the project's own checks,
which all passed, and then ``signoff run signoff/lka.toml -j 6 --release``:

.. code-block:: text

   check_route: PASS
   vt_mix: PASS
   check_spares: PASS, 111 groups present, fixed and in place
   pin tracks: PASS: 3 files, 1596 signal pins, 0 misses
   xcheck: PASS
   scan_shift: PASS, 24 chains
   equiv: PASS: build/flow/final/lka.v equals the RTL (29 s)
   views-read: every reader passed
   PASS  record       19 of 19 items passed, 0 s
   figures: cell_area_um2=17571 wire_length_um=7.9126e+05 power_mw=194.89
            setup_slack_ns=0.011744 hold_slack_ns=0.004801 synth_cells=94652
   SIGNOFF PASS lka: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The check ``record`` compared the run's figures with ``runs/signoff.csv``,
which the record run of commit ``a096960`` wrote (``signoff_5.rst``, where
the 1.1-against-1.2 table stands), and passed, so the release rebuilt that
layout.

Release 1.1 verdict
===================

``make signoff SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--release`` ran as one command
in a fresh clone of the release commit ``972f655``, with build/ a link to an
empty folder, and took 57 minutes. It rebuilt the layout from the committed
files, ran the project's own checks, which all passed, and then
``signoff run signoff/lka.toml -j 6 --release``:

.. code-block:: text

   check_route: PASS
   vt_mix: PASS
   total                           306       (make hold-census)
   xcheck: PASS
   scan_shift: PASS, 24 chains
   equiv: PASS: build/flow/final/lka.v equals the RTL (22 s)
   views-read: every reader passed
   PASS  record       19 of 19 items passed, 0 s
   figures: cell_area_um2=17316 wire_length_um=7.891e+05 power_mw=194.5
            setup_slack_ns=0.011932 hold_slack_ns=0.002746 synth_cells=94652
   SIGNOFF PASS lka: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The check ``record`` compared the run's figures with ``runs/signoff.csv``,
which the record run of commit ``06f7f49`` wrote (``signoff_4.rst``, where
the 1.0-against-1.1 table stands), and passed, so the release rebuilt that
layout. The drop with the bumps half a pitch off gave the same worst figure
(2.06% on VDD, shifted in x and y). The same commit passed ``.ci/run`` in
another fresh clone with an empty HOME, in 22 minutes, beside this run.

Release 1.0 verdict
===================

``make signoff SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--release`` ran as one command
in a fresh clone of the release commit ``3efcdf9``, with build/ a link to an
empty folder, and took 62 minutes. It rebuilt the layout from the committed
files, ran the project's own checks, which all passed, and then
``signoff run signoff/lka.toml -j 6 --release``:

.. code-block:: text

   check_route: PASS
   vt_mix: PASS
   class                       buffers       (make hold-census)
   total                          2319
   xcheck: PASS
   scan_shift: PASS, 24 chains
   equiv: PASS: build/flow/final/lka.v equals the RTL (21 s)
   views-read: every reader passed

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 342 s
   PASS  lvs          7 of 7 items passed, 497 s
   PASS  coverage     3 of 3 items passed, 516 s
   PASS  slack        48 of 48 items passed, 572 s
   PASS  clocks       16 of 16 items passed, 1536 s
   PASS  power        4 of 4 items passed, 1624 s
   PASS  ir           2 of 2 items passed, 1861 s
   PASS  routing      5 of 5 items passed, 2178 s
   PASS  gatesim      24 of 24 items passed, 2532 s
   PASS  drc          3 of 3 items passed, 2677 s
   PASS  mutants      2 of 2 items passed, 2869 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: setup_slack_ns=0.012839 hold_slack_ns=0.008488 cell_area_um2=17565
            power_mw=195.82 die_area_um2=49470 synth_cells=94652
   SIGNOFF PASS lka: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The check ``record`` compared the run's figures with ``runs/signoff.csv``,
which the clean run of commit ``3236673`` wrote (``signoff_3.rst``), and
passed. The figures printed are those of the csv file (setup and hold slack
to the femtosecond, wire length to the micrometre), so the release rebuilt
the layout of that run.
The drop check with the bumps half a pitch off gave the same worst figures as
there (2.06% on VDD, shifted in x and y).

The same commit passed ``.ci/run`` in another fresh clone with an empty HOME,
in 24 minutes while the run above was going. That clone lay outside the
folder that holds the lock, so its ``lock`` check was not applicable there;
the run above compared the lock and passed.

What the release leaves open is listed in ``doc/release.rst``: the typical-only
SRAM timing views, the specification's SRAM power estimates, the 105 of 525
windows that the DRC deck sampled, and the cell count against the estimate.

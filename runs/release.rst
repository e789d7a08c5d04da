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

Runs
====

One row for each run that decided something, newest last. Timing is setup
slack at SS and hold slack at FF, in ps, from the flow's own reports unless the
row names the sign-off command. Area is the standard-cell area from synthesis
plus the 14,699 um2 of macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis, 8 lanes
     - synthesis
     - -115 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 28,490
     - `trial_synthesis.rst <trial_synthesis.rst>`_
   * - first placement
     - detailed placement
     - +11.7
     - 0
     - +22
     - n/a
     - n/a
     - 28,547
     - `placement_1.rst <placement_1.rst>`_
   * - first route
     - GDS
     - +4.1
     - 0
     - -112 (shift)
     - 0
     - 0
     - 28,547
     - `route_1.rst <route_1.rst>`_
   * - second route
     - GDS
     - +17.3
     - 0
     - +8.5
     - 0
     - 0
     - 29,270
     - `route_2.rst <route_2.rst>`_
   * - first whole sign-off
     - sign-off
     - +22.3
     - 0
     - +7.9
     - 0
     - 0
     - 32,685
     - `signoff_1.rst <signoff_1.rst>`_
   * - second whole sign-off
     - SIGNOFF PASS
     - +22.3
     - 0
     - +7.9
     - 0
     - 0
     - 32,685
     - `signoff_1.rst <signoff_1.rst>`_
   * - ECO, threshold swaps
     - GDS
     - +10.0
     - 0
     - +8.5
     - 0
     - 0
     - 32,685
     - `eco_1.rst <eco_1.rst>`_

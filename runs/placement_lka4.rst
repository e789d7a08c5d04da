First placement of lka4
=======================

The four-lane level was floorplanned from its own synthesis: 68,290 cells,
10,888 um2 of standard cells and 14,699 um2 of macros, which at 63% give a
die of 225.504 by 187.92 um and a core of 221.184 by 183.6 um. Two
floorplans were placed and globally routed. Both keep the macro placement
of the specification (bank row on the north edge from the west corner,
vector store under the keep-out, output buffers and cost matrix in the
southeast corner) and differ only in the range of the window pins. The
second was taken on through routing.

Paths at placement
------------------

Timing at placement is read at SS with the scan flip-flops in (19,100), the
90 clock gates, the 5% derates and the clock uncertainty, on placement
parasitics with ideal clocks. On the first floorplan repair started from
46 failing ends, worst -40.8 ps, and left every end at or above its 10 ps
margin. The worst paths on the layout before repair follow, each with its
length as the sum of the distances between the cells along it.

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - length (um)
     - cause
   * - ``u_window_ingest.word_role`` to ``skid_head[256]``
     - -40.8
     - 296
     - skid select from the ingest control at (117, 98) to the skid by the pins
   * - ``u_window_ingest.next_bx`` to ``write_address``
     - -33.1
     - 81
     - ingest control under bank 5
   * - ``u_search_control.g_result[1].even_low`` to ``even_term``
     - -30.5
     - 29
     - adder chain
   * - ``u_result_output.unread[5]`` to ``unread[7]``
     - -24.3
     - 23
     - counter logic
   * - ``g_lane[1].subtract`` to ``coefficient``
     - -20.0
     - 22
     - lane adders
   * - ``u_search_control.slot`` to ``jobs``
     - -7.6
     - 146
     - one leg out to (123, 104) and back
   * - ``u_window_banks.g_bank[2].entry_read`` to ``port_data``
     - -1.4
     - 218
     - bank 2's write buffer spread over two channels

Only the ingest paths were long for a reason of the floorplan. The skid
registers sit by the ``win_*`` pins, and their select (258 bits, two
muxes) comes from the ingest control, which the placer put under the bank
row because it writes all six banks. With the pins spread over the whole
west edge under the bank row (y 7.16 to 96.52 um), the select of
``skid_head[256]`` ran 296 um from (117, 98) through buffers at (63, 85) and
(26, 84) and back to (107, 94). The other misses are logic
depth inside one unit and were met by sizing. Every path between units had
17 ps or more before repair, and the loop from the lanes to the search
control 58.8 ps.

Congestion at global routing
----------------------------

Global routing of the first floorplan ended with 20 gcell edges over the
capacity left by the 25% adjustment and none short of tracks. The tightest
area was at (77.5, 93.5) um, 109% of what detailed routing can fill, just
under the middle bank pair, where the 768 read bits of the six banks come
down their channels into the crossbar. The eight-lane ``lka`` ends the same
stage with 55 such edges at the same place under its bank row.

Floorplan change
----------------

The window pins were kept to the upper half of the west edge under the bank
row (y 51.84 to 96.52 um), so that the skid registers gather closer to the
ingest control. The 260 pins still leave room on M4 and M6 (``make
check-pins`` passes on the floorplan, the final layout and the abstract).

.. list-table::
   :header-rows: 1

   * - figure
     - pins at y 7.16 to 96.52
     - pins at y 51.84 to 96.52
   * - worst slack before repair, placement (ps)
     - -40.8
     - -23.1
   * - total negative slack before repair (ps)
     - -457.6
     - -784.9
   * - failing ends before repair
     - 46
     - 52
   * - ingest paths, worst before repair (ps)
     - -40.8
     - -19.1
   * - setup after repair, placement (ps)
     - +11.2
     - +5.6
   * - global route, edges over capacity
     - 20
     - 16
   * - global route, tightest area
     - 109%
     - 102%
   * - global route, wire length (um)
     - 778,194
     - 789,629
   * - setup before repair, global route (ps)
     - -0.5
     - -15.9
   * - setup after repair, global route (ps)
     - +10.8
     - +11.2

The ingest paths and the congestion improved. The total before repair grew
and the setup after repair at placement fell, but both come from paths
inside the lanes and the search control, which the pins do not reach, and
both moved back at global routing. Hold at placement read -5.0 ps on the
second floorplan, on the removal check of ``u_bus_reset`` from ``hresetn``
with ideal clocks. Hold repair after the clock tree takes it, and it is
+30.7 ps at FF on the routed layout.

Routed layout
-------------

``make LEVEL=lka4 layout`` took the second floorplan through the clock
trees, routing, the ECO, fill and GDS. The timing is the flow's own, on its
extracted parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - routed lka4
   * - setup, SS
     - +10.0 ps at ``u_crossbar.g_pair[0].odd_row[37]``
   * - hold, FF
     - +7.3 ps at ``u_search_control.g_result[1].even_term[0]``
   * - shift
     - setup +558.7 ps at SS, hold +7.3 ps at FF
   * - router violations
     - 0 after routing, 0 after the ECO
   * - global route overflow
     - 16 edges over capacity, 0 short of tracks
   * - standard cells
     - 76,485 (13,026 um2), and 5,480 tap and end-cap cells
   * - utilisation
     - 68.7% (63.4% at the floorplan)
   * - Vt mix by count
     - SLVT 6.79%, LVT 9.02%, RVT 84.19%
   * - clock spread at SS
     - 32.8 ps at the registers, 110.1 ps at the SRAM clock pins
   * - early static drop
     - VDD 1.62%, VSS 1.59%

``signoff run signoff/lka4.toml --early build/lka4/flow/5_place.def``
gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained
and sdc passed. ``make LEVEL=lka4 check-floorplan check-floorplan-catches
check-pins check-pins-catches route-check vt-mix check-spares
views-read-catches`` passed.

Not run: the whole sign-off of ``lka4``, so slack, clocks, drop, DRC and
LVS are not judged by it, and the drop is the flow's early estimate. Only
one pin range was tried against the first, and the placement figures of
the two floorplans differ by about as much on paths that the change does
not touch, so the comparison rests on the ingest paths and the congestion
alone. Other macro arrangements were not placed.

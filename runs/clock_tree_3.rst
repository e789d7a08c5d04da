SRAM clock slew and hold at the SRAM ends
=========================================

The clock tree stage hung each SRAM clock on one BUFx8 placed at the driver
of the tree net it taps. Where the climb for hold took an SRAM high up the
tree, that buffer drove a long wire to the SRAM clock pin. Window bank 0
climbed to the root net, so its buffer at the clock port drove about 300 um
to the pin at the north-west corner. This record covers the change to buffer
chains, a new check of the macro pins' transitions, and the gap between the
flow's extraction and sign-off's at the SRAM ends.

Every figure below comes from ``make layout`` with 4 threads. Before is
commit ``2c65b32`` rebuilt, and after is this branch. Sign-off figures come
from ``signoff run signoff/lka.toml --only slack,electrical`` on the before
layout and ``--only slack,electrical,clocks`` on the after layout.

Cause
-----

On the before layout, sign-off's own parasitics give window bank 0's clock
pin 339.4 ps at SS and 321.6 ps at FF, against the ``default_max_transition``
of 227 ps in every SRAM view, whose clock tables end at 227 ps. The hold path
that sign-off reports at FF shows where the time goes:

.. code-block:: text

   1   67.5290    0.0155    0.0210    0.0418 ^ u_front_u_window_banks_u_bank0_u_macro_clock_buffer/Y (BUFx8_ASAP7_75t_SL)
                  0.3215    0.1424    0.1841 ^ u_front.u_window_banks.u_bank0.u_macro/clk (fakeram_256x128)
                                      0.0027   slack (MET)

No check read this pin. Sign-off's clock slew figure counts register clock
pins, and the routed timing's slew report listed no macro pin.

Sign-off read that end (``wd_in[84]``) at +2.7 ps, where the flow's routed
timing read +14.3 ps. The two SPEFs were timed in one session of the flow's
timer, so that only the parasitics differ:

.. list-table::
   :header-rows: 1

   * - parasitics of the before layout, FF
     - bank 0 clock arrival (late)
     - bank 0 clock slew
     - hold at ``wd_in[84]``
   * - flow's extraction
     - 178.2 ps
     - 309.4 ps
     - +14.3 ps
   * - flow's extraction with the platform's via resistance
     - 175.1 ps
     - 302.2 ps
     - +12.6 ps
   * - sign-off's extraction
     - 184.1 ps
     - 321.6 ps
     - +2.7 ps

Two causes show. First, the technology LEF gives no via resistance, and
sign-off sets the platform's values (17.2 ohm a cut on V1 to V3, down to 6.3
on V8) before it extracts. The flow did not, and its extractor guessed its
own: over all 83,038 nets with a load, its resistance was 1.35 times
sign-off's (median), and 0.98 times with the platform's values. Second, on
the long clock wire the two extractions model the wire differently (sign-off
lumps it into eight resistors, the flow into 82) and read 42.5 against 40.0 fF,
so sign-off's clock arrives 9 ps later. The long wire turns a small
difference in the model into 9 ps of hold. Elsewhere the flow's extraction
reads more capacitance than sign-off's (total capacitance 1.15 times
sign-off's, median over all nets), and none of the extractor's settings that
were tried changed that.

Fix
---

- ``flow/clock_tree.tcl`` now hangs each SRAM clock through a chain of
  ``macro_clock_buffer`` cells. The first stands at the driver of the tapped
  net, so the tree's branch carries one input pin as before. The last stands
  beside the SRAM clock pin, and the others are spread along an L-shaped path
  that runs less over macros, moved off any macro halo or blockage. The
  chain grows until the SRAM clock pin and every input it drives read at
  most 42 ps at SS on the stage's estimates, which is the slew that the tree
  builder aims at on register clock pins. The climb for hold is unchanged
  and judges each level with its chain. The 13 SRAM clocks now take 33
  buffers: 1 each for the two result buffers, 4 for window banks 1 and 2.
- Every extraction of the flow (routed timing, ECO, views, power, clock
  skew) first gives each cut layer the platform's via resistance.
- ``make macro-slew`` (``scripts/check_macro_slew.tcl``) reads every signal
  pin of every macro on the routed layout with the routed timing's SPEF at
  SS and FF, and fails on a pin over its Liberty limit, a missing file or
  Liberty view, a loaded macro net without parasitics, or a pin that it
  cannot read. ``make macro-slew-catches`` swaps the driver of the first SRAM
  clock for an HB1xp67 and needs the check to name that pin.

The early SRAM clock still pays. A trial of the tree stage that hung every
chain at its nearest leaf, with no climb, left 1,425 SRAM input ends under
the 10 ps margin at FF before repair (none with the climb), and the stage's
hold repair then inserted 2,244 cells against 531.

Results
-------

SRAM clock pin slew in ps, on the flow's SPEF (before: without via
resistance) and on sign-off's:

.. list-table::
   :header-rows: 1

   * - SRAM
     - before, flow SS / FF
     - before, sign-off SS / FF
     - after, flow SS / FF
     - after, sign-off SS / FF
   * - ``u_cost_unit.u_matrix``
     - 45.5 / 32.9
     - 42.8 / 29.5
     - 32.2 / 18.4
     - 32.2 / 18.5
   * - ``u_vector_store.u_bank0``
     - 77.6 / 66.2
     - 72.3 / 60.6
     - 32.0 / 18.1
     - 32.0 / 18.2
   * - ``u_vector_store.u_bank1``
     - 47.9 / 35.3
     - 45.2 / 32.2
     - 32.2 / 18.3
     - 32.2 / 18.4
   * - ``u_vector_store.u_bank2``
     - 89.4 / 77.4
     - 87.2 / 75.0
     - 31.7 / 17.9
     - 31.7 / 17.9
   * - ``u_vector_store.u_bank3``
     - 56.1 / 43.6
     - 53.5 / 40.8
     - 31.8 / 17.9
     - 31.7 / 17.9
   * - ``u_window_banks.u_bank0``
     - 326.8 / 309.4
     - 339.4 / 321.6
     - 32.0 / 18.3
     - 32.1 / 18.4
   * - ``u_window_banks.u_bank1``
     - 138.1 / 124.9
     - 138.5 / 125.2
     - 32.3 / 18.5
     - 32.3 / 18.6
   * - ``u_window_banks.u_bank2``
     - 179.4 / 165.2
     - 175.0 / 161.3
     - 31.9 / 18.1
     - 32.0 / 18.1
   * - ``u_window_banks.u_bank3``
     - 159.9 / 145.9
     - 159.5 / 145.3
     - 32.5 / 18.7
     - 32.5 / 18.8
   * - ``u_window_banks.u_bank4``
     - 107.7 / 95.8
     - 103.3 / 91.2
     - 32.7 / 18.9
     - 32.7 / 19.0
   * - ``u_window_banks.u_bank5``
     - 97.2 / 85.0
     - 98.1 / 85.6
     - 31.6 / 17.9
     - 31.6 / 17.9
   * - ``u_result_output.u_buffer0``
     - 36.0 / 22.7
     - 34.3 / 20.7
     - 34.4 / 20.7
     - 34.4 / 20.8
   * - ``u_result_output.u_buffer1``
     - 41.7 / 28.6
     - 39.5 / 25.9
     - 39.3 / 25.7
     - 39.5 / 25.9

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - register clock skew, flow, SS / FF (``make clock-skew``)
     - 38.4 / 34.2 ps (36.0 / 30.1 with via resistance)
     - 32.4 / 25.3 ps
   * - clock skew, port skew, clock slew, sign-off
     - not run
     - 27.6, 8.1, 36.2 ps
   * - worst setup at SS, flow / sign-off
     - +9.0 / +5.9 ps
     - +10.0 / +12.1 ps
   * - worst hold at FF, flow / sign-off
     - +7.2 / +2.7 ps
     - +7.7 / +7.7 ps
   * - worst hold at an SRAM input at FF, flow / sign-off
     - +14.3 / +2.7 ps (window bank 0)
     - +11.0 / +9.9 ps (cost matrix)
   * - window bank 0's worst input at FF, flow / sign-off
     - +14.3 / +2.7 ps
     - +15.5 / +12.3 ps
   * - hold cells (``make hold-census``), of them on SRAM inputs
     - 591, 70
     - 536, 0
   * - worst macro pin transition at SS (``make macro-slew``)
     - 326.8 ps, window bank 0 clock (FAIL)
     - 168.3 ps, window bank 5 ``wd_in[72]`` (PASS)

The check's verdicts:

.. code-block:: text

   before: FAIL: u_front.u_window_banks.u_bank0.u_macro/clk: transition 326.8 ps over its limit of 227.0 ps at slow
   after:  macro slew: PASS: 3275 pins of 13 macros at slow, worst u_front.u_window_banks.u_bank5.u_macro/wd_in[72] 168.3 ps against 227.0 ps
           macro slew: PASS: 3275 pins of 13 macros at fast, worst u_front.u_window_banks.u_bank5.u_macro/wd_in[116] 111.4 ps against 227.0 ps
   catches: FAIL: u_cost_unit.u_matrix.u_macro/clk: transition 429.2 ps over its limit of 227.0 ps at slow

Sign-off passed slack (48 of 48), electrical (13 of 13) and clocks (16 of
16) on the after layout. ``make route-check equiv scan-shift`` passed on it.
At the SRAM inputs the flow and sign-off now read hold 1.1 to 4.2 ps apart
at FF, against up to 11.6 ps before. The largest gaps are at window banks 0
to 2, whose chains are the longest: on bank 0 the chain's three nets agree
within 1% on resistance and 8% on capacitance, and sign-off's clock still
arrives 2.4 ps later.

What was not checked
--------------------

- The flow's extraction still reads about 15% more capacitance than
  sign-off's on signal nets, so its setup is pessimistic and its hold
  optimistic by some picoseconds. An SRAM input that the ECO stage pads to
  its 7 ps margin could read about 3 ps at sign-off. On this layout every
  SRAM input reads +9.9 ps or more there, so no such end was met.
- The whole sign-off run, the revision of release 1.3 (``make eco-checks``)
  and ``make ci`` were not run on this layout. The mean arrival and spread
  of the SRAM clocks changed, so the arrival table of the integration notes
  is out of date.
- The check reads the functional mode alone. Transitions in scan shift come
  from the same wires and drivers.
- The sign-off clocks figures of the before layout were not run.
- The chain's slew aim is judged on the tree stage's estimates. The routed
  layout read 31.6 to 39.5 ps at SS, within it, but nothing holds the routed
  figure to 42 ps.

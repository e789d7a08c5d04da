Early clock for the window ingest of lka
========================================

On ``lka``'s layout of record (``runs/signoff_8.rst``), 264 of its 522 hold
buffers sat behind ``win_tdata``. The skid registers of the window ingest
take each bit through one mux from the west pins, and the minimum input
delay of 0 meets their full insertion delay, as it did on ``lka4`` before it
got the early branch (``runs/early_clock_lka4.rst``). ``lka`` had kept its
skid registers on the main tree until its layout had been rebuilt and timed
with the branch.

Change
------

``flow/settings.tcl`` now gives both levels the same register patterns
(``u_front.u_window_ingest.skid_head*`` and ``skid_spare*``), so the clock
tree stage hangs ``lka``'s 516 skid registers on the early branch by the same
tap rule as ``lka4``'s. ``signoff/lka.toml`` gets the ``[[timing.offset]]``
entry of ``lka4``. The tree stage's climb on ``lka`` read, at its estimates:

.. code-block:: text

   on clknet_5_1__f_clk   arrival SS 364.4 ps FF 223.2 ps, input hold at FF -46.9 ps, setup at SS 196.3 ps, hold behind at FF 34.7 ps
   on clknet_leaf_11_clk  arrival SS 314.7 ps FF 195.4 ps, input hold at FF -17.2 ps, setup at SS 150.1 ps, hold behind at FF 22.4 ps
   on clknet_leaf_3_clk   arrival SS 284.8 ps FF 178.7 ps, input hold at FF   0.5 ps, setup at SS 122.5 ps, hold behind at FF  0.7 ps
   on clknet_2_0__f_clk   arrival SS 250.1 ps FF 153.1 ps, input hold at FF  28.3 ps, setup at SS  90.9 ps, hold behind at FF -26.3 ps
   Early clock on clknet_leaf_3_clk: arrival SS 284.8 ps (registers 322.1 ps), FF 178.7 ps (registers 196.6 ps)

The branch sits 37.3 ps before the mean register arrival at SS and 17.9 ps
at FF on these estimates.

Results
-------

Both layouts come from the same sources but for the pattern list: "without"
is the layout of record, "with" was built by ``make layout hold-census
LEVEL=lka`` at 4 threads with the branch. Sign-off figures come from the
whole run of record for "without" and from ``signoff run signoff/lka.toml
--only slack,electrical,clocks,power`` for "with". The slacks from the
window pins were read with ``find_timing_paths`` on the flow's routed
extraction, one corner a session, and cells and area were summed from each
final DEF without fill, taps and macros.

.. list-table::
   :header-rows: 1

   * - figure
     - without the branch
     - with the branch
   * - hold buffers (``make hold-census``)
     - 522
     - 253
   * - behind ``win_tdata``
     - 264
     - 2
   * - setup from the window pins to the skid registers, SS (flow)
     - +93.0 ps
     - +117.6 ps
   * - hold from the window pins to the skid registers, FF (flow)
     - +8.8 ps
     - +9.3 ps
   * - hold from ``skid_head`` to its loads, FF (flow)
     - +12.4 ps
     - +9.3 ps
   * - worst setup at SS, sign-off
     - +11.3 ps
     - +8.3 ps
   * - worst hold at FF, func / shift, sign-off
     - +8.6 / +8.6 ps
     - +7.6 / +6.7 ps
   * - workload power, clock, leakage (sign-off)
     - 194.6, 10.5, 1.803 mW
     - 194.8, 10.7, 1.807 mW
   * - cells placed, standard-cell area
     - 104,969, 17,557.5 um2
     - 104,597, 17,529.7 um2

Setup from the pins gains rather than loses, unlike on ``lka4``, because the
hold buffers that the pins no longer need were on those paths. The worst
setup end at SS moved into logic the branch does not touch, and all slacks
stay positive.

Decision
--------

The branch is kept on ``lka``. It takes 269 hold buffers and 372 cells out
of the layout for 0.2 mW more workload power, with every target met, and
both levels now build by one rule.

Not checked
-----------

- The sign-off ``clocks`` check on the "with" layout ran before
  ``signoff/lka.toml`` had the offset entry, so it failed port skew on the
  skid registers (37.6 ps against 33.5 ps, the early branch's offset). The
  check with the entry is left to the whole run of the rebuilt layout.
- Neither layout is the one that release 1.4 builds. That one also takes the
  routed extraction of ``runs/extraction_1.rst`` and the ``hclk`` delay
  chain at its pin, so its figures come from its own record run.

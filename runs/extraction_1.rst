Routed extraction against sign-off's
====================================

The flow extracts the routed layout in ``extract_routed`` (``flow/libraries.tcl``) for the routed
timing, the ECO, the power run and the hand-off SPEF. Sign-off extracts the same DEF with the same
rules file and via resistance in OpenROAD. On the record layouts of both levels the flow read
about 17% more capacitance than sign-off (median over nets with a load) and the same resistance
within 2%. This record covers the cause, a fitted setting of the layout tool, its effect on
timing, and why the fit was taken back.

Every figure up to the section on layouts built with the fit comes from the record layouts, unchanged: ``lka`` built from commit ``888a6d1``
(``runs/signoff_8.rst``) and ``lka4`` from ``672a73e`` (``runs/signoff_lka4_2.rst``), and the
SPEF that those sign-off runs extracted (``parasitics/SS.spef``, which serves every corner). No
layout was rebuilt.

Cause
-----

``scripts/compare_spef.py`` compares two SPEF files net by net and sorts the nets by class from
the DEF's routing. Short nets are under 20 um, medium under 100 um, and a net is on M2-M3 or on M4
and up when 70% of its length is there. Before the fix, on ``lka``:

.. code-block:: text

   class                       nets  C median   C sum  ground  coupling  R median   R sum
   all                       111412     1.174   1.108   1.565     0.573     0.979   0.981
   clock                       1308     1.153   1.114   1.397     0.476     0.978   0.979
   signal long M4 up            274     1.043   1.043   1.236     0.796     0.991   0.988
   signal medium M4 up         5968     1.070   1.059   1.351     0.754     0.988   0.987
   signal short M2-M3         82426     1.207   1.202   1.868     0.195     0.978   0.978
   couplings 1166872 (reference 2878388), resistors 1059307 (reference 949662)

The excess is ground capacitance, and it is largest on short nets on M2 and M3. A least-squares
fit of each net's capacitance on its routed length per layer gives the flow 1.19 times
sign-off's capacitance per um on M2, 1.03 to 1.08 times on M3 to M6, and 0.97 times on M7. The
coupling that sign-off lists is mostly grounded in the flow's SPEF, which does not change
timing, because the timer counts coupling as ground.

Two parts were found. The layout tool's extractor counts the cells' own M1 metal (the OBS
shapes of the cell LEFs) as grounded metal under M2, and OpenROAD's extractor sees only routed
and supply wires. With the OBS shapes removed from copies of the cell LEFs, the flow read 1.120
times (median), and OpenROAD read exactly what it did before. The rest lies in the extractor's
own capacitance model. Its context depth and coupling reach act as OpenROAD's do: one layer of
context in place of five takes 9% off in both tools, so the gap stays at any equal setting.
OpenROAD's defaults (``-cc_model 10``, ``-context_depth 5``) are the layout tool's defaults too,
and none of ``-coupling_threshold``, ``-max_res`` or the layout tool's own extraction settings
(listed in ``tools/README.rst``) changed the total. You can reproduce OpenROAD's reading by
running the same commands in ``openroad``, which reproduces sign-off's SPEF.

Fitted setting
--------------

``extract_routed`` adds ``extraction_options`` to ``extract_parasitics``. It is empty in
``flow/settings.tcl``, and the trial set it in the layout tool's hooks (``tools/layout_hooks.tcl``):

.. code-block:: tcl

   set extraction_options {-context_depth 1 -cc_model 2}

This fits the layout tool's extractor to sign-off's. It does not make the models equal, so
short M2-M3 nets still read 7% high and long nets on M4 and up 2% low. OpenROAD with the same
options reads 0.86 times its own default, so the options must not go into the flow itself. Of
the other pairs tried, ``-context_depth 1 -cc_model 1`` read 0.991 (median) but 0.951 in sum,
and ``-context_depth 2 -cc_model 1`` read 1.054 and 1.009.

Results
-------

Capacitance is the ratio to sign-off's SPEF over nets with a load:

================================ ============= ============= ============= =============
ratio to sign-off's SPEF         lka before    lka after     lka4 before   lka4 after
================================ ============= ============= ============= =============
total C, median                  1.174         1.048         1.161         1.045
total C, sum                     1.108         1.009         1.099         1.008
clock nets, median               1.153         1.024         1.145         1.018
short M2-M3 nets, median         1.207         1.069         1.193         1.066
medium M4 and up, median         1.070         0.984         1.068         0.989
long M4 and up, median           1.043         0.980         1.048         0.978
nets within 10% of sign-off      17.9%         70.1%         21.8%         72.0%
resistance, median               0.979         0.979         0.980         0.980
================================ ============= ============= ============= =============

Timing is func mode in the flow's timer, through ``flow/routed_timing.tcl``, in ps. The sign-off
SPEF column times sign-off's parasitics in the same script, and the last column is sign-off's
own report:

=========================================== ======== ======== ============ ============
lka                                         before   after    sign-off     sign-off
                                                              SPEF         report
=========================================== ======== ======== ============ ============
worst setup, SS                             +10.0    +12.2    +11.3        +11.3
worst hold, FF                              +8.5     +7.2     +7.6         +8.6
hold at ``u_cost_unit.u_matrix``            +14.1    +12.5    +11.9
``addr_in[5]``, FF
hold at ``u_cost_unit.u_matrix``            +16.1    +14.5    +14.0
``addr_in[3]``, FF
hold at window bank 0 ``wd_in[36]``, FF     +18.8    +17.4    +17.0
=========================================== ======== ======== ============ ============

=========================================== ======== ======== ============ ============
lka4                                        before   after    sign-off     sign-off
                                                              SPEF         report
=========================================== ======== ======== ============ ============
worst setup, SS                             +10.1    +12.4    +11.1        +13.2
worst hold, FF                              +8.3     +8.1     +8.4         +8.3
hold at vector bank 1 ``wd_in[35]``, FF     +12.9    +11.7    +11.8
hold at result buffer 0 ``wd_in[220]``, FF  +13.5    +11.9    +11.9
=========================================== ======== ======== ============ ============

Before the fix the flow read setup 1.0 to 1.3 ps pessimistic and hold up to 2.2 ps optimistic
at the SRAM inputs, against sign-off's parasitics. After it, setup reads 0.9 to 1.3 ps
optimistic and hold within 0.6 ps, on either side. The worst hold ends are the same registers in every column, for
example on ``lka``:

.. code-block:: text

   u_front.u_window_ingest.port_type[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  223.68  232.16    8.49 (MET)   before
   u_front.u_window_ingest.port_type[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  218.92  226.32    7.40 (MET)   after
   u_front.u_window_ingest.port_type[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  223.91  231.47    7.56 (MET)   sign-off SPEF

The remaining gap between the sign-off SPEF column and sign-off's report (2.1 ps of setup on
``lka4``, 1.0 ps of hold on ``lka``) lies between the two timers, not in the parasitics.

Commands
--------

Copy each record DEF to ``build/extraction/LEVEL/final/LEVEL.def``. ``RUN_STAGE`` below is the
layout tool's command line from ``tools/tools.mk`` (4 threads, with ``FLOW_HOOKS``), and
``FLOW_HOME`` is set as in the Makefile. Each extraction takes about 4 seconds, and each
timing run under 15 seconds.

.. code-block:: sh

   # flow's extraction and timing, at slow and fast
   LEVEL=lka FLOW_DIR=build/extraction/lka TIMING_MODE=func TIMING_CORNER=slow \
     TIMING_REPORT=build/extraction/lka/timing_func_slow.rpt $RUN_STAGE flow/routed_timing.tcl

   # sign-off's parasitics in the same timing
   LEVEL=lka FLOW_DIR=build/extraction/lka TIMING_MODE=func TIMING_CORNER=fast \
     TIMING_SPEF=build/signoff/lka/parasitics/SS.spef \
     TIMING_REPORT=build/extraction/lka/signoff_func_fast.rpt $RUN_STAGE flow/routed_timing.tcl

   # capacitance and resistance by net class
   python3 scripts/compare_spef.py build/extraction/lka/final/lka.def \
     build/signoff/lka/parasitics/SS.spef build/extraction/lka/timing_func_slow.spef

The before columns ran the same commands with the hooks of commit ``1f44946``.

Layouts built with the fit
--------------------------

Both levels were then built with the fit at commit ``2e7ef61`` (``make
signoff SIGNOFF_FLAGS=--record`` in fresh clones). The flow's routed timing
read setup +10.0 ps at SS on both, the ECO's margin. Sign-off disagreed on
``lka4``:

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 980 s
           fail setup/func/SS: -0.002739 ns (at least 0), u_lka.u_front.u_window_banks.g_bank[0].entry_read[0]$_SDFFE_PP0P_/QN to u_lka.u_front.u_window_banks.g_bank[0].port_data[32]$_DFF_P_/D; 2 of 39764 endpoints miss, by 0.003588 ns in all
   SIGNOFF FAIL lka4 (not signed off): 27 passed; failed: slack

The same path in the flow's timer, with the flow's parasitics and with
sign-off's, read in ps:

================================= =============== ===============
part of the path                  flow's SPEF     sign-off's SPEF
================================= =============== ===============
launch clock at the register      293.1           301.0
data arrival at the D pin         841.7           866.6
capture clock (with the credit)   910.7           916.8
slack                             +17.4           -2.9
================================= =============== ===============

The path runs through a chain of repair buffers on long nets
(``rebuffer2989`` drives 24.4 fF on sign-off's parasitics and 22.7 fF on the
flow's), and its launch clock comes down a deeper branch of the tree than
its capture clock. Those are the nets that the fit reads under sign-off
(long nets on M4 and up at 0.98 times, and the clock nets that carry most
wire), so the fit is optimistic exactly where setup is decided, while its
median is near 1.0 because it still over-reads the many short nets. On
``lka`` the sign-off run with the fit passed the slack check before it was
stopped.

The fit was therefore taken back: ``extraction_options`` stays empty, and
the flow extracts with the layout tool's defaults, whose excess capacitance
errs on the safe side for setup (+10.0 ps in the flow against +11.3 and
+13.2 ps at sign-off on the record layouts). No setting of the layout tool
brings its capacitance within 5% of sign-off's on every class of net, so
the flow does not correlate within 5%. The cause is the extractor's own
model, as above.

Not checked
-----------

- Shift mode and the typical corner were not timed.
- The fit was judged on these two layouts alone. Both come from the same flow and kit.
- The part of the gap that is not the cells' M1 metal was not traced further inside the
  extractor.
- The hand-off SPEF (``make views``) comes from the flow's extraction, so a top that reads it
  gets about 17% more capacitance than sign-off's extraction (median over nets).

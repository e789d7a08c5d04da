Mutant check on the elaborated RTL
==================================

The mutant check simulates the RTL as Yosys elaborates it, and with no mutant
on, every bench run must pass there. The first attempts failed although the
bench passed on the RTL:

- ``test=workload``: the three bi-predicted costs against N read 0 (expected
  0x20a in frame 0, block 0), and from frame 1 on the searches went to the
  wrong banks.
- ``test=bus_reset``: the write in the first cycle after ``hresetn`` rose was
  answered ERROR.

A build of the bench against the elaborated RTL, with the inner signals of
both versions printed each cycle and compared, showed the first two faults in
two registers written through a variable part-select in a clocked block
(``bi_cost[32*bi_index +: 32]`` in the search control and
``role_bank[3*preload_role +: 3]`` in the window banks), which the elaborated
version never updated. Each part now has its own enable with a constant
part-select.

The third fault was no fault of the RTL. The elaborated netlist holds
``hresetn ? (new_valid ? a_size_ok : data_size_ok) : 0`` as the input of the
address-phase register, as the RTL describes, but the simulator did not
evaluate that logic again when the bench released ``hresetn`` one picosecond
after an ``hclk`` edge from a test task, so the register loaded a stale 0 at the
next edge. The bench now releases ``hresetn`` from a register of its own on the
``hclk`` edge, which is how the SoC drives it.

The run of the coverage and mutant checks alone that followed, with the bench
of commit ``5f56615``, passed. The whole sign-off run later read the same
coverage.

========================== ========== ================================
check                      before     after
========================== ========== ================================
mutants, all               error run  27 of 30 caught, 3 equivalent
mutants, control           error run  16 of 20 caught, 2 equivalent
coverage, lines            pass       99.6%
coverage, branches         pass       99.0%
========================== ========== ================================

That run left seven survivors within the bars (26 of 30 and 14 of 20 must be
caught). Its report names them:

.. code-block:: text

   survivor 8 (all): rtl/lka_crossbar.v:70: bit 7 of a constant inverted in 'word[8*right_offset + 8 +: 64]'
   survivor 11 (all): rtl/lka_viterbi.v:307: u_viterbi.state[17] inverted as the condition of 'if (state[S_DECIDE]) begin'
   survivor 18 (all): rtl/lka_sync2.v:14: u_core_regs.u_bus_reset_sync.stage2 stuck at 0
   survivor 95 (control): rtl/lka_core_regs.v:152: 'cfg_state == CFG_IDLE' inverted
   survivor 99 (control): rtl/lka_ahb_regs.v:251: u_ahb_regs.write_now stuck at 1
   survivor 102 (control): rtl/lka_cost_unit.v:351: 'end_state == END_MULTIPLY || end_state == END_CARRY' stuck at 0
   survivor 111 (control): rtl/lka_window_banks.v:46: 'preload_role == role' stuck at 0

The sharper bench checks of commit ``25d7081`` catch five of them. In the whole
sign-off run, on the same draw, they fall to these runs:

======== ==============================
mutant   caught by
======== ==============================
18       ``test=bus_reset,hclk_ns=3.3``
95       ``test=bus_reset,hclk_ns=3.3``
99       ``test=config``
102      ``test=scenecut``
111      ``test=stalls,seed=1``
======== ==============================

That run read 28 of 30 and 20 of 20 caught, and the two survivors that are
left (8 and 11) are the ones that the README describes.

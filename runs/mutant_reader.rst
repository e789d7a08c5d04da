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

========================== ========== ==========
run                        before     after
========================== ========== ==========
mutants                    error run  pass (2 of 2 items)
coverage                   pass       pass
========================== ========== ==========

Seven mutants survive within the bars (26 of 30 and 14 of 20 must be caught).
They are listed in the README.

Whole sign-off of release 1.3 (record run)
==========================================

The revision of release 1.3 was built in the repository's own build folder
on the routed layout of release 1.2, which is the same file as that of the
1.2 record run (``signoff_5.rst``; the DEF and netlist have the same
SHA-256). ``make eco-checks`` applied ``eco/ratio_zero.patch`` to a copy of
the sources, synthesised it, made ``eco/revision_1.3.eco`` on the base and
ran the revision's own checks, which all passed. Then
``signoff run signoff/lka_eco.toml -j 4 --record`` took 89 minutes (another
sign-off shared the machine).

.. code-block:: text

   metal_eco: 19 gained nets with 19 branches, 9 nets that lost pins, 12 new nets
   metal_eco check: wire length: 402.6 um added, 15.4 um removed, +387.2 um in all
   metal_eco check: PASS: ... only the 40 changed nets rerouted, on M1, M2, M3, M4, V1, V2, V3
   PASS: the metal ECO check refuses a moved cell and a rewired net
   check_route: PASS
   vt_mix: PASS
   check_spares: PASS, 111 groups present, fixed and in place, every spare tied but the 12 that the change list takes
   scan_shift: PASS, 24 chains
   equiv: PASS: .../eco/flow/final/lka.v equals the RTL (30 s)
   xcheck: PASS
   PASS: scenecut workload under the simulator
   PASS: the frame-end assertion rejects a frame start during the last frame's end
   views-read: every reader passed
   PASS  frozen       17 of 17 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS lka-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The run wrote the ``lka-eco`` rows of ``runs/signoff.csv``. The fault
``moved_base_cell`` moves one base cell of the revised layout by one site,
and ``frozen`` fails on it. ``gatesim`` ran every bench run, the new ratio
cases of ``test=scenecut`` and ``test=viterbi`` included, on the routed
revision's netlist from three random starts and from all ones.

Release 1.2 against release 1.3
-------------------------------

================================== ======================= =======================
figure                             1.2                     1.3
================================== ======================= =======================
setup at SS, func / shift          +11.7 / +542.9 ps       +11.7 / +542.9 ps
hold at FF, func / shift           +4.8 / +4.8 ps          +4.8 / +4.8 ps
changed paths, setup SS / hold FF  n/a                     +69.4 / +46.0 ps worst
clock skew, port skew, slew        31.8, 9.0, 38.5 ps      31.8, 9.1, 38.5 ps
synthesized cells                  94,652                  95,083 (patched RTL)
placed cells, standard-cell area   104,911, 17,571 um2     same
spares used                        none                    12 of 2,442
wire length                        791,261 um              791,648 um
workload power, leakage            194.9 mW, 1.808 mW      194.9 mW, 1.808 mW
Vt mix SLVT / LVT / RVT            8.10 / 13.11 / 78.79%   same
static drop (sign-off)             2.31% VSS               2.31% VSS
coverage lines / branches          99.6 / 99.0%            99.6 / 99.0%
mutants                            28 of 30, 20 of 20      28 of 30, 20 of 20
================================== ======================= =======================

The revision's worst setup and hold ends are those of the base; the changed
paths keep +69.4 ps of setup (into ``hrdata[9]``, on ``hclk``) and +129.6 ps
through the ratio test into ``frame_cut``, and at least +46.0 ps of hold
(``scripts/changed_paths.tcl`` on the flow's extraction).

Not run here: ``make flat-top`` on the revision, and the revision's own
clock skew report (its clock tree is the base's, unchanged by ``frozen``).

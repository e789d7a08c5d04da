Whole sign-off of release 1.2 (record run)
==========================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``a096960``, with ``build/`` linked to an empty folder under
``/var/cache``. It rebuilt everything from synthesis, ran the own checks and
then ``signoff run signoff/lka.toml -j 6 --record``, in 69 minutes (other
runs shared the machine). The layout is the same as the second trial of the
spare and hold changes, whose subset of sign-off checks first showed the
crossing entry to be renamed.

.. code-block:: text

   check_route: PASS
   vt_mix: PASS
   check_spares: PASS, 111 groups present, fixed and in place
   pin tracks: PASS: 3 files, 1596 signal pins, 0 misses
   xcheck: PASS
   scan_shift: PASS, 24 chains
   equiv: PASS: .../build/flow/final/lka.v equals the RTL (29 s)
   views-read: every reader passed
   SIGNOFF PASS lka: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv``, which is committed with this record.

Release 1.1 against release 1.2
-------------------------------

1.1 is the release run of ``972f655`` (``signoff_4.rst``); 1.2 is this run.
Sign-off figures come from the sign-off report; the hold census, spare
check, clock skew report, Vt mix and stage logs from the flow's own targets
in the same run.

================================== ======================= =======================
figure                             1.1                     1.2
================================== ======================= =======================
setup at SS, func / shift          +11.9 / +544.7 ps       +11.7 / +542.9 ps
hold at FF, func / shift           +2.7 / +2.7 ps          +4.8 / +4.8 ps
hold at SS, func                   +15.7 ps                +22.7 ps
clock skew (sign-off)              30.0 ps                 31.8 ps
port skew, clock slew (sign-off)   7.9 ps, 38.9 ps         9.0 ps, 38.5 ps
hold cells (``hold-census``)       306                     510
  on scan inputs                   9                       62
  on flip-flop data                51                      84
  on functional logic inputs       246                     278
  on SRAM inputs                   0                       86
spare cells                        none                    2,442 in 111 groups
spare area                         none                    218.5 um2 (1.24%)
placed cells                       101,893                 104,911
standard-cell area                 17,316 um2              17,571 um2
utilisation                        67.7%                   68.2%
wire length                        789,104 um              791,261 um
workload power                     194.5 mW                194.9 mW
clock power                        10.45 mW                10.72 mW
leakage                            1.809 mW                1.808 mW
Vt mix SLVT / LVT / RVT            8.37 / 12.98 / 78.65%   8.10 / 13.11 / 78.79%
threshold steps of the ECO         11,955                  12,442
static drop (sign-off)             2.30% VSS               2.31% VSS
DRC, LVS, router violations        clean, 0                clean, 0
================================== ======================= =======================

The spare area is counted in the standard-cell area and the placed cells.
Without the spares, the standard-cell area is 17,352 um2.

What the flow read on the way
-----------------------------

- Global routing ends with the worst hold of every scene: +9.30 ps at FF
  (``g_bank[4].port_data[78]/D``) and +24.22 ps at SS, after its repair to
  8 ps (``8_groute.rpt``).
- The ECO stage started at +12.2 ps of setup and +5.95 ps of hold at FF,
  kept 12,442 threshold steps, and padded the ends under 7 ps with 3 cells
  (hold +7.28 ps on its own estimates afterwards).
- Sign-off reads hold 2.5 ps lower than the flow at one SRAM input
  (``g_bank[0].port_data[69]`` into bank 0, +4.8 ps); every other end at FF
  is above 6 ps. The flat run in a test top (``flat_top.rst``) read the ends
  within one clock as alone, so +4.8 ps holds inside a top as well. The aim
  of +6 ps at FF was met by every end but that one.
- A spare of each type lies within 17.5 um of every sampled point of the
  standard-cell area (limit 20 um).

Not run here: the flat top run on this layout (``make flat-top``, run on
release 1.1), the CI.

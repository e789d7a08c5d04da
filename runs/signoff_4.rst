Whole sign-off of release 1.1 (record run)
==========================================

``make signoff SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``06f7f49``, with ``build/`` linked to an empty folder under
``/var/cache``. It rebuilt everything from synthesis, ran the own checks and
then ``signoff run signoff/lka.toml -j 6 --record``, in 55 minutes. The
flow is that of ``clock_tree_2.rst``; its layout is the same as that record's
trial 3a (306 hold buffers, the same ECO counts and the same skew).

.. code-block:: text

   check_route: PASS
   vt_mix: PASS
   xcheck: PASS
   scan_shift: PASS, 24 chains
   equiv: PASS: .../build/flow/final/lka.v equals the RTL (19 s)
   views-read: every reader passed
   SIGNOFF PASS lka: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv``, which is committed with this record.

Release 1.0 against release 1.1
-------------------------------

1.0 is the release run of ``3efcdf9`` (the same layout and figures as the
record run of ``3236673``, ``signoff_3.rst``); 1.1 is this run. Sign-off
figures come from the sign-off report; the hold census, clock skew report,
Vt mix and routed timing from the flow's own targets in the same run.

================================== ======================= =======================
figure                             1.0                     1.1
================================== ======================= =======================
setup at SS, func / shift          +12.8 / +542.6 ps       +11.9 / +544.7 ps
hold at FF, func / shift           +8.5 / +8.5 ps          +2.7 / +2.7 ps
hold at SS, func                   +25.0 ps                +15.7 ps
clock skew (sign-off)              43.4 ps                 30.0 ps
port skew, clock slew (sign-off)   16.8 ps, 34.3 ps        7.9 ps, 38.9 ps
mean ``clk`` arrival at SS         282.2 ps                286.2 ps
clock skew at SS / FF, flow        46.9 / 36.5 ps          31.1 / 26.7 ps
hold buffers (``hold-census``)     2,319                   306
  on scan inputs                   107                     9
  on flip-flop data                619                     51
  on functional logic inputs       1,413                   246
  on SRAM inputs                   180                     0
placed cells                       104,257                 101,893
standard-cell area                 17,565 um2              17,316 um2
utilisation                        68.2%                   67.7%
wire length                        769,555 um              789,104 um
workload power                     195.8 mW                194.5 mW
clock power                        11.38 mW                10.45 mW
leakage (all / standard cells)     1.821 / 0.145 mW        1.809 / 0.133 mW
Vt mix SLVT / LVT / RVT            9.34 / 11.89 / 78.77%   8.37 / 12.98 / 78.65%
threshold steps of the ECO         16,044                  11,955
static drop (sign-off)             2.31% VSS               2.30% VSS
DRC, LVS, router violations        clean, 0                clean, 0
================================== ======================= =======================

The leakage of the standard cells is the sign-off leakage less the 1.676 mW
that the SRAM views give in both runs. The wire grew by 19.5 mm: the SRAM
clock buffers now stand at the branch they tap, so each SRAM clock net runs
from there to the macro.

What the flow read on the way
-----------------------------

- Before repair at the tree stage, 474 ends were under 0 and 505 flip-flop
  data ends under the 6 ps margin at FF (1.0: 601 under 0, 10 ps margin),
  and 2 SRAM ends (1.0: 419). Repair added 303 hold cells there.
- Worst hold in the stage reports (their first scene, ``func_slow``): +6.55
  ps after the tree stage's repair, +4.80 ps on the global routes before
  repair (1.0: +9.97 and +1.42). Hold repair at global routing found no end
  under its 4 ps margin in any scene and added nothing. After its
  legalisation and incremental routing the stage report read -4.74 ps at
  ``func_slow``, which was not looked into; the routed timing at SS reads
  +16.0 ps.
- The routed layout entered the ECO stage at +11.27 ps of setup at SS and
  -1.69 ps of hold at FF. During the threshold passes hold fell to -9.87 ps
  on a scan link (``g_lane[1]`` ``lower_first[12]/SI``): the pass's take-back
  rule did not find the swap that cost it. For the first time on a real
  layout the stage then repaired: 3 hold cells and 8 nets routed again,
  after which its estimate read +4.63 ps, the flow's routed timing +4.5 ps
  and sign-off +2.7 ps.
- The ECO kept 11,955 threshold steps, against 16,044 in 1.0: the routed
  layout had fewer cells with slack to give (30,508 candidates, against
  about 33,000), and the passes at 35 ps and below took back more.

Whole sign-off of lka rebuilt for release 1.4
=============================================

``signoff run signoff/lka.toml --record -j 8`` ran on the ``lka`` layout that
``make layout`` built from commit ``43e587f`` (the sources of release 1.3's
function, folded), with the sources of commit ``5ac6af4``. The RTL of the two
synthesizes to the same netlist byte for byte (the reset-seen flags of the
assertions are all that changed). It took 39 minutes and ended in SIGNOFF
FAIL with 27 checks passed and one failed:

::

   FAIL  crossings    5 of 7 items passed, 510 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ahb_regs.irq_status[3] (hclk) to scan_out[2] (clk).
           fail other/u_ahb_regs.ctx_request_wdata: u_ahb_regs.ctx_request_wdata, scan_out: matches no crossing that an earlier entry has not taken
   SIGNOFF FAIL lka (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults

The scan stitch ends the chain that passes from ``clk`` to ``hclk`` on the
bus register nearest the chain's end, and on this layout that is
``irq_status[3]``, not ``ctx_request_wdata``. The entry now matches any bus
register into ``scan_out`` (commit ``49f76e4``), and ``signoff run
signoff/lka.toml --only crossings`` with it passed 7 of 7 on this layout,
as did lka4's on its own.

Figures against release 1.3
---------------------------

================================ ======================== ========================
figure                           rebuilt (this run)       release 1.3
================================ ======================== ========================
setup slack, SS                  +5.9 ps (func),          +11.7 ps, +542.9 ps
                                 +553.5 ps (shift)
hold slack, FF                   +2.7 ps in both modes    +4.8 ps
clock skew, port skew, slew      32.2 ps, 10.2 ps,        31.8 ps, 9.1 ps, 38.5 ps
                                 36.3 ps
cells                            95,083 synthesized,      95,083, 104,911
                                 104,926 placed
standard-cell area, utilisation  17,562 um2, 68.2%        17,571 um2, 68.2%
wire length                      756,052 um               791,648 um
workload power, clock, leakage   194.9, 10.7, 1.810 mW    194.9, 10.7, 1.808 mW
static drop                      2.30%                    2.31%
Vt mix (``make vt-mix``)         8.0% SLVT, 13.2% LVT,    8.1%, 13.1%, 78.8%
                                 78.8% RVT
coverage, mutants                99.6%, 99.0%; 28 of 30   same
                                 and 20 of 20
================================ ======================== ========================

The worst setup end is ``u_search_control.g_result[0].compare_low[14]``. The
worst hold end at FF is an input of window bank 0's SRAM (+2.7 ps, then +4.8
and +6.3 ps on the same macro), where the flow's own extraction read +7.2 ps
at the end of the ECO stage: the gap of review finding R-1.3-e, whose clock
is the long SRAM clock wire of R-1.3-f. Both are open, so this layout is not
the one to release; the limits are met everywhere but in crossings.

Not run on this layout: ``make flat-top``, ``make views-read``, the SRAM clock
pins' slew (no check reads them yet).

Second route
============

With both modes repaired together, the routed layout meets every target of
the flow's own reports (one corner a session, extracted parasitics):

===== ====== ============ ==========
mode  corner worst setup  worst hold
===== ====== ============ ==========
func  SS     +17.3 ps     +22.4 ps
func  FF     +158.2 ps    +8.5 ps
shift SS     +538.4 ps    +22.4 ps
shift FF     +606.7 ps    +8.5 ps
===== ====== ============ ==========

Router violations: 0. Global-route overflow: 0 at the end of repair. The
sign-off report of this layout counts 109,193 placed cells (17,986 um2) at
69.1% utilisation. The Vt mix of the
routed layout is 11.9% SLVT, 19.8% LVT and 68.3% RVT by instance count, so no
leakage recovery was needed to meet the limits. The static drop at the
assumed bumps is 1.16% on VDD and 2.86% on VSS (20 VDD and 12 VSS pads lie
wholly on the die; the north row of VSS pads falls off its edge).

The rerun after the RTL fix of the variable part-selects gave the same cell
count and the same slacks.

The sign-off command's own runs on this layout (``--only slack,electrical``,
then ``clocks,placement,macros,grid,routing,antenna`` and ``drc,lvs``) passed:
setup +22.3 ps, hold +7.9 ps, clock skew 29 ps, clock slew 30 ps, port skew
16 ps, 0 router violations, DRC clean on 105 sampled windows of 525 apart from
the rules that stock blocks also break, LVS clean.

About 7,600 hold buffers sit mostly on scan links between different leaves of
the clock tree; ordering the chains again after the clock tree would cut them.
The drop figure is early: placed design, default activity, slow corner.

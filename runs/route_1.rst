First route
===========

The first pass through scan stitching, clock trees, global and detailed
routing, fill and the GDS routed clean (0 router violations after five
passes, from 1,967 in the first) with no global-route overflow. The static
drop at the assumed bumps was 1.05% on VDD and 2.16% on VSS.

Timing from the extracted routed layout, one corner a session:

===== ====== ============ ==========
mode  corner worst setup  worst hold
===== ====== ============ ==========
func  SS     +4.1 ps      +13.1 ps
func  FF     +147 ps      -0.0 ps
shift SS     +510 ps      -112.6 ps
shift FF     +596 ps      -88.0 ps
===== ====== ============ ==========

The misses and their fixes, each read from the reports of this run:

- Shift-mode hold failed by 88 to 112 ps on the functional paths from ``hclk``
  into ``clk`` flip-flops, which ``shift`` times because both clocks come from
  one waveform there. Repair after the clock tree had seen only the
  functional mode. Repair now runs on one scene for each mode and corner, and
  14 buffers at the root of the ``hclk`` tree bring its arrival to that of
  ``clk``.
- SRAM clock pins wired straight onto tree nets gave 600 ps slews and about
  10,000 hold buffers. Each SRAM now has a buffer of its own, tapped so that it
  leads the registers beside it by 10 to 42 ps.
- Back-to-back macros lay 0.02 um apart after snapping to the site grid (6
  router markers and 986 supply-to-macro spacing faults); a 0.1 um gap
  cleared both.
- SRAM write-data hold at the fast corner was -7.8 ps after routing; repair
  now also runs on the global routes.
- On the way to the drop figures above, VDD first read 3.03% (the M7 strap
  pitch was halved to 10.8 um) and VSS 3.31% (the M8 straps were widened to
  1.7 um; 1.8 um broke the wide-metal spacing rule with 73 markers).
- The sign-off electrical check found 39 slew misses on the ``scan_en`` tree,
  which the flow's own reports never showed because the net is held constant
  by case analysis in both modes. It is now repaired with the case analysis
  lifted.

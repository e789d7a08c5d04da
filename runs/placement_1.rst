First placement
===============

The first full-size placement (96,822 cells from synthesis, core 234.1 by
194.4 um, 63.4% at the floorplan and 68% after placement) met setup at the
slow corner by 11.7 ps, with hold at +22 ps. Synthesis had estimated a miss of
115 ps; repair and sizing at placement closed it.

The worst paths, read from the placement report:

============================================================= ======= ==========================
path                                                          slack   logic
============================================================= ======= ==========================
``g_lane[3].u_lane.pair_sum[1][0]`` to ``group_sum[0][14]``   +11.7   21 adder stages of the lane
``g_role[*].best_vector`` / ``history2`` to ``predictor_*``   +13     the predictor's median
============================================================= ======= ==========================

On an earlier RTL the same predictor path was -36.7 ps after 17 logic
levels; at the RTL of this run it was +13 ps.

Not checked at this stage: hold after the clock tree, routing and the drop.

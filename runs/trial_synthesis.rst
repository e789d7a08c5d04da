Trial synthesis and the lane count
==================================

The first synthesis of the whole design at eight lanes, at the slow corner
with SLVT, LVT and RVT cells, gave 96,629 cells and 28,490 um2 including the
macros. Synthesis estimated that the clock was missed by 115 ps after wires
and clock tree, on the lane adder tree and the search control's predictor
paths.

The specification estimates about 80,000 cells and lets the lane count move
between 4 and 10 to come near it. One RTL snapshot synthesised at both six and
eight lanes gave 99,798 and 112,306 cells, about 6,250 cells a lane, so four
lanes would come to about 87,000 (not synthesised). Fewer lanes do not meet
the throughput, though:

===== =============== =================================
lanes cycles a block  8K frame at 670 ps
===== =============== =================================
4     312             misses the 1/60 s frame time
6     232             misses the 1/60 s frame time
8     184             23,908,583 of 24,875,622 cycles
===== =============== =================================

The lane count therefore stays at eight, the planned value. The later RTL,
with the write buffers sized and the lanes pipelined, synthesised to 94,665
cells (29,270 um2) at eight lanes. This is 18% above the estimate and within
the sign-off size bound (1.5 times the planned 160,000 cells of the limits).

.. ----------------------------------------------------------------------------
.. lanes.rst : choice of the lane count
.. ----------------------------------------------------------------------------

Lane count
==========

The lane count is the design's sizing parameter. It is set at the first
synthesis to the value that brings the synthesized cell count nearest 80,000
without passing 110,000, the most that one sign-off level holds on this machine.

The first synthesis of the full RTL (p01) at LANES = 8 gave 79,894 cells. A lane
with its share of the crossbar then cost about 5,100 cells (2,646 for the lane
and about 2,470 in the crossbar, from the unit synthesis estimates), so LANES = 9
would have given about 85,000 and LANES = 7 about 74,800. LANES = 8 was nearest
and was kept.

Later RTL changes moved the count to 76,354 (p06), mostly because the crossbar's
transport and operand registers shrank to 96 bits. At that size LANES = 9 would
give about 81,200 cells, which is nearer to 80,000. It was not changed, because
the parameter is set at the first synthesis and the default iteration count of
the solver (9) is derived for the 2,048-cycle strip of 8 lanes; at 9 lanes the
frame time falls to 58,254 cycles and the default would drop to 7 iterations.
The point stays open for the freeze of the RTL.

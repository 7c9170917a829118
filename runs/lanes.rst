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

Later RTL changes moved the count to 76,354 (p06), mostly because the
crossbar's transport and operand registers shrank to 96 bits, and the clock
gates of p07 brought it to 78,525. A lane with its share of the crossbar now
costs about 4,900 cells, so LANES = 9 would give about 83,400 and LANES = 7
about 73,600. LANES = 8 is still the nearest to 80,000. The default iteration
count of the solver (9) is derived for its 2,048-cycle strip.

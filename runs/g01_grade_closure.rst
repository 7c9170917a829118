.. ----------------------------------------------------------------------------
.. g01_grade_closure.rst : the 1.25 GHz grade's first layouts and RTL changes
.. ----------------------------------------------------------------------------

Runs g01 to g09: the grade at 800 ps
====================================

1 Starting point
----------------

Release 1.0's routed layout (run p18) was timed again with its extracted
parasitics at SS in func with ``core_clk`` at 800 ps. 1,634 endpoints failed,
the worst at -94.3 ps, and release 1.1's layout (run e03) gave -95.2 ps with
1,680 failing endpoints. The worst path of each unit, from the same reports:

==============================  ==============================================  ==========
Unit                            Worst path at 800 ps                            Slack (ps)
==============================  ==============================================  ==========
Lane (p18)                      ``select_a`` through the multiply to            -94.3
                                ``product_iq``
Writer, release 1.1 (e03)       ``s_axis_tuser`` to ``wr_valid``                -91.6
Unwrap (p18)                    ``input_scale`` to ``predicted``                -88.8
Solver (p18)                    ``exp_base`` to ``exp_common``                  -84.1
Slowness stream (p18)           ``m_axis_tready`` to ``beat_index``             -61.0
CORDIC (p18)                    ``ring_pass`` to ``ring_x``                     -58.7
==============================  ==============================================  ==========

Release 1.0's netlist was synthesized for 901 ps with 9.1% SLVT cells, so
most of these paths were expected to close with synthesis at 800 ps and the
flow's sizing. The runs below test that.

2 Runs
------

Run g01 synthesized release 1.1's RTL at 800 ps with high effort and placed
it in release 1.0's core; g01m did the same with medium effort. Both were
judged at placement:

.. code-block:: text

   g01   place  worst slack max -36.2   tns max -94.6
         g_angle[0].u_buffer.g_bank[0].u_sram.u_macro/ce_in       -36.22
         g_lane[7].u_lane.product_iq[18]$_DFF_P_/D                -10.91
   g01m  place  worst slack max -10.2   tns max -71.2
         g_lane[0].u_lane.product_iq[22]$_DFF_P_/D                -10.20
         u_solver.g_mac[2].u_mac.product_high[22]$_DFF_P_/D        -7.02

Every unit but the lanes' product stage closed at placement. The chip
enable path of g01 is a long net from the writer that placement repair
buffered with RVT cells, and g01m did not show it. The product stage stayed
about 10 ps short in both, and release 1.0 lost 10 to 19 ps between
placement and sign-off, so it was changed in the RTL: each 12 x 12 real
product became two 12 x 6 partial products on the upper and lower six bits
of b, and the stage after adds the four terms of each sum (specification,
section 9.3). Latency and every result bit stay as they were.

Run g02 placed the changed lanes at -8.3 ps (one solver address path), the
next endpoint at +12.1 ps, and went on to the routed layout. Its sign-off
timing (``signoff run --only slack,clocks,electrical``) gave +12.2 ps of setup
slack in func at SS, on the slowness stream's ready path:

.. code-block:: text

   slack  max  setup  0.012183  u_stream_out.beat_index[7]$_DFF_P_/D  m_axis_tready
   slack  max  setup  0.019407  g_lane[5].u_lane.product_ii_high[16]$_DFF_P_/D
   slack  min  hold   0.032370  u_crossbar.g_operand[0].operand_b[11]$_DFFE_PP_/SI

The flow's own extraction read the same path at -5.0 ps. ``m_axis_tready``
arrives 405 ps into the cycle and then ran through the carry chain of the
beat counter, which added it as a carry in. The RTL now forms the
incremented index from the registers alone and lets the ready signal only
select it. Run g03 added the 720 spare cells to g02 (specification, section
9.8), and run g04 added the beat index change to g03.

3 Results
---------

The following table gives the slack of each run at its stages, at SS with
the flow's constraints: placement and the clock tree with placement
parasitics, the last stage on the flow's extraction of the routed layout.

======  =================================  ==========  ========  =========  ===========
Run     Change                             Placed      Tree      Routed     Routed hold
======  =================================  ==========  ========  =========  ===========
g01     release 1.1's RTL, high effort     -36.2       n/a       n/a        n/a
g01m    release 1.1's RTL, medium effort   -10.2       n/a       n/a        n/a
g02     lane partial products              -8.3        -38.7     -5.0       +5.5
g03     g02 with spare cells               -17.8       -9.8      -8.1       -8.1
g04     g03, beat index select             +22.0       -3.5      -7.0       +5.1
g05     g04, spares, repair margin         +10.5       -11.7     +0.6       +5.2
g06     g05, release 1.0's pin table       -1.5        -43.5     +1.5       +5.1
g07     g05 to routing, pin ECO            +10.5       -11.7     +0.6       +5.2
======  =================================  ==========  ========  =========  ===========

The worst routed paths of g03 and g04 are the writer's from ``s_axis_tuser``
(``bank_strip`` in g03, ``misplaced`` in g04). The routed hold miss of g03 is
on the ``m_axis_tdata`` outputs and did not recur in g04. On g04 the hold
buffers take 4.69% of the standard-cell area and SLVT cells are 13.11% of
the cells (``make cell-share``).

Sign-off of g04 (``--only slack,clocks,electrical``, func at SS) read the
writer's path at +4.0 ps and the lanes' new third stage close behind:

.. code-block:: text

   slack  max  setup  0.003993  u_writer.misplaced$_SDFF_PP0_/D         s_axis_tuser
   slack  max  setup  0.005107  g_lane[4].u_lane.product_im[24]$_DFF_P_/D
   slack  max  setup  0.008043  u_crossbar.g_operand[5].transport_b[26]$_DFFE_PP_/D

4 Repair margin and spares
--------------------------

The flow's extraction read the routed grade 7 to 8 ps short where sign-off
found it 4 to 12 ps clear, so the flow's repair, which stops at zero on its
own figures, left the sign-off margin to the spread between the two. From
run g05 the layout stages read ``constraints/1g25/flow_test.sdc``, which
repairs ``core_clk`` against 37 ps of setup uncertainty; sign-off and the
layout check keep the specification's 27 ps. The review's finding SG-9 also
added buffers, inverters and AND2 cells to every spare group (816 spares and
120 tie cells in 24 groups). Run g05 ended at +0.6 ps on its own 37 ps,
that is +10.6 ps at 27 ps, with hold at +5.2 ps, and the hold buffers take
4.33% of the cell area and SLVT cells 11.23% of the cells.

5 Pins
------

The hand-off of g05 compared its abstract with release 1.0's and found 324
signal pins away from release 1.0's positions along their edges: the pin
placer chooses slots within each window by the netlist, and the grade's
netlist is not release 1.0's. Run g06 places every signal pin from
``flow/1g25/pin_positions.tcl``, a table that ``scripts/pin_table.py`` wrote
from release 1.0's floorplan, and a trial floorplan gave release 1.0's PINS
section exactly, with the pins fixed. g06 routed at +1.5 ps on its 37 ps
(+11.5 ps at 27 ps), hold +5.1 ps, and its layout check, chains, spare
list, floorplan and die checks and four-state check pass; hold buffers are
5.00% of the cell area and SLVT cells 11.15% of the cells.

6 Clock trees of g06
--------------------

The clock script (``make clock-report`` on sign-off's parasitics) passed on
g05 and failed on g06 in core skew, insertion at SS and the skew of shift
group 2. The following table gives the figures of both runs.

======================================  ==============  ==============  =======
Figure                                  g05             g06             Limit
======================================  ==============  ==============  =======
Core skew, SS / FF                      57.6 / 51.8     77.7 / 73.3     60 ps
Insertion, SS / FF                      361.9 / 248.6   384.2 / 273.0   380 ps
Shift group 2 skew, SS / FF             57.6 / 51.8     77.7 / 73.3     60 ps
Fabric against the group means, SS      10.7            11.1            30 ps
Spread of the group means, SS / FF      14.7 / 6.7      10.2 / 7.2      100 ps
======================================  ==============  ==============  =======

Both ends lie in group 2, on the crossbar's gated trees: the operand gate of
operand 7 and the transport gate of operand 1 reach their sinks at 383.5 and
382.6 ps, the transport gate of operand 4 at 305.8 ps, while the group's
ungated tree spans 311.7 to 338.4 ps. The gates sit together near the core's
centre and their trees run out to the lanes, so their lengths differ by up
to 50 ps. Three attempts were made on g06's routed database:

#. The route stage's own evening out of the routed trees
   (``repair_clock_tree``, judged by the worst slack) made one round, which
   left core_clk at 92.2 ps of the router's own skew figure and cost setup
   (-13.7 ps), and undid it.
#. The same repair judged by the total slack of failing ends, in a stage of
   its own: 92.7 to 89.2 ps, undone again.
#. ``flow/1g25/clock_eco.tcl`` (``make grade-clock-eco``) moved six gated
   trees up by the buffer that drives their gate and put delay cells ahead of
   four gates. On the flow's extraction, one round took the sinks from 306.6
   to 385.2 ps to 311.6 to 378.4 ps (78.6 to 66.8 ps); a second round on its
   result gave 323.2 to 387.6 ps, because a moved gate loads its new net and
   a delay cell with its wire adds about twice the 15.5 ps assumed.

None reached 60 ps. Since g05's trees had passed, the pins went back to the
pin placer at the floorplan, and a stage between routing and finish
(``flow/1g25/pin_eco.tcl``) now moves them onto release 1.0's positions on
the routed database and routes only their nets again.

7 Run g07, the layout of release 2.0
------------------------------------

Run g07 rebuilt g05 byte for byte to routing (the same slack at every
stage), and the pin ECO moved 324 of the 492 signal pins, destroyed their
nets' wires and routed them again, with 0 router violations. Its PINS
section equals release 1.0's final DEF but for the pins' FIXED status. The
clock trees are g05's: core skew 57.6 / 51.8 ps and insertion 361.9 /
248.6 ps at SS / FF, every shift group within 57.6 ps, and the fabric tree
10.7 ps from the group means (``make clock-report`` on sign-off's
parasitics). The flow's extraction read +0.6 ps of setup on its 37 ps, that
is +10.6 ps at 27 ps, and +5.2 ps of hold; the layout, chain, spare-cell,
floorplan and die checks, the shift simulation, the four-state check and
the equivalence proof pass, and the shift IR drop is 0.24% (VDD) and 0.22%
(VSS) at 1.25 times 14.2 mW.

Its sign-off with the release bars failed on one hold endpoint in capture
at FF, -12.0 ps from ``scan_en`` to the chip enable of the solver's even
vector SRAM, whose 50 ps input hold the capture mode times with scan_en's
minimum input delay of 0. The flow's test constraints give ``scan_en`` no
input delay, so hold repair never saw that path; release 1.0 met it by its
placement. The fix is an entry for ``scan_en`` in the grade's flow test
constraints and another layout and sign-off, which this release did not
reach; the miss stands in ``signoff/pending``.

8 Run g08, scan_en in the flow's test constraints
-------------------------------------------------

Run g08 gave ``scan_en`` capture's input budget (4 ns, minimum 0, against
``shift_clk0``) in ``constraints/1g25/flow_test.sdc``, which every layout
stage from placement on reads. Placement then came out differently, and the
tree with it:

=====================================  ==========  ==========
Figure                                 g07         g08
=====================================  ==========  ==========
Core tree skew, tree builder           58.9 ps     88.8 ps
Setup after the tree, 37 ps            -11.7 ps    -21.3 ps
Hold buffers after the tree            4,210       5,304
Routed setup, 37 ps                    +0.6 ps     -10.0 ps
Core skew, func SS, flow's SPEF        56.9 ps     106.7 ps
Insertion, func SS, flow's SPEF        364.2 ps    423.0 ps
=====================================  ==========  ==========

The core skew and insertion figures are from ``make clock-report`` with the
flow's own extraction on both runs. g08 misses both clock targets by far, so
the change was reverted and g08 went no further than GDS.

9 Run g09, scan_en in the routed-database repair
------------------------------------------------

From run g09 the budget stands in ``constraints/1g25/routed_test.sdc`` and is
read only by the repair at the end of the pin ECO, after routing. Placement,
the tree and routing are g07's byte for byte. The repair found the one
endpoint that sign-off had found:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 0.622, total 0.000, hold slack -11.486, pins at or over limits 0.
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO RCX-0911] Round 1 kept: setup slack 0.622, total 0.000, hold slack 5.215, pins at or over limits 0.

``make grade-gds`` in an empty ``build/sse_1g25`` at commit 9a46f83 gave the
same final DEF and netlist as the stage run on g07's folder. Sign-off timing
(``--only slack,electrical``) then passed every item, with +16.5 ps of setup
and +4.0 ps of hold, the worst of all modes and corners.

``make grade-signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on g09 gave
``SIGNOFF PASS sse_1g25: 29 passed``, with hold in capture at FF at
+4.0 ps, and every own script of the target passed (``signoff.rst``).
``signoff run signoff/sse_1g25.toml --release`` on the same layout then
gave ``SIGNOFF PASS sse_1g25: 30 passed`` in 5,540 s.

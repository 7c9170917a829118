.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing the estimator in the chip
.. ----------------------------------------------------------------------------

==================================
Sound-speed estimator integration
==================================

1 Block
=======

The estimator is delivered as one hard block, ``sse``, in ASAP7, with 27 SRAM
macros inside. Signals use M1 to M7 inside the block, and its power mesh uses
M8 and M9. The ports, protocols and registers are specified in Sound-speed
estimator interfaces, and the function, the floorplan and the budgets in
Sound-speed estimator specification.

Release 1.1 changes only the writer, which realigns the input stream after
a beat out of place (Sound-speed estimator interfaces, section 2), and the
version field of ``ID``, which reads 0x02. Its layout is an ECO on release
1.0's routed database with the same outline, pins, pin order, placement and
clock tree. The figures of these notes are release 1.0's. Release 1.1's,
from its ECO layout (run e03), are given in the sign-off records, and
``make realign-handoff`` writes its views from the ECO's database with the
same checks as release 1.0's.

The outline is recomputed from every netlist. The figures in these notes come
from run p18, the closing layout, which ``make signoff`` built from a clean
checkout and the whole sign-off passed, and each names the check that gave
it. The size of the block is given in the following table.

=====================  ======================  ==================
Item                   Run p18                 Source
=====================  ======================  ==================
Die                    363.20 x 243.54 um      sign-off placement
Core                   358.88 x 239.22 um      sign-off placement
SRAM macros            27, 43,026 um2          sign-off placement
Standard cells         95,152, 13,670 um2      sign-off placement
Utilization (routed)   66.5%                   sign-off placement
=====================  ======================  ==================

The floorplan of run p18 is shown below. The SRAM macros are drawn in grey
blue, the flip-flops in the colour of their unit, and the pins as marks in the
colour of their interface. The combinational cells carry no unit names after
synthesis and are drawn in grey.

.. figure:: images/sse_floorplan.png

   Placed layout of run p18 without wires (``make floorplan-image``).

2 Ports and boundary timing
===========================

2.1 Pin windows
---------------

The pins sit in windows on three edges, as given in the following table, with
x measured from the die's west edge and y from its south edge. The
specification gives the stream and AHB-Lite windows in core coordinates,
which are 2.16 um smaller. Pins are on M4 on the west edge and on M5 on the
north and south edges, and the east edge has none.

==========================  ==========  ======================================  =====  ================================
Interface                   Edge        Window                                  Pins   Pins in run p18
==========================  ==========  ======================================  =====  ================================
Beamformer stream           north, M5   angles k and k+4 above the channel of   260    x = 21.5 to 29.9, 66.6 to 72.7,
                                        angle column k%4 (10 um wide),                 111.2 to 117.5 and 156.2 to
                                        handshake in column 0's window                 165.4 um
Slowness stream             south, M5   x = 142.2 to 222.2 um                   67     x = 142.2 to 181.0 um
AHB-Lite and ``irq``        south, M5   x = 47.2 to 127.2 um                    92     x = 118.5 to 127.1 um, and
                                                                                       ``htrans[0]`` at 47.2 um
Clocks, resets and test     west, M4    y = 0 to 40 um                          41     y = 36.1 to 39.9 um
``scan_out``                south, M5   x = 0 to 40 um                          32     x = 37.0 to 39.9 um
==========================  ==========  ======================================  =====  ================================

The AHB-Lite window holds ``hresetn`` as well. The clock, reset and test pins
are ``clk``, ``hclk``, ``shift_clk0`` to ``shift_clk3``, ``rst_n``,
``test_mode``, ``scan_en`` and ``scan_in``, in that order from the south.
``htrans[0]`` is not read, because the block serves SEQ and NONSEQ transfers
alike, so the pin placer put it apart from the others.

2.2 Budgets in each mode
------------------------

Every budget is a maximum input or output delay with a minimum of 0, counted
from the mean arrival of the named clock at the block's registers
(section 3.3). The budgets of each mode are given in the following table.

========================  ==============  ==============================  ==============================  ==============================
Ports                     Clock in func   func                            shift                           capture
========================  ==============  ==============================  ==============================  ==============================
Beamformer stream         ``core_clk``    360 ps each way                 4 ns, ``shift_clk0``, setup     4 ns, ``shift_clk0``
                                                                          over two shift cycles
Slowness stream           ``core_clk``    405 ps each way                 4 ns, ``shift_clk0``, setup     4 ns, ``shift_clk0``
                                                                          over two shift cycles
AHB-Lite and ``irq``      ``fabric_clk``  1.25 ns each way                4 ns, ``shift_clk0``, setup     4 ns, ``shift_clk0``
                                                                          over two shift cycles
``rst_n``                 none            0.9 ns to its synchronizer,     4 ns, ``shift_clk0``, setup     4 ns, ``shift_clk0``
                                          no hold check                   over two shift cycles
``test_mode``             none            held at 0                       held at 1                       held at 1
``scan_en``               none            held at 0                       held at 1                       4 ns, ``shift_clk0``, from the
                                                                                                          start of a dead cycle
``scan_in[c]``            none            0.9 ns, no hold check           4 ns, clock of group c/8        4 ns, clock of group c/8
``scan_out[c]``           none            0.9 ns, no hold check           4 ns, clock of group c/8        4 ns, clock of group c/8
========================  ==============  ==============================  ==============================  ==============================

From release 2.1 the shift and capture constraints hold the clock mux
selects in place of ``test_mode``, so that a timer which passes no edge
through a clock gate with SE held at 1 still clocks every register.
``test_mode`` is then a 4 ns input against ``shift_clk0`` in both modes, with
setup over two shift cycles into the gates of groups 1 to 3. The SDCs of
releases 1.0 to 2.0 hold ``test_mode``, and in such a timer they leave 3,714
endpoints behind the gates untimed.

``hresetn`` is timed as an AHB-Lite input. The 0.9 ns bounds ignore clock
latency. In shift the test controller holds the functional inputs steady and
strobes no functional output, so those ports have two shift cycles for setup
and keep their hold check on the first edge.

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` in every mode.
Every output is assumed to drive 4 fF, except the AHB-Lite outputs and
``irq``, which drive 10 fF in func. Every port meets a buffer of its own
inside the block. Each clock port drives one ``BUFx12f`` clock buffer (SLVT)
beside its pin, ahead of its muxes, and the other ports have the buffers that
placement inserts, which repair keeps. Sign-off's electrical check found no
port that meets logic without a buffer on run p18.

3 Clocks
========

3.1 Sources
-----------

The clocks enter at the southwest corner, where the block's clock root
selects between the functional and the test clocks. Four group muxes select
``clk`` while ``test_mode`` is 0 and ``shift_clkG`` while it is 1, and a fifth
selects ``hclk`` or ``shift_clk0`` for the fabric domain. Each clock pin
drives one ``BUFx12f`` clock buffer beside it, which feeds every mux of that
port, and each mux drives one tree. The tree builder leaves the nets of the
port and its buffer alone, so the functional and the shift clock reach every
mux alike and one balance after the muxes holds in both modes. The chip
provides the clocks as listed in the following table.

================  =====================  =========  =========================================
Port              Source                 Period     Notes
================  =====================  =========  =========================================
``clk``           chip clock spine       901 ps     core clock, 1.11 GHz at SS, 0.63 V, 100 C
``hclk``          AHB fabric             2.5 ns     400 MHz, asynchronous to ``clk``
``shift_clk0``    chip test controller   10 ns      group 0 and the fabric domain in test
``shift_clk1``    chip test controller   10 ns      2.5 ns after ``shift_clk0`` in shift
``shift_clk2``    chip test controller   10 ns      5.0 ns after ``shift_clk0`` in shift
``shift_clk3``    chip test controller   10 ns      7.5 ns after ``shift_clk0`` in shift
================  =====================  =========  =========================================

The shift clocks pulse aligned in capture. No clock is divided inside the
block, and every port is timed against the clock that it enters on.

3.2 Insertion delay and skew
----------------------------

The clock script (``make clock-report``) measured the trees of run p18 with
sign-off's parasitics, in func and in shift at SS and FF. Its latency is the
late rising arrival at a clock pin, with the 5% derate, less the arrival at
the clock port, so it includes the port buffer. The following table gives
the range, the mean and the skew of each clock's sinks at SS and FF.

================================  ======  ===========================  =========  ===========================  =========
Clock and sinks                   Sinks   SS min / mean / max (ps)     SS skew    FF min / mean / max (ps)     FF skew
================================  ======  ===========================  =========  ===========================  =========
``clk``, core flip-flops          14,571  305.5 / 322.6 / 359.4        53.8       194.7 / 212.3 / 247.9        53.2
``clk``, SRAM clock pins          27      316.6 / 329.6 / 343.3        26.7       207.6 / 218.1 / 231.1        23.5
``hclk``, fabric flip-flops       371     326.6 / 328.2 / 329.8        3.2        203.2 / 206.0 / 207.9        4.7
``shift_clk0``, group 0 core      3,364   303.4 / 320.6 / 339.1        35.7       192.9 / 205.2 / 217.6        24.7
``shift_clk0``, fabric            371     325.3 / 326.9 / 328.5        3.2        201.9 / 204.7 / 206.6        4.7
``shift_clk1``, group 1           3,736   307.6 / 318.7 / 333.8        26.1       198.7 / 208.8 / 221.3        22.7
``shift_clk2``, group 2           3,735   307.8 / 318.6 / 345.1        37.3       199.9 / 211.9 / 232.1        32.1
``shift_clk3``, group 3           3,736   307.0 / 322.4 / 356.5        49.5       200.6 / 214.8 / 245.7        45.1
================================  ======  ===========================  =========  ===========================  =========

The ``clk`` and ``hclk`` rows come from the func logs and the shift clock
rows from the shift logs. The same script judged the trees against the
specification's limits, as given in the following table (run p18).

=============================================  ============  ===========  ===========  ======================
Check                                          Limit         SS           FF           Result
=============================================  ============  ===========  ===========  ======================
Core skew, ``clk``                             60 ps         53.8 ps      53.2 ps      met
Insertion, flip-flops and SRAMs, ``clk``       380 ps        359.4 ps     247.9 ps     met
Fabric mean against the core group means       30 ps         7.3 ps       11.0 ps      met
Skew of each shift group, worst group          60 ps         49.5 ps      45.1 ps      met
Spread of the shift group means                100 ps        3.8 ps       9.6 ps       met
=============================================  ============  ===========  ===========  ======================

Sign-off's clock check passed all 36 items on run p18. Its clock skew
figure is 49.4 ps, and the largest clock slew at a register is 39.8 ps at TT
against its 60 ps limit.

The SRAM clock pins hang on their region's register tree and arrive up to
32.6 ps (SS) and 18.8 ps (FF) after their earliest feeding flip-flop (run
p18). The SRAMs' input hold is met by hold cells at their inputs, and
sign-off's hold check covers it.

3.3 Clock balance at the top
----------------------------

The port budgets of section 2.2 count from the mean clock arrival that
sign-off's clock check reports, given in the following table with the skew
over the registers at the ports of each clock (run p18). The shift clocks
are given for the shift mode.

================  ==================  ==================  ===============================
Clock             Mean at SS (ps)     Mean at FF (ps)     Skew of port registers, SS (ps)
================  ==================  ==================  ===============================
``core_clk``      300.0               198.4               10.4
``fabric_clk``    305.7               192.7               1.5
``shift_clk0``    299.4               192.1               15.9
``shift_clk1``    297.2               195.6               9.6
``shift_clk2``    296.2               198.2               13.6
``shift_clk3``    299.9               200.8               12.4
================  ==================  ==================  ===============================

The chip must balance the clock of each neighbour against these arrivals, the
stream neighbours against ``core_clk`` and the AHB fabric against
``fabric_clk``. The same means hold in capture. There sign-off counts every
register of a group as a port register of its shift clock, and their skew
reaches 32.4 ps on ``shift_clk3`` at SS. The four shift clocks must reach the block's pins
aligned in capture and 2.5 ns apart in shift. Sign-off timed the paths
between scan groups with no skew between the four pins, and the worst hold
slack in capture is +3.5 ps at FF (run p18), so any skew between the pins
must be budgeted against the hold of those paths.

4 Resets
========

``rst_n`` is the core reset. It may be asserted at any time, asynchronously,
and it is synchronized inside the block for both edges, so it needs no
synchronizer in the chip. ``s_axis_tready`` and ``m_axis_tvalid`` fall at
the third rising ``clk`` edge after ``rst_n`` falls (the fourth in release
2.1) and change only at ``clk`` edges, so the neighbours see clocked
handshakes throughout.
``hresetn`` is the fabric reset and must be asserted and released
synchronously to ``hclk``, as the AHB system does. Both clocks must run while
either reset is low, and no flip-flop has an asynchronous set or clear.

The minimum length of each reset in each release is given in the following
table. The specification derives them from the synchronizers and the crossing
handshake. ``rst_n`` must be low with ``clk`` and ``hclk`` running, and
``hresetn`` must be sampled low at the given number of rising ``hclk`` edges
with ``clk`` running.

===========================  =========================  =========================  =========================
Reset                        Releases 1.0 and 1.1       Release 2.0                Release 2.1
===========================  =========================  =========================  =========================
``rst_n``                    17 core cycles (15.3 ns)   18 core cycles (14.4 ns)   17 core cycles (13.6 ns)
``rst_n``, crossing bound    19 core cycles (17.1 ns)   20 core cycles (16.0 ns)   17 core cycles (13.6 ns)
``hresetn``                  5 fabric cycles (12.5 ns)  5 fabric cycles (12.5 ns)  5 fabric cycles (12.5 ns)
``hresetn``, crossing bound  6 fabric cycles (15.0 ns)  5 fabric cycles (12.5 ns)  5 fabric cycles (12.5 ns)
===========================  =========================  =========================  =========================

The minimums stated for releases 1.0, 1.1 and 2.0 rest on crossing delays as
short as the layouts' (about 0.15 ns a crossing), because their derivation
left out the crossings' own path delays. The rows marked crossing bound hold
for any delay within the constraints' bound (0.9 ns a crossing in releases
1.0 and 1.1, 0.8 ns in release 2.0). A reset controller for release 1.0 or 1.1
should therefore hold ``rst_n`` low for 19 core cycles at 901 ps and
``hresetn`` for 6 fabric cycles, and one for release 2.0 should hold
``rst_n`` low for 20 core cycles at 800 ps.

Release 2.1 holds its core reset three core cycles past the synchronizer's
release, and its minimum is derived at the bound. ``rst_n`` low for 17 core
cycles at 800 ps (13.6 ns), with ``clk`` and ``hclk`` running, resets it
completely, and ``hresetn`` needs 5 fabric cycles as before. Its stream pins
can rise from the eighth ``clk`` edge after ``rst_n`` rises, where earlier
releases allow the fourth.

A reset of one domain alone is allowed at any time, and the order in which
the two resets are released is free. The effect of each reset is given in the
following table.

=================  ==========================================================================
Reset              Effect
=================  ==========================================================================
``rst_n`` alone    Every core register takes its reset value, the kernel lock and its grant
                   included. Strips, results, measurements and a map in flight are
                   discarded, and the output stream stops without ``m_axis_tlast``. The
                   kernel SRAM keeps its lines. AHB accesses to core-side registers and
                   the kernel are answered with ERROR until the fabric sees the reset end.
``hresetn`` alone  The AHB slave, the staging line and ``irq`` are cleared, and ``hreadyout``
                   is high with OKAY from the first edge that samples the reset. The core
                   keeps running on its configuration, and a kernel lock keeps its grant.
                   A core-side access in flight is abandoned without an answer.
both               Each domain behaves as for its own reset, each reset with its own
                   minimum length.
=================  ==========================================================================

The cycle-by-cycle detail is given in Sound-speed estimator interfaces,
section 8.9. After both resets the host brings the block up as follows:

#. poll ``STATUS`` until it answers OKAY, which shows the core out of reset
   (answered at about ``hclk`` edge 10 to 12 after ``rst_n`` rises, and in
   release 2.1 at edge 9 to 13 for an address phase at edge 4 to 7),
#. write ``FRAME_STRIPS``, ``SOLVE``, ``MAG_THRESHOLD`` and the pair table,
#. set ``CTRL.kernel_lock``, poll ``STATUS`` until ``kernel_granted`` is 1,
   write the forward and normal kernels, one whole line at a time, ending each
   line with word 7, and clear ``CTRL.kernel_lock``,
#. set ``IRQ_ENABLE`` and then ``CTRL.run``.

Configuration may be changed only while ``STATUS.busy`` is 0, so the host
clears ``CTRL.run`` and waits for ``STATUS.busy`` to fall before a change.

5 Test mode
===========

5.1 Protocol
------------

The block has full scan with 32 placement-ordered chains, eight per shift
group, and every flip-flop is a scan flip-flop. The chip's test controller
must follow this protocol:

* ``test_mode`` is 1 throughout shift and capture and is changed only with the
  clocks stopped,
* in shift the four clocks run at 10 ns, each rising 2.5 ns after the previous
  group's,
* in capture all four pulse aligned, because the groups are clocked by their
  own shift clocks and a pulse of ``shift_clk0`` alone captures nothing in
  groups 1 to 3,
* ``scan_en`` changes only in a dead cycle, a 10 ns cycle in which no shift
  clock pulses, and settles within 4 ns of that cycle's start,
* every scan, stream and AHB-Lite port is driven and sampled with the 4 ns
  budgets of section 2.2.

The last edge before a change of ``scan_en`` is then group 3's, 2.5 ns before
the dead cycle, and the first edge after it is group 0's, 6 ns after the
latest arrival, so every group sees ``scan_en`` stable between its edges.
Every SRAM is disabled while ``scan_en`` is 1 and keeps its contents. Any clock
gate is transparent while ``test_mode`` is 1. ``rst_n`` acts as a synchronous
input in test and is timed in capture.

The shift simulation of the routed netlist of run p18 (``make shift-sim``)
followed this protocol through every chain with 0 mismatches and 0 protocol
violations.

5.2 Chains
----------

Chain c runs from ``scan_in[c]`` to ``scan_out[c]`` in group c/8 and shifts on
that group's clock. Every flip-flop inverts (QN output), so a chain's output
parity is its length modulo 2. The chains of run p18 (``sse.chains``) are
given in the following table.

=======  ===========  ==============  ======  ==========  ===========
Group    Chains       Clock           Length  Out parity  Flip-flops
=======  ===========  ==============  ======  ==========  ===========
0        0            ``shift_clk0``  466     0           3,735
0        1 to 7       ``shift_clk0``  467     1
1        8 to 15      ``shift_clk1``  467     1           3,736
2        16           ``shift_clk2``  466     0           3,735
2        17 to 23     ``shift_clk2``  467     1
3        24 to 31     ``shift_clk3``  467     1           3,736
=======  ===========  ==============  ======  ==========  ===========

The 14,942 flip-flops include the 371 of the fabric domain, which shift in
group 0. The order changes with every layout, so the test program must be
generated from the chain definitions delivered with the netlist.

The chain definitions are plain text, one block a chain in chain order, as in
this example::

    chain 0
      scan_in    scan_in[0]
      scan_out   scan_out[0]
      group      0
      clock      shift_clk0
      length     466
      out_parity 0
      flop     0 0 u_solver.g_mac[2].u_mac.product_high[19]$_DFF_P_
      flop     1 1 u_solver.g_mac[2].u_mac.product_high[18]$_DFF_P_
      ...
    end

A ``flop`` line gives the position in shift order (0 is fed from
``scan_in``), the parity (inversions from ``scan_in`` to that flop's SI,
modulo 2) and the instance name as the netlist gives it without escapes. A
flop holds the bit that entered it XOR its parity, and a stream comes out
after ``length`` shift edges, inverted where ``out_parity`` is 1.

6 Hand-off views
================

6.1 Files
---------

The views of the block are written from the routed database of a layout by
``make handoff`` into the layout's ``handoff/`` folder, ``build/sse/handoff/``
for the default build. Each view also has its own target (``handoff-gds``,
``handoff-lef``, ``handoff-liberty``, ``handoff-netlist``, ``handoff-spef`` and
``handoff-sdc``). The targets of the abstract, the Liberty views, the netlist
and the constraints run their checks too, so a view that fails its check
stops make. Every timing session loads one corner. The figures of this
section come from the hand-off of run p18, which ``make handoff`` wrote from
the closing layout in the release checkout (commit 06f7f00). The folder holds
the files listed in the following table, with ``SHA256SUMS`` over them and the
checks' logs in ``logs/``.

================================  =============  ==========================================================
File                              View           Content
================================  =============  ==========================================================
``sse.gds``                       GDS            routed layout with the cell layouts merged, the file that
                                                 sign-off's drc and lvs judged. The SRAM macros stand as
                                                 their LEF abstracts, since the kit has no layout for them.
``sse.lef``                       LEF abstract   outline, signal pins, supply pins under the bump pads and
                                                 obstructions (section 6.2)
``sse_SS.lib``, ``sse_FF.lib``    Liberty        timing model of the block at each corner (section 6.3),
                                                 without power
``sse.v``                         netlist        routed Verilog netlist
``sse.chains``                    scan chains    the definitions of the 32 chains in the format of section
                                                 5.2
``sse_SS.spef``, ``sse_FF.spef``  SPEF           parasitics of the routed layout at each sign-off corner
                                                 (section 6.5)
``MODE_CORNER.sdc``               SDC            stand-alone constraints of func, shift and capture at SS
                                                 and FF, six files (section 6.4)
================================  =============  ==========================================================

6.2 Abstract
------------

The abstract has the die's outline, 363.204 x 243.54 um, with its origin at
the die's southwest corner. Every signal pin sits on the die's edge with the
shape and layer that the DEF gives it, as counted in the following table.

========  ======  ============
Edge      Layer   Signal pins
========  ======  ============
north     M5      260
south     M5      191
west      M4      41
east      none    0
========  ======  ============

The supply pins are placed where the bumps feed the mesh. ``VDD`` and ``VSS``
have one port for each bump of their net, and the port holds the part of each
M9 strap of the net that the bump's 20 um pad covers, the strap's width by
the pad's height, clipped at the strap's ends. The ports of run p18 are given
in the following table, with the feed points of the bump file that fall under
them.

========  ======  ======  =======  ==========================
Pin       Bumps   Ports   Shapes   Feed points under the pin
========  ======  ======  =======  ==========================
``VDD``   18      18      57       285 of 285
``VSS``   17      17      51       255 of 255
========  ======  ======  =======  ==========================

Obstructions cover the whole die on M1 to M9, the supply pins and the signal
pins included, so the chip routes nothing over the block and reaches each
signal pin from beyond its edge. The abstract has not yet been used in a
chip-level route.

6.3 Liberty
-----------

Each view is written in a session with only its corner loaded, from that
corner's stand-alone functional constraints without the port driving cells.
The setup and hold checks of the view carry the block's derates (5%, and 10%
on the SRAMs), and the clock uncertainty is left to the chip. The delay arcs,
clock-to-output and the clock tree paths, are nominal, so the chip must time
them with the same 5% cell derates, as the check of section 6.6 does.

The views model func alone, with ``test_mode`` and ``scan_en`` at 0, so the
shift clocks have no arcs. ``rst_n``, ``scan_in`` and ``scan_out``, which func
bounds only by maximum delays of 0.9 ns, come out with setup and
clock-to-output arcs against ``clk``. Those arcs are not checked, and the chip
must time these ports by their bounds of section 2.2.

With the router used here, a view written with the driving cells is the same
file as one written without them. A session with both corners loaded refuses
to write a view until a corner is named, and a fast view so written takes the
slow corner's minimum periods. The views are therefore written one corner a
session, and without driving cells, so that they also hold with another
writer.

6.4 Constraints
---------------

The mode constraints of the block take each port budget from the mean clock
arrival at the registers, which the sign-off helper finds on the layout at
read time. The hand-off copies stand alone. In each, the register clock pin
that the helper chose for each clock is written out, together with its late
and early arrival, and the clocks are set propagated, as the helper did. A
copy therefore holds for its layout and corner only, and it needs the routed
netlist, since the references are registers inside the block. The registers
were chosen with the flow's parasitics read before the constraints. On run
p18 the midpoint of each reference register's late and early arrival lies
within 2.2 ps of the mean arrival that sign-off reports with its own
extraction (section 3.3).

A copy with a plain delay in place of each reference register does not give
the same slacks. It loses the common-path credit between the reference
register and the registers at the outputs, which was 37.7 ps on the AHB-Lite
outputs at SS when it was tried on run p13.

6.5 Parasitics
--------------

The SPEF files are the flow's extraction of the routed layout with the kit's
extraction rules. Sign-off uses one set of RC rules for both corners, so
``sse_SS.spef`` and ``sse_FF.spef`` hold the same parasitics. Sign-off extracts
again with the same rules in its own extractor, which found 132.0 pF of wire
capacitance on run p18 against 143.4 pF in the hand-off files, 8.0% less. The views and
the constraints are written from the hand-off files, so they agree with each
other and are slightly pessimistic against sign-off's timing.

6.6 Checks
----------

Each view was checked as given in the following table.

========  ==========================  ==================================  ========================
View      Checked against             Criterion                           Result, run p18
========  ==========================  ==================================  ========================
GDS       the GDS that sign-off's     same SHA-256                        equal
          drc and lvs read
LEF       the routed DEF and the      each signal pin's layer and shape,  0 faults
          bump feed points of         the pins per edge and layer, one
          sign-off's power file       M9 port a bump on the DEF's
                                      straps, every feed point under a
                                      pin of its net, obstructions on M1
                                      to M9
Liberty   flat timing of the routed   setup and hold at 316 inputs and    largest port difference
          netlist with its SPEF at    the latest and earliest             0.75 ps at SS and 0.59
          the same corner and under   clock-to-output at 102 outputs,     ps at FF, minimum period
          the same constraints        for each clock, within 5 ps, and    of ``clk`` 0.004 ps (SS)
                                      each clock's minimum period within  and 0.16 ps (FF) above
                                      10 ps                               the flat one
chains    the delivered netlist       the chain check of ``make           32 chains, 14,942
                                      chain-check``                       flip-flops, passes
netlist   the RTL                     equivalence proof (``make           proved
                                      equivalence``)
SDC       the mode constraints as     setup and hold slack of every port  0.000 ps worst
          read with the sign-off      within 1 ps                         difference in all six
          helper, same layout and                                         files
          corner
SPEF      nothing beyond its use in                                       not checked
          the checks above
========  ==========================  ==================================  ========================

The Liberty check times the flat design and the view in two sessions, with
every clocked port's delay at 0 and no clock uncertainty, so that a slack
reads as a time at the port. On run p13 the view's minimum period of ``clk``
stood 3 to 5 ps above the timer's figure on the flat design, for a reason
that was not found. On run p18 the two agree within 0.2 ps, and the periods
keep their own tolerance of 10 ps. Each check was seen to fail on a bad input, as
recorded with the project's other checks.

6.7 Estimates
-------------

The SRAM macros have typical views only, which the constraints derate by 10%
at both corners, so every arc through an SRAM is an estimate. None of the
836 worst port paths of the Liberty check on run p18 starts or ends at an
SRAM at either corner, so no port figure of the views rests on them. The SRAM clock pins'
capacitance, which also comes from the typical views, loads the clock trees,
so the clock tree paths of the views are estimates to that extent.

7 Power and IR drop
===================

7.1 Bumps
---------

The block is fed from one bump array over its whole area, at a 50 um pitch
starting 25 um from the die's southwest corner, with VDD and VSS alternating
in a checkerboard. The bump at (25 + 50i, 25 + 50j) um is VDD where i + j is
even and VSS where it is odd. The die of run p18 holds 7 columns and 5 rows,
as given in the following table.

=========  =====  =====  =====  =====  =====  =====  =====
y (um)     x 25   x 75   x 125  x 175  x 225  x 275  x 325
=========  =====  =====  =====  =====  =====  =====  =====
225        VDD    VSS    VDD    VSS    VDD    VSS    VDD
175        VSS    VDD    VSS    VDD    VSS    VDD    VSS
125        VDD    VSS    VDD    VSS    VDD    VSS    VDD
75         VSS    VDD    VSS    VDD    VSS    VDD    VSS
25         VDD    VSS    VDD    VSS    VDD    VSS    VDD
=========  =====  =====  =====  =====  =====  =====  =====

That is 18 VDD and 17 VSS bumps. Each pad, taken as 20 um across, joins every
M9 strap of its net under it, at points 4 um apart along the strap. These
are the feed points of the IR analysis, 285 for VDD and 255 for VSS (run p18),
and the floorplan stage writes them for every layout. The chip's bump plan
must place the bumps there.

7.2 Static IR drop
------------------

The specification allows a static drop of 3% per rail at 1.25 times the
power, which is 2.4% at the power of the case itself. The drop is measured
from the block's bumps to its cells. The chip's own drop, from the supply to
those bumps, adds to it, so the chip's IR budget must hold the sum of the two
levels. The two cases of run p18 are given in the following table. Power and
drop are at the case's own power, and the drop at 1.25 times it is scaled
linearly.

==========  ======  ==========  =========  ========  ===========  ============  =====================
Case        Rail    Power (mW)  Drop (mV)  Drop (%)  At 1.25 x    Share of 3%   Worst cell at (um)
==========  ======  ==========  =========  ========  ===========  ============  =====================
func        VDD     199.3       8.59       1.23      1.53%        51%           (74.5, 219.5)
func        VSS     199.3       8.45       1.21      1.51%        50%           (29.6, 239.2)
shift       VDD     14.1        1.19       0.17      0.21%        7%            (75.0, 155.2)
shift       VSS     14.1        1.20       0.17      0.21%        7%            (120.5, 150.7)
==========  ======  ==========  =========  ========  ===========  ============  =====================

The functional rows come from sign-off's ir check, with the power of its power
check, and the shift rows from the shift IR script (``make ir-shift``), with
the activity of the shift simulation. Both cases use the same feed points.
The functional drop sets the grid. Its worst cells stand near the north edge,
the VSS one beyond the last bump row. Where the chip holds one 3% budget per
rail for both levels, the block's functional drop leaves 1.47% of it on VDD
and 1.49% on VSS for the chip's drop up to the bumps, at 1.25 times the
power. The functional power, and with it the functional drop, counts the
SRAMs at more than the specification's figures (section 7.4).

7.3 SRAM power states
---------------------

The SRAM macros have no power-down or retention state. Each is powered from
the block's mesh at all times and is either enabled or disabled by its chip
enable, as given in the following table.

==========  ====================================  ===========================================
State       When                                  Power counted
==========  ====================================  ===========================================
enabled     func and capture, at the owner's      3 mW for each 256x128, 2048x39 and 256x256
            accesses                              macro and 1.5 mW for each 256x64 macro
                                                  (72 mW in all), and sign-off adds the
                                                  power that the Liberty views state
disabled    shift, forced by ``scan_en`` at 1     0.2 mW each, 5.4 mW in all
==========  ====================================  ===========================================

The macros keep their contents in both states. Reset does not clear them.

7.4 Power in each mode
----------------------

The power of each mode is given in the following table.

=======  ===========  ===================  ==========  ==========================================
Mode     Total (mW)   Standard cells (mW)  SRAMs (mW)  Source
=======  ===========  ===================  ==========  ==========================================
func     199.3        42.9                 156.4       sign-off power check, run p18, bench run
                                                       ``test=workload`` at TT
shift    14.1         8.7                  5.4         shift IR script, run p18, shift simulation
                                                       of the routed netlist at TT
capture  n/a          n/a                  n/a         not measured
=======  ===========  ===================  ==========  ==========================================

In func the standard cells split into 19.3 mW sequential, 14.9 mW
combinational and 8.8 mW clock, and in shift into 3.2, 4.4 and 1.1 mW.

Sign-off's SRAM power is not the specification's 72 mW. Sign-off counts for
each SRAM the power that its Liberty view states and adds to it the power
configured for its macro in the sign-off limits (``power.macro_mw``, 3 mW for
each 256x128, 2048x39 and 256x256 macro and 1.5 mW for each 256x64 macro),
which are the specification's own figures. Its 156.4 mW therefore holds the
72 mW of the specification and 84.4 mW from the Liberty views on top, and
the functional total and drop count more SRAM power than the specification
assigns. The shift script counts 0.2 mW for each disabled SRAM alone.

The functional activity comes from a simulation without cell delays, so glitch
power is left out. The SRAM views are typical only, so the SRAM power, the
functional total and both IR cases are estimates.

8 Release 2.0
=============

Release 2.0 is the 1.25 GHz grade of the block, built as the level
``sse_1g25`` with release 1.1's function (Sound-speed estimator
specification, section 9). It is a drop-in for release 1.0. The die, the
pins, their order and windows and the bump array are the same, so the
chip's floorplan and bump plan do not change. The fabric clock, the test
protocol of section 5 and the port budgets of section 2.2 are also
unchanged, except that the 0.9 ns bounds on ``rst_n``, ``scan_in`` and
``scan_out`` become 0.8 ns. What changes for the chip is given in the
following table.

==========================  ==========================  ==========================
Item                        Releases 1.0 and 1.1        Release 2.0
==========================  ==========================  ==========================
``clk`` period at SS        901 ps (1.11 GHz)           800 ps (1.25 GHz)
``rst_n`` minimum           17 core cycles (15.3 ns)    18 core cycles (14.4 ns)
``hresetn`` minimum         5 fabric cycles             5 fabric cycles
Bounds in func              0.9 ns                      0.8 ns
Active SRAM in the IR case  3 mW, 1.5 mW (256x64)       3.4 mW, 1.7 mW (256x64)
==========================  ==========================  ==========================

The bounds in func are those of ``rst_n``, ``scan_in``, ``scan_out`` and the
crossings. The SRAM figures are the specification's scaled with the clock,
and the block's functional IR case counts the SRAMs at them. The ``rst_n``
minimum of 18 core cycles holds only for the layout's short crossing delays,
and at the 0.8 ns bound it is 20 core cycles (section 4).

The grade changes no register, so ``ID`` reads 0x55E0_0802 in release 1.1
and in release 2.0 alike, and software cannot tell the grades apart by it
(section 9).

The base layers hold spare cells for a fix in metal alone. The spare
flip-flops are stitched into the scan chains, and the chain definitions of
the hand-off include them. The hand-off also lists every spare cell with its
type and position, and each spare flip-flop with its chain position.

The figures of the grade's layout, its timing, clock trees, IR drop and
hand-off views, are given in the runs records.

9 Release 2.1
=============

Release 2.1 is a metal-only ECO of release 2.0, built as the level
``sse_1g25_m1`` (Sound-speed estimator specification, section 10). It holds
the core reset three core cycles longer, so that a reset controller built
for release 1.0, which counts 17 core cycles, resets it completely at
800 ps, and it gives ``ID`` a field for the speed grade. The die, the pins,
their order and positions, the base layers and the clock tree are release
2.0's, and only metal and via layers differ. The hand-off lists the layers
whose masks must be made again. What changes for the chip is given in the
following table.

==================================  ==============================  ==============================
Item                                Release 2.0                     Release 2.1
==================================  ==============================  ==============================
``rst_n`` minimum                   18 core cycles (14.4 ns),       17 core cycles (13.6 ns)
                                    20 at the crossing bound
``hresetn`` minimum                 5 fabric cycles                 5 fabric cycles
Stream pins fall at                 ``clk`` edge 3 after ``rst_n``  ``clk`` edge 4 after ``rst_n``
                                    falls                           falls
Stream pins can rise from           ``clk`` edge 4 after ``rst_n``  ``clk`` edge 8 after ``rst_n``
                                    rises                           rises
First OKAY after ``rst_n`` rises    at about ``hclk`` edge 10 to    at ``hclk`` edge 9 to 13, for
                                    12 (measured at 901 ps)         an address phase at edge 4 to 7
``ID``                              0x55E0_0802                     0x55E0_0813
``SOLVE`` reset, LANES other        0x001E_0908 (ITERATIONS 8)      ITERATIONS of the specification's
than 8                                                              table, 0x001E_091C at 3 lanes
Shift and capture SDC               ``test_mode`` held at 1         clock mux selects held at the
                                                                    shift clocks, ``test_mode`` timed
==================================  ==============================  ==============================

From release 2.1, bits [7:4] of ``ID`` hold the speed grade (0 at 1.11 GHz,
1 at 1.25 GHz) and bits [3:0] the function revision. Earlier releases hold a
single version number in bits [7:0], which reads as grade 0. The value of
``ID`` in each release is given in the following table, for 8 lanes.

=========  ==========  =============  ===========  ==============
Release    ``clk``     ``ID``         [7:4] grade  [3:0] revision
=========  ==========  =============  ===========  ==============
1.0        901 ps      0x55E0_0801    0            1
1.1        901 ps      0x55E0_0802    0            2
2.0        800 ps      0x55E0_0802    0            2
2.1        800 ps      0x55E0_0813    1            3
=========  ==========  =============  ===========  ==============

Software reads the revision in bits [3:0] first. Revision 1 is release 1.0,
and revision 3 is release 2.1, whose bits [7:4] give the grade. Revision 2 is
release 1.1 or release 2.0, which ``ID`` cannot tell apart, so software that
must know the grade of such a part takes it from outside the block.

The figures of release 2.1's layout and hand-off views are given in the runs
records.

.. ----------------------------------------------------------------------------
.. handoff.rst : hand-off views and their checks
.. ----------------------------------------------------------------------------

Hand-off views of release 1.0 (run p18)
=======================================

The release views were built by ``make handoff`` in a clean checkout of
commit 06f7f00, right after ``make signoff`` had built run p18 there from an
empty build folder. No stage was built again. The target took 135 s, and
every check of it passed. The folder ``build/sse/handoff`` holds the files of
the following table.

==================================  ============  ================================================
File                                Bytes         Check
==================================  ============  ================================================
``sse.gds``                         190,800,008   the GDS that sign-off's drc and lvs judged
``sse.lef``                         83,931        492 signal pins, 0 faults; VDD 18 bumps and 285
                                                  feed points, VSS 17 bumps and 255 feed points
``sse_SS.lib``, ``sse_FF.lib``      1,276,646,    838 figures each, none beyond 5 ps of flat
                                    1,291,644     timing (10 ps for a period)
``sse.v``, ``sse.chains``           48,097,958,   chain check: 32 chains, 14,942 scan flip-flops,
                                    824,434       lengths 466 to 467
``sse_SS.spef``, ``sse_FF.spef``    128,259,152   the flow's extraction, one file for both corners
six SDC files, a mode and corner    5,007 to      905, 974 and 976 port slacks, worst difference
                                    6,740         0.000 ps
==================================  ============  ================================================

The largest differences between the Liberty views and flat timing, view
minus flat, were these::

    SS  fabric_clk latest   0.748 ps  hrdata[28]    core_clk latest   0.561 ps  m_axis_tlast
        fabric_clk setup    0.608 ps  haddr[9]      core_clk period   0.004 ps  clk
    FF  fabric_clk latest   0.587 ps  hrdata[26]    core_clk latest   0.548 ps  m_axis_tvalid
        fabric_clk setup    0.356 ps  haddr[9]      core_clk period   0.163 ps  clk

The 3 to 5 ps gap on the period of ``clk`` that the views of run p13 showed
is gone on this layout; its cause was not found. ``SHA256SUMS`` in the folder
gives the files' digests.

Hand-off views of run p13
=========================

The views for chip integration were built from the routed database of run
p13 by ``make handoff LEVEL=build/p13``, with the scripts of the commit that
adds this file. Every session of the router ran on four threads with one
corner loaded, one session at a time. The whole target took 2 min 27 s, in
19 sessions, and every check of it passed.

1 Stages left as they were
--------------------------

The stage stamps of ``build/p13`` match the committed stage inputs. The
working tree of the run also held uncommitted changes to the stage scripts
and to the flow's make file (new cell abstracts for the layout stages and
other clock settings), which make takes as new inputs of every stage from
the floorplan on. So that no stage of p13 was built again, the run named the
final DEF and GDS as old files::

    make handoff LEVEL=build/p13 -o build/p13/final/sse.def -o build/p13/final/sse.gds

The hand-off scripts read none of the changed settings. With the committed
files the stamps match, so no stage would be due, but the command was not
run without ``-o``.

2 Files
-------

``make handoff`` wrote the files listed in the following table into
``build/p13/handoff/``, with ``SHA256SUMS`` over them and the checks' logs in
``logs/``.

==================  ===========  ==============================================
File                Bytes        Content
==================  ===========  ==============================================
``sse.gds``         189,356,902  routed, merged GDS, SHA-256 bb125678...
``sse.lef``         83,931       abstract with 492 signal pins, 35 supply ports
``sse_SS.lib``      1,221,216    Liberty view at SS
``sse_FF.lib``      1,255,891    Liberty view at FF
``sse.v``           48,091,875   routed netlist
``sse.chains``      824,434      32 chain definitions
``sse_SS.spef``     128,521,449  parasitics, SS
``sse_FF.spef``     128,521,449  parasitics, FF, the same file as at SS
``func_SS.sdc``     6,720        func at SS, stand-alone
``func_FF.sdc``     6,714        func at FF, stand-alone
``shift_SS.sdc``    6,625        shift at SS, stand-alone
``shift_FF.sdc``    6,629        shift at FF, stand-alone
``capture_SS.sdc``  5,027        capture at SS, stand-alone
``capture_FF.sdc``  5,031        capture at FF, stand-alone
``SHA256SUMS``      1,083        checksums of the files above
==================  ===========  ==============================================

The GDS's SHA-256 equals the one that sign-off recorded for
``build/p13/final/sse.gds`` in the whole run on p13 (Sign-off excerpts), so
it is the file that drc and lvs judged.

3 Abstract
----------

The abstract check read the LEF against the routed DEF and
``signoff/sse.power.toml``::

    Signal pins by edge and layer:
      edge     layer    DEF   LEF
      north    M5       260   260
      south    M5       191   191
      west     M4        41    41
    Supply pins:
      net  bumps ports shapes points covered
      VDD     18    18     57    285     285
      VSS     17    17     51    255     255
    lef build/p13/handoff/sse.lef: 492 signal pins, 0 faults

The router's own abstract gives each supply one pin over its whole M9
straps. The abstract script replaces those with one port a bump, holding the
straps under the bump's pad, before the abstract is written.

4 Liberty against flat timing
-----------------------------

Each view was timed as a black box in a wrapper netlist and compared with
the flat routed design and its SPEF at the same corner, under the view's own
constraints with the port delays at 0 and no clock uncertainty. The
following table gives, for each corner, clock and figure, the number of
ports, the range of the flat figure and the largest difference of the view
from it. The tolerance is 5 ps, and 10 ps for the minimum periods below.

======  ==============  =========  =====  =====================  ==========
Corner  Clock           Figure     Ports  Flat range (ps)        Largest
                                                                 diff. (ps)
======  ==============  =========  =====  =====================  ==========
SS      ``core_clk``    setup      260    -44.1 to 146.9         0.005
SS      ``core_clk``    hold       260    65.8 to 161.6          0.005
SS      ``core_clk``    latest     67     424.4 to 567.4         0.422
SS      ``core_clk``    earliest   67     356.9 to 482.6         0.262
SS      ``fabric_clk``  setup      56     -84.1 to 262.8         0.345
SS      ``fabric_clk``  hold       56     74.9 to 199.7          0.005
SS      ``fabric_clk``  latest     35     513.1 to 599.9         0.410
SS      ``fabric_clk``  earliest   35     435.4 to 506.6         0.454
FF      ``core_clk``    setup      260    -71.7 to 57.2          0.005
FF      ``core_clk``    hold       260    99.7 to 128.9          0.005
FF      ``core_clk``    latest     67     244.3 to 340.0         0.355
FF      ``core_clk``    earliest   67     210.1 to 293.9         0.262
FF      ``fabric_clk``  setup      56     -68.4 to 112.7         0.157
FF      ``fabric_clk``  hold       56     82.0 to 139.0          0.005
FF      ``fabric_clk``  latest     35     287.8 to 323.3         0.318
FF      ``fabric_clk``  earliest   35     250.7 to 281.6         0.260
======  ==============  =========  =====  =====================  ==========

Each view's minimum period was compared with the timer's minimum period of
the clock on the flat design, with the clock uncertainty of the constraints,
as given in the following table (ps).

======  ==============  ==========  =========  ==========
Corner  Clock           Flat        View       Difference
======  ==============  ==========  =========  ==========
SS      ``core_clk``    876.320     881.183    4.863
SS      ``fabric_clk``  1051.000    1051.003   0.003
FF      ``core_clk``    541.090     544.587    3.497
FF      ``fabric_clk``  543.190     543.191    0.001
======  ==============  ==========  =========  ==========

The flat figure of ``core_clk`` is set by a lane's product register, at
+24.7 ps of setup slack at SS. No register, SRAM or gating path of the flat
design explains the view's higher figure, and taking the crossing and
``scan_out`` exceptions off the flat constraints leaves it at 876.32 ps. The
cause is open, so the periods have a wider tolerance than the port figures.

Setup and hold are times at the input pin against the clock at its pin, and
the latest and earliest figures are clock-to-output. The 260 core inputs are
the beamformer stream and ``m_axis_tready``, and the 56 fabric inputs the
AHB-Lite inputs without ``htrans[0]``, which nothing reads. The largest setup
time is at ``m_axis_tready`` and at ``haddr[10]``, and the latest output is
``s_axis_tready`` and ``hrdata[24]`` at SS. None of the worst paths starts or
ends at an SRAM, so none of these figures is an estimate by the SRAMs' timing.

The first comparison, with the derates taken off the view's session, read
the clock-to-output figures 20 to 28 ps short at the latest and long at the
earliest, while setup and hold agreed. The view's delay arcs are nominal and
its checks derated, so the view's session now keeps the 5% derates of the
constraints, as the chip will.

A view written with the port driving cells is byte for byte the one written
without them, so that bad input cannot fail the check with this router. A
session with both corners loaded stops with an error until the view names its
corner. Written so, the FF view has the FF port arcs, but the minimum periods
of SS (881.2 ps for ``clk`` and 1051.0 ps for ``hclk``), which the check
finds 340.1 and 507.8 ps off. The check was also seen to fail on a view
written without the derates and on the SS view timed at FF (Own checks).

5 Constraints
-------------

Each of the six stand-alone copies was read in its own session and its port
slacks compared with those of the original, read with the sign-off helper on
the same layout and corner::

    sdc func_SS.sdc SS: 905 port slacks compared, worst difference 0.000 ps, 0 beyond 1 ps
    sdc func_FF.sdc FF: 905 port slacks compared, worst difference 0.000 ps, 0 beyond 1 ps
    sdc shift_SS.sdc SS: 974 port slacks compared, worst difference 0.000 ps, 0 beyond 1 ps
    sdc shift_FF.sdc FF: 974 port slacks compared, worst difference 0.000 ps, 0 beyond 1 ps
    sdc capture_SS.sdc SS: 976 port slacks compared, worst difference 0.000 ps, 0 beyond 1 ps
    sdc capture_FF.sdc FF: 976 port slacks compared, worst difference 0.000 ps, 0 beyond 1 ps

A first resolution wrote each reference as a number, the reference
register's late arrival added to the input budgets and its early arrival
taken off the output budgets. It failed the check with 70 port slacks of 905
beyond 1 ps in func at SS, all at the AHB-Lite outputs and 37.7 ps off. A
reference register shares its clock path with the output registers, and the
timer credits the common path's derate back, which a number cannot carry.
The copies therefore name the reference registers.

The midpoint of each reference register's late and early arrival is within
2.8 ps of the mean arrival that sign-off reports for the clock, as given in
the following table (ps). Sign-off reads its own extraction with its own
timer.

==========  ==============  =========  ============  ==========
Mode        Clock           Corner     Hand-off      Sign-off
==========  ==============  =========  ============  ==========
func        ``core_clk``    SS         267.7         266.9
func        ``fabric_clk``  SS         258.0         258.7
func        ``core_clk``    FF         180.9         180.8
func        ``fabric_clk``  FF         167.3         168.1
shift       ``shift_clk0``  SS         250.0         252.4
shift       ``shift_clk2``  SS         272.6         269.8
shift       ``shift_clk0``  FF         164.6         167.0
shift       ``shift_clk2``  FF         185.3         183.8
==========  ==============  =========  ============  ==========

The other shift clocks lie within 1.0 ps, and capture has the same registers
as shift.

6 Netlist, chains and parasitics
--------------------------------

The chain check ran on the delivered netlist and chain file::

    chain check: 32 chains, 14942 scan flip-flops, lengths 466 to 467
    chain check: PASS

The chain file holds every item that a pattern generator needs for each
chain: scan input and output ports, group, shift clock, length, the
flip-flops in shift order and the parity of each, so the flow's file is
delivered as it is.

The SPEF files are the flow's extraction. Its wire capacitance is 141.8 pF,
against 130.3 pF in sign-off's own extraction with the same rules.

7 Not checked
-------------

* The abstract in a chip-level route.
* The views in shift and capture, which the Liberty views do not model, and
  the arcs of ``rst_n``, ``scan_in`` and ``scan_out``.
* The hand-off SPEF against sign-off's extraction beyond the total
  capacitance.

Release 1.1, run e03
--------------------

The views of release 1.1 were written from the ECO layout of run e03 with
the hand-off targets of release 1.0 (``make realign-handoff``, which runs
``make handoff`` on the ECO's folder). Every check passed: the Liberty views
against flat timing at 838 figures a corner with none beyond 5 ps, the LEF
against the DEF and the bump feed points with 492 signal pins and no fault,
and the stand-alone constraints against the originals at 905 to 976 port
slacks a file with a worst difference of 0.000 ps. The chains file holds 32
chains of 465 to 468 flip-flops. The views of run e01 passed the same checks.
Release 1.1 is not signed off, so these views are delivered with that
status.

Release 2.0, run g09
--------------------

``make grade-handoff`` wrote release 2.0's views from run g09 into
``build/sse_1g25/handoff/``, with every check passing. Its abstract equals release 1.0's in size, pins, pin shapes and
order (``scripts/compare_lef.py``), its functional constraints clock
``core_clk`` at 800 ps, and the spare-cell list gives each spare's master,
position and orientation, and a spare flip-flop's chain and position:

.. code-block:: text

   lef: 363.204 x 243.54 um, 494 pins, 600 shapes against build/sse/handoff/sse.lef
   supply pins: VDD 18 bumps, 57 shapes, 285 feed points
   supply pins: VSS 17 bumps, 51 shapes, 255 feed points
   chain check: 32 chains, 15348 scan flip-flops, lengths 479 to 480
   sdc func_SS.sdc SS: 905 port slacks compared, worst difference 0.000 ps, 0 beyond 1 ps
   sdc capture_FF.sdc FF: 976 port slacks compared, worst difference 0.000 ps, 0 beyond 1 ps
   spare list: 936 cells in 24 groups, 816 spares placed (24 flip-flops in chains), 120 tie cells

The Liberty views of both corners matched flat timing within the checks'
tolerances. The views of run g07, written the same way, differed from these
by g09's two hold buffers on ``scan_en``'s path to an SRAM enable.

The following table gives the files and their sizes.

==================  ===============  ============================================
File                Bytes            Content
==================  ===============  ============================================
``sse.gds``         195,073,656      routed layout with fillers
``sse.lef``         83,931           abstract, release 1.0's pins and supply pins
``sse_SS.lib``      1,304,710        timing view at SS
``sse_FF.lib``      1,311,523        timing view at FF
``sse.v``           47,858,662       routed netlist
``sse.chains``      851,188          scan chains, spare flip-flops included
``sse_SS.spef``     130,559,216      parasitics
``sse_FF.spef``     130,559,216      parasitics
``*.sdc``           5,032 to 6,771   constraints of each mode and corner
``sse.spares``      79,842           spare cells
==================  ===============  ============================================

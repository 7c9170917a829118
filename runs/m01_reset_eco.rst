.. ----------------------------------------------------------------------------
.. m01_reset_eco.rst : the reset ECO of release 2.1
.. ----------------------------------------------------------------------------

m01 to m03: reset ECO on release 2.0
====================================

Release 2.1 holds the core reset three core cycles past the synchronizer's
release and reads ``ID`` 0x55E0_0813 (Sound-speed estimator specification,
section 10). It is made in metal alone on release 2.0's routed layout, run
g09 as ``make grade-gds`` rebuilds it, with eleven of release 2.0's spare
cells. Runs m01 to m03 are the layouts of the ECO from the stages of
``mk/m1.mk``. The figures below come from the workspace at the commits
named, on the flow's own extraction unless sign-off is named.

1 Changed logic and the mapping
-------------------------------

Synthesis of the patched RTL gave 15,328 registers, the four new ones
(``u_reset_sync.reset_delay[0]`` to ``[2]`` and ``u_reset_sync.running``)
beside release 2.0's 15,324. Its netlist serves as the reference of the
equivalence proofs and as sign-off's ``files.synth``; it is not placed, since
a metal-only fix cannot take its cells. The changed logic was mapped by hand
onto spares, in the committed table ``eco/m1/mapping.txt``, which names every
spare, what it becomes, the reason for the choice, and every pin it connects.

The reset stretch takes the spare flip-flops of the four groups nearest the
reset tree's root inverter (``rebuffer6589`` at (185.3, 32.9) um). For the
two ``ID`` bits no single net of release 2.0's netlist carries the decode of
an ``ID`` read. A search by random simulation of release 2.0's layout
netlist, with the AHB-Lite inputs and the slave's state biased towards a
word read of address 0, found that the AND of two existing nets (the outputs
of ``_137309_`` and ``_144209_``) equals it on all 16,384 patterns; the
equivalence proofs below confirm it. Each of the two bits takes a spare
AO32x1 that ORs that selection, with ``hresetn`` high, into the old next
state.

The following table gives the spares used.

========================  ==============================  ======================================
Spare                     Becomes                         Reason
========================  ==============================  ======================================
``spare_c3r0_SDFHx1_0``   ``u_reset_sync.running``        23 um from the root inverter
``spare_c2r0_SDFHx1_0``   ``reset_delay[0]``              28 um from the synchronizer's last stage
``spare_c2r1_SDFHx1_0``   ``reset_delay[1]``              next nearest group
``spare_c3r1_SDFHx1_0``   ``reset_delay[2]``              61 um from the AND that reads it
``spare_c3r0_AND4x1_0``   next state of ``running``       beside ``running``
``spare_c3r0_INVx1_0``    ``released``                    beside the AND
``spare_c2r0_INVx1_0``    ``reset_delay[0]`` to ``[1]``   QN only, so the polarity is restored
``spare_c2r1_INVx1_0``    ``reset_delay[1]`` to ``[2]``   as above
``spare_c2r1_BUFx4_0``    drive of ``reset_delay[1]``     slew of run m01
``spare_c3r0_AO32x1_0``   next state of ``hrdata[0]``     14 um from the register
``spare_c3r0_AO32x1_1``   next state of ``hrdata[4]``     as above
========================  ==============================  ======================================

2 Runs
------

The edit stage (``flow/m1/edit.tcl``) reads release 2.0's final database,
resolves every net of the table there before any pin moves, disconnects the
named pins (a spare input from its tie net), connects them and destroys the
wires of every net that gains or loses a pin. The route stage makes every
other routed net special, with its own shapes, routes the changed nets
around them (``flow/eco_held_route.tcl``) and splices their wiring back into
the edited layout (``scripts/def_splice.py``). Each run routed clean in its
first round and released no held net, in 18 s of detailed routing on 8
threads. The finish stage checks every cell against release 2.0's DEF
(master, place and orientation) and writes the views.

m01 (10 spares, 24 changed nets) met every path through a changed net, but
the finish stage's report listed four pins over the 320 ps slew limit, all
on the QN net of ``spare_c2r1_SDFHx1_0`` (472 ps): the SDFHx1 drove its
chain neighbour 57 um away and the AND 112 um away. m02 took a spare BUFx4
of the same group to drive the AND, and the slew report came out empty.

m02's hand-off chain check then failed on chain 5::

   MISS chain 5: scan_out[5] comes from spare_c3r0_SDFHx1_0 QN, not u_reset_sync.u_sync.stage[1]$_DFF_P_ QN

The synchronizer's last stage ends chain 5, and its QN reached
``scan_out[5]`` through the first three buffers of the reset tree, which the
ECO had handed to ``running``. m03 connects the branch to ``scan_out[5]``
(``rebuffer6525`` onward, which feeds nothing else) back to the synchronizer,
which adds one changed net. The chain check and the shift simulation then
passed. Run m03 is release 2.1's layout (commit 4c547b3).

The following table gives the flow's extraction of release 2.0 and of each
run, the functional and test constraints together (setup at SS, hold at FF).

=====================================  ===========  ===========  ===========  ===========
Figure                                 g09          m01          m02          m03
=====================================  ===========  ===========  ===========  ===========
Spares used                            0            10           11           11
Nets whose pins change                 0            24           25           26
Worst setup slack                      +0.6 ps      +0.6 ps      +0.6 ps      +0.6 ps
Worst hold slack                       +5.2 ps      +5.2 ps      +5.2 ps      +5.2 ps
Slew violations                        0            4            0            0
Cells added, removed, moved, resized   n/a          0            0            0
Router violations, unrouted nets       0, 0         0, 0         0, 0         0, 0
=====================================  ===========  ===========  ===========  ===========

3 Paths through the changed nets
--------------------------------

``make m1-paths`` reads the worst setup at SS and hold at FF through every
changed net in each mode, against 0 ps and the hold aim of 10 ps. Every
net of m03 passes in all three modes. The lowest figures are given in the
following table.

=================================  ==============================  ==========  ==========
Net                                Path                            Setup, SS   Hold, FF
=================================  ==============================  ==========  ==========
``spare_c3r0_SDFHx1_0_QN``         ``running`` to the reset tree   +29.5 ps    +41.3 ps
``_000433_``                       ``stage[1]`` to the delays      +530.5 ps   +18.7 ps
``m1_running_next``                the AND to ``running``          +283.3 ps   +44.3 ps
``m1_hrdata_next4``                ``ID`` bit 4                    +393.1 ps   +69.1 ps
=================================  ==============================  ==========  ==========

Given an aim of 20 ps instead, the script marked the net from ``stage[1]``
to the delays (18.8 ps) as a miss, and the make rule failed on its summary
line.

The reset tree's root lost 80 ps of setup slack (+110 ps from
``stage[1]``, an SDFHx4 with 4.6 fF on its QN, against +29.5 ps from the
SDFHx1 with 8.3 fF): its QN delay rose from 90 to 148 ps. No repair was
made, since the path meets its target; a spare BUFx4 of group c3r0 could
take the load if a later change needs the time.

4 Equivalence
-------------

A direct proof of m01's layout, with the used spares named as their
registers, against the patched RTL, on release 2.0's synthesis hints, ended
undecided (``no relation between the registers was found``): the hints name
release 2.0's gates, and the patched RTL's reset tree is new. The proof is
therefore made in two steps (``make m1-proof``): the new netlist against the
patched RTL on its own hints, and the layout against the new netlist with
the registers free. A paired proof of the second step ended undecided on 17
points, the scan inputs fed by release 2.0's 20 unused spare flip-flops,
which the new netlist lacks. Both steps of m03 ended EQUIVALENT, in the
workspace and in the clean checkout. On a copy of m03's named netlist whose
AO32x1 for ``hrdata[4]`` takes its A1 input from the other decode net, the
second step ended ``NOT-EQUIVALENT (exit 1)``. Sign-off's own equiv and rtl
checks, which compare the layout with the new netlist and with the RTL,
passed without the renamed copy.

5 Masks
-------

``make m1-masks`` compares release 2.0's GDS with m03's layer by layer
(``scripts/mask_layers.py``). Only metal and via layers differ, so these
masks are to be made again: M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6
and M7. No base layer differs. The 26 nets of m03 hold 770 um of wire
(57 um on M2, 63 on M3, 195 on M4, 185 on M5, 207 on M6 and 60 on M7), and
the global route wrote no congestion report. On a copy of m03's GDS with one INVx1 moved
by 54 nm, the script failed::

   base layers that differ: 1/0, 1/251, 2/0, 3/251, 7/0, 10/0, 11/0, 12/0, 13/0, 16/0, 17/0, 88/0, 100/0
   mask layers: FAIL, base layers differ

6 Sign-off
----------

The sign-off of m03 in a clean checkout of commit 9876e18 passed every check
but the record, which needs a recorded row for the new level; its report is
in ``signoff.rst``, with the recorded run that wrote the row. Its figures
equal run g09's within 0.5 ps of slack.

7 Not done
----------

The route stage did not keep the change to fewer layers: the router took
the 26 nets up to M7, so 13 masks change. A route held to the lower layers
would leave the upper masks as they are; it was not tried, since the
route stage is release 1.1's and routes on every signal layer.

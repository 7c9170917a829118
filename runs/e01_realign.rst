.. ----------------------------------------------------------------------------
.. e01_realign.rst : the realignment ECO of release 1.1
.. ----------------------------------------------------------------------------

e01: realignment ECO on release 1.0
===================================

Release 1.1 changes the writer so that it realigns to ``s_axis_tuser`` after
a beat out of place (Sound-speed estimator interfaces, section 2), and sets
the version field of ``ID`` to 0x02. The change was made as an ECO on release
1.0's routed database, with the RTL, testbench and model changes as patches
in ``eco/realign/``. Run e01 is the first layout of the ECO, from the
stages of ``mk/eco.mk`` at commit 6502cbf.

1 Changed cones
---------------

Synthesis of the patched RTL gave 78,090 cells and 14,940 registers, against
78,192 and 14,942 for release 1.0. The cone search compared 33,185 roots
(flip-flop inputs, clock-gate enables, SRAM inputs and output ports). 11,234
of them had another shape in the new netlist, and random simulation of both
cones found 33 of those to differ in function. The proof of release 1.0's
netlist with the new cones against the new netlist then named two more,
``u_ahb.hrdata[0]`` and ``u_ahb.hrdata[1]``, which read the ID constant, and a
second round proved the patched netlist equal to the new one.

The following table gives the patch that the search produced.

=====================================  ======
Item                                   Count
=====================================  ======
Changed roots                          35
Gates in the copied cones              137
Flip-flops added (``hunting``,
``misplaced``)                         2
Flip-flops removed (the registered
marker copies)                         4
Gates of the old cones swept           103
Nets with new pins                     123
=====================================  ======

2 Layout
--------

The edit stage reads the routed database of release 1.0, copies the cones
with names ``eco_*``, reconnects the 35 roots and places each new cell
beside the drivers of its inputs and the loads of its output, with every
start cell locked. The two new flip-flops became SDFH scan flip-flops,
stitched after their nearest chain neighbours (chain 20 after a crossbar
transport register, chain 13 after a lane register) and clocked from those
neighbours' leaf nets. The chains are 465 to 468 flip-flops long.

The first placement put the new cells at the centre of all the pins on
their nets, far from the stream pins' buffers, and the path from
``s_axis_tlast`` to ``u_writer.wr_valid`` missed by 458 ps on the flow's
extraction. Placing by drivers and loads and a setup repair on global routes,
with every start cell held ``dont_touch``, took the estimate from -285.6 ps to
+10.5 ps. The slew repair inserted 18 buffers, the setup repair inserted 91
and removed 12 and sized 156 new cells, and the edit stage ended with 236 new
cells. The routed repair added 2 hold buffers. No start cell was moved,
resized or removed by either repair.

The following table compares the flow's own extraction (``finish.tcl``,
the functional and test constraints together) before and after.

======================  ============  ============
Figure                  Release 1.0   e01
======================  ============  ============
Worst setup slack       +6.7 ps       +15.9 ps
Worst hold slack        +5.0 ps       +5.2 ps
Router violations       0             0
Unrouted nets           0             0
Cell area               57,065 um2    57,077 um2
======================  ============  ============

3 Against the ECO's targets
---------------------------

The targets were set in ``signoff/sse_realign.toml`` from the cones of a
first search, before the layout stage ran. The sign-off's frozen check gave
the following figures.

================  ==============  ======  ========
Figure            Target          e01     Verdict
================  ==============  ======  ========
Cells moved       0               0       met
Cells added       at most 220     238     missed
Cells removed     at most 160     107     met
Nets rerouted     at most 400     1,167   missed
================  ==============  ======  ========

The added cells are the 139 of the cones and 99 repair buffers, most of them
from the setup repair of the cones behind the stream pins. The search was first run on
an outdated copy of release 1.0's database, whose 145 cone cells set the
ceiling of 220. The routed nets are 123 with new pins and about 1,040 of
their neighbours, whose wires the detailed router moved to make room. Both
misses stand in ``signoff/pending``. Placing the cones of the stream pins
beside the writer's flip-flops before any repair, and holding the
neighbours' wires during the route, are the next attempts.

4 Sign-off
----------

The sign-off of run e01 (``runs/signoff.rst``) passed 29 checks and ended
open on the goals alone. The following table gives the worst slack at
sign-off.

========  ====================  ====================  ==========  ==========
Mode      Setup SS              Setup FF              Hold SS     Hold FF
========  ====================  ====================  ==========  ==========
func      +24.7 ps              +222.6 ps             +22.9 ps    +3.6 ps
shift     +1,347.4 ps           +1,731.9 ps           +22.9 ps    +3.6 ps
capture   +4,296.8 ps           +5,003.6 ps           +22.9 ps    +3.6 ps
========  ====================  ====================  ==========  ==========

The own scripts passed on the layout of run e01: the chain check, the shift
simulation, the four-state check on the patched RTL, the layout check, the
clock script at SS and FF in func and shift, the cell-share script, the
shift IR drop and the two-step proof. The hand-off views were written from
it with every check passing (``make handoff`` on ``build/realign_e1``).
The direct proof of the layout against the patched RTL ended undecided.

5 Second attempt, e02
---------------------

Run e02 drops the slew repair of the edit stage, whose 18 buffers the routed
repair found unneeded, and places a tie cell that the edit stage had left
unplaced. The setup repair on global routes then took the estimate from
-285.6 ps to +0.4 ps with 58 repair cells. The frozen check on e02 gave 197
cells added (within the ceiling of 220), 107 removed, 0 resized, 0 moved and
970 nets rerouted: 666 start nets whose wires changed, 86 of them touched by
the edit and 13 clock nets, with the new and removed nets. The sign-off's
frozen, placement, routing, slack and electrical checks passed on e02
(setup +17.0 ps at SS, hold +3.5 ps at FF); its whole sign-off has not been
run. The ceiling on nets rerouted stays missed. Holding the neighbours'
wires while the changed nets are routed is the next attempt.

6 Third attempt, e03
--------------------

In run e02 the detailed router moved the wires of about 570 start nets that
the edit had not touched, to make room for the changed ones. Neither
``dont_touch`` nor a fixed wire status holds a wire in place there. Run e03
(commit 2d15ebf) routes the changed nets in a session of their own
(``flow/eco_held_route.tcl``). Every net that kept its wiring through the
edit stage becomes a special net whose shapes are its wires, which the router
treats as fixed metal, and ``scripts/def_splice.py`` then copies the wiring of
the routed nets into the edited layout. The held nets keep their entries
exactly. A held net is released, and routed again, only where a new pin has
no access point or a violation cannot clear without it.

The route log of e03 gives the rounds below.

::

    eco held route: 100600 nets held, 330 nets to route
    eco held route: round 1, 1 nets released over 1 pins: _058070_
    eco held route: round 2, 34 violations
    eco held route: round 2, 9 nets released by the violations: ...
    eco held route: round 3, 15 violations
    eco held route: round 3, 6 nets released by the violations: ...
    eco held route: round 4, 0 violations
    eco held route: 346 nets routed, 16 of them released, 0 unrouted

The pin without access was the output of ``eco_134``, an inverter placed
under the M2 wires of six start nets. The 15 violations of round 3 were
end-of-line spacing and shorts on M2 between new nets beside the repair
buffers of the stream-pin cones. One held net within two tracks of each was
released.

The routed repair also changed. The flow's hold slack came out at 4.97 ps,
just under the 5 ps margin, and the repair then inserted 1,595 hold buffers
into the start's nets. The repair now keeps to the ECO's own cells and to the
nets that they touch, and it made no change in e03.

The following table compares the three attempts (the sign-off's frozen
check, and the flow's extraction for slack).

==========================  ========  ========  ========  ========
Figure                      Target    e01       e02       e03
==========================  ========  ========  ========  ========
Cells moved                 0         0         0         0
Cells added                 220       238       197       197
Cells removed               160       107       107       107
Cells resized               none      0         0         0
Nets rerouted               400       1,167     970       452
Setup slack, flow (ps)      met       +15.9     +6.6      +4.8
Hold slack, flow (ps)       met       +5.2      +5.0      +5.0
==========================  ========  ========  ========  ========

Of the 452 nets, 197 are new, 107 removed and 148 are start nets whose
wiring changed. Before the route, 133 start nets had lost their wires in the
edit stage: 130 whose pins changed (the 86 that the patch reconnects, and
start nets that gained an input of a new cone or of one of the 58 repair
cells), and three with the same pins as before, whose wires went with a
repair move that was taken back. The 16 released nets come on top. A net
whose pins change must be routed again, so the patch with its repair
reroutes at least 434 nets, and the ceiling of 400 cannot be met by the
route alone. The ceiling was set before the layout from 267 nets with
changed pins in the cones, without the new nets and those of the repair.
The miss stays in ``signoff/pending`` with the figure of e03, after three
attempts.

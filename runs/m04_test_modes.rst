.. ----------------------------------------------------------------------------
.. m04_test_modes.rst : release 2.1's test constraints and ITERATIONS reset
.. ----------------------------------------------------------------------------

m04: test-mode constraints and the ITERATIONS reset on m03
==========================================================

Run m04 is run m03's layout, unchanged, timed with release 2.1's own shift
and capture constraints and judged with the mended ``ITERATIONS`` reset
value. No cell, wire or mask changes. The figures below come from the
workspace at commit c20754b, on the layout that ``make m1-gds`` rebuilt from
committed files.

1 Test modes and the clock gates
--------------------------------

Release 2.0's ``shift.sdc`` and ``capture.sdc`` hold ``test_mode`` at 1 by
case analysis. The port drives the group and fabric clock muxes and the SE
pin of every clock gate (the crossbar's transport and operand gates of each
lane, the CORDIC's ring and queue gates: 18 ICGx3 and ICGx4). The kit's ICG
has only falling-edge arcs from CLK to GCLK, qualified by ENA and SE, and a
timer that follows them as written passes no rising edge through a gate
whose SE is constant 1. Plain OpenSTA then leaves the registers behind the
gates, and the scan links from them, untimed. Sign-off's timer and the
router's timer pass the edge.

Release 2.1's constraints (``constraints/m1/``) hold the mux selects
instead: B2 of each of the five AO22 muxes at 1 and A2 at 0, which is
what ``test_mode`` at 1 gives them. SE stays free, and ``test_mode`` is
timed as a 4 ns test input against ``shift_clk0``. Into the gates of groups
1 to 3 its setup check would land 2.5 ns after the reference, short of the
budget, so in shift it has a second cycle for setup with hold on the launch
edge, as the functional inputs have; the controller sets it before the
first shift and holds it.

The following table gives, for each mode, the unclocked register pins and
the unconstrained endpoints before and after the change, from
``scripts/test_clocks.tcl`` in plain OpenSTA on m03's netlist (equal at SS
and FF), and the slack checks that sign-off's timer made at FF
(``timing/MODE/FF/sta.tsv`` of two ``--only`` runs on the same layout).

==========  ==========================  ================  ====================  ==================
Mode        Constraints                 Unclocked pins    Unconstrained         Sign-off checks
                                                          endpoints             at FF
==========  ==========================  ================  ====================  ==================
shift       release 2.0, test_mode      0                 3,714 (3,710          67,848
                                                          registers, 4 ports)
shift       release 2.1, mux selects    0                 0                     67,884
capture     release 2.0, test_mode      0                 3,714 (3,710          98,598
                                                          registers, 4 ports)
capture     release 2.1, mux selects    0                 0                     98,634
==========  ==========================  ================  ====================  ==================

OpenSTA finds a clock on every register clock pin in both cases, so
``check_setup -no_clock`` reports none; the gated registers get only the
falling edge, on which none of them triggers, and their data and scan
inputs are left unconstrained. The four ports are scan outputs whose last
flip-flop sits behind a gate.

Sign-off timed the gated registers with release 2.0's constraints too. Its
36 new checks are the 18 gates' SE setup and hold from ``test_mode``, and
every other check and figure is unchanged. The scan link into
``u_cordic.item_entry[0][0]``, a flip-flop behind the CORDIC's queue gate,
for instance, had +27.7 ps of hold in shift at FF before and after. The
router's timer gave the same link +27.8 ps on the flow's extraction, and
``check_setup`` was clean there with both sets. Sign-off's figures for
shift and capture of releases 1.0 to 2.0 therefore include the gated
flip-flops, while their hand-off SDCs leave them untimed in a timer that
follows the gate's arcs as written. Sign-off's constraint check had nothing
to flag, since its timer gives every register its clock. No hold miss was
found, so no repair was made.

``make m1-test-clocks`` runs the script in both test modes at SS and FF and
fails on any unclocked register pin or unconstrained endpoint, or on a line
of the report that it cannot read. It failed on release 2.0's constraints,
on m03's netlist and on g09's::

   test_clocks shift.sdc SS: unclocked register pins 0, unconstrained endpoints 3714 (3710 registers, 4 ports)
   FAIL

and passes on release 2.1's (``0 ... 0 (0 registers, 0 ports)``). On g09's
netlist release 2.1's constraints pass too. Releases 1.0 and 1.1 were not
run.

The following table gives the lowest slack of the ``test_mode`` checks at
the gates, from sign-off's timer.

==========  ===============  ===============
Mode        Setup, SS        Hold, FF
==========  ===============  ===============
shift       +7,466.9 ps      +2,718.7 ps
capture     +4,966.9 ps      +215.4 ps
==========  ===============  ===============

The ECO's own path check (``make m1-paths``) on the new constraints passes
in every mode, with the same lowest figures as m03's. ``make m1-handoff``
wrote the shift and capture SDCs from them, and each, read again, gave the
original's port slacks within 0.000 ps (976 ports in shift, 978 in
capture). The script, run on the hand-off netlist with the hand-off
``shift_SS.sdc`` and ``capture_SS.sdc``, found no unclocked pin and no
unconstrained endpoint either.

2 ITERATIONS reset value
------------------------

The host interface held the reset value of ``ITERATIONS`` at 8, the 8-lane
figure, for every LANES. It is now computed from LANES in
``rtl/sse_cdc.sv`` by the specification's rule (section 4.9), in release
2.1's RTL patch, and so is the reference model's default. The crossing unit
bench now builds at LANES 3, 4, 8 and 10 and reads ``SOLVE`` after reset.
On the sources before the mend it failed::

   BENCH FAIL 132000 SOLVE after reset at LANES 3: got 001e0908, expected 001e091c
   lanes 3: FAIL, ID 55e00313, SOLVE 001e0908

and at 4 and 10 lanes alike, and passed at 8. After the mend every LANES
passes (0x001E_091C, 0x001E_0914, 0x001E_0908, 0x001E_0905).

At 8 lanes the value is unchanged, so m03's layout stands. ``make m1-proof``
proved the netlist synthesized from the mended RTL equal to that RTL, and
m03's layout, with the used spares named as their registers, equal to that
netlist: both steps ended EQUIVALENT.

3 Not done
----------

Releases 1.0 to 2.0 were not timed again: their constraints are held to
release 2.0's commit, and the table above shows that sign-off already timed
their gated registers. Their hand-off SDCs still hold ``test_mode``. The
shift-mode multicycle on ``test_mode`` runs from ``shift_clk0`` to the
clocks of groups 1 to 3, and rests on the test protocol of the interface
document (section 7). The shift simulation ties ``test_mode`` to 1 and
asserts nothing about it.

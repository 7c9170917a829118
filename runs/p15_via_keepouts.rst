.. ----------------------------------------------------------------------------
.. p15_via_keepouts.rst : V1 corner spacing and the V0 width marker
.. ----------------------------------------------------------------------------

p13 to p15: V1 cuts beside the cells' own
=========================================

The whole sign-off of run p13 failed its DRC deck on two rules that stock
blocks do not break. This record gives the cause, two runs that tried a
fix, and how the whole die was judged.

1 Report
--------

The deck ran on 185 of the die's 925 windows (``build/signoff/full``)::

    FAIL  drc  3 of 5 items passed
      fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
           the direction perpendicular to the M1 length' at (233.14, 177.52)
      fail rule/V1.S.2: 149 of 'Min. corner-to-corner spacing between two V1
           instances, both with a 5 nm M2 end-cap : 23nm' at (203.18, 130.62) ...

2 Diagnosis
-----------

Each of the 150 marker places was looked at in the merged GDS, with the
shapes of V0, M1, V1 and M2 within 80 nm listed by the cell that draws them.
All 149 V1.S.2 markers lie between a V1 cut of the router (a ``VIA12``) and a
V1 cut drawn inside a standard cell: 98 in ``SDFHx1``, 44 in ``FAx1``, 5 in
``SDFHx2`` and 2 in ``SDFHx3``. These cells carry V1 cuts and M2 of their own,
inside the pins ``D``, ``SE`` and ``SI`` and in their obstructions. At the first
marker the router's cut sits 18 nm below the corner of the flip-flop's
``SE`` cut, which the technology LEF allows (V1 spacing 0.018 um) and the deck
does not (23 nm between corners under M2 end caps). Stock blocks of the kit
have no scan flip-flops and few full adders, which is why they do not meet
this. 106 of the 150 markers also had router M1 wire within 50 nm, since
detailed routing then started at M1.

The V0.M1.AUX.3 marker lies where a router M1 wire of 18 nm runs along the
pin of an ``AO21x1`` over one of the cell's V0 cuts, so that the M1 over the
cut is wider than the cut.

3 Runs
------

To judge each idea over the whole die and not only in the sampled windows,
``scripts/via_proximity.py`` (``make via-proximity``) counts every router V1
cut within 23 nm of a V1 cut inside a cell, over the whole merged GDS. It is a
count of the cause, not the deck's rule, which also asks for the M2 end caps.

* p13r: p13's clock tree database routed again with signal routing from M2,
  as the kit's stock flow does (``route_layer_bottom``). With no M1 routing the
  router reaches every M1 pin by a cut straight on it, and the count rose from
  424 to 4,129. Routing from M2 alone does not cure the cause.
* p14: p13 with routing from M2 and the clock changes of
  ``p16_clock_closure.rst``: 4,109.
* p15: p14 with V1 keep-outs. ``flow/cell_lefs.py`` writes copies of the three
  cell LEFs into the build folder, in which every V1 cut that a cell draws, in
  a pin or not, is copied into the cell's obstructions grown by 5 nm on each
  side. The router holds its 18 nm cut spacing to these, so its own cuts stay
  23 nm from the cells'. The floorplan and placement stages read these copies,
  and later stages take the cells from the database. The GDS merge, the
  hand-off views and sign-off read the kit's files. Count: 0.

The following table gives the runs.

=====  ========================  ================  ===========  ============
Run    Signal routing from       V1 keep-outs      Count        Router DRC
=====  ========================  ================  ===========  ============
p13    M1                        no                424          0
p13r   M2                        no                4,129        0
p14    M2                        no                4,109        0
p15    M2                        yes               0            0
=====  ========================  ================  ===========  ============

The count was seen to fail on p13 (424, FAIL) and to pass on p15.

4 Sign-off
----------

The deck on p15 (``signoff run --only drc -D layout=build/p15``, 2,206 s on
eight jobs), in the same 185 windows, found neither rule. Its only failures
were the two pending rows, under which nothing failed any more::

    FAIL  drc          3 of 5 items passed, 2206 s
            fail pending/rule/V1.S.2: nothing fails under the pending row ...
            fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row ...
            note: 179621 markers lie in 14 rules that stock blocks break too

Both rows were removed. The V0 width marker went with the M1 routing: from
p14 on, detailed routing draws no M1 wire (1,720 um in p13, by
``report_wire_length -summary``).

The closing run's result is in ``signoff.rst``.

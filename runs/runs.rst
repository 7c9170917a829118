.. ----------------------------------------------------------------------------
.. runs.rst : table of layout runs
.. ----------------------------------------------------------------------------

Runs
====

Every run below is of the full design at LANES = 8, through the stage named,
at the 901 ps core clock. Up to p07, slack is at SS (0.63 V, 100 C) in
functional mode with scan flip-flops, clock gates, 5% derates, the 27 ps
setup uncertainty, ideal clocks and placement parasitics. The SRAMs have typical views only, so
every slack that ends at a macro pin is an estimate. Hold is read with ideal
clocks and no hold repair, which comes after the clock tree. Overflow and DRC
are counted from global and detailed routing, which no run has reached yet.
Area is the synthesized standard-cell and macro area from Liberty.

======  ===========================  =======  ========  ========  ==========  ========  =====  ==========  ============
Run     Change                       Stage    WNS (ps)  TNS (ps)  Hold (ps)   Overflow  DRC    Cells       Area (um2)
======  ===========================  =======  ========  ========  ==========  ========  =====  ==========  ============
p01     first full RTL               place    -392.6    -32,835   -6.5        n/a       n/a    79,894      53,728
p02     p01, fabric reset excluded   place    -290.8    -6,086    -6.5        n/a       n/a    81,328      53,847
p03     p02, setup repair in place   place    +7.2      0         -6.5        n/a       n/a    81,328      53,847
p04     committed constraints        place    +20.6     -392.6    -6.5        n/a       n/a    79,894      53,728
p05     fabric reset registered      place    +24.4     0         -6.5        n/a       n/a    79,408      53,564
p06     busy, rounding, solver regs  place    +27.9     0         -6.5        n/a       n/a    76,354      53,312
p07     clock gates                  place    +25.4     0         -6.5        n/a       n/a    78,525      53,410
p08     scan, trees, routing, GDS    GDS      +16.2     0         +5.0        0         0      78,100      53,373
p09     p08 from committed scripts   GDS      +15.0     0         +5.5        0         0      78,100      53,373
p10     clock gates not copied       GDS      +9.6      0         +5.1        0         0      78,100      53,373
p11     port nets, test hold         cts      stopped   n/a       n/a         n/a       n/a    78,100      53,373
p12     test SDC out of synthesis    GDS      +22.7     0         +6.5        0         0      78,192      53,375
p13     p12 again, clean folder      GDS      +22.7     0         +6.5        0         0      78,192      53,375
p13r    p13's tree, route from M2    GDS      +23.5     0         +5.7        0         0      78,192      53,375
p14     port buffers, tree means     GDS      +11.5     0         +6.0        0         0      78,192      53,375
p15     p14, V1 keep-outs            GDS      +9.6      0         +5.5        0         0      78,192      53,375
p16     p15, routed trees evened     GDS      +6.7      0         +5.0        0         0      78,192      53,375
p17     p16, fabric matched routed   GDS      +6.7      0         +5.0        0         0      78,192      53,375
p18     p17 from a clean checkout    GDS      +6.7      0         +5.0        0         0      78,192      53,375
e01     realignment ECO on p18       GDS      +15.9     0         +5.2        0         0      78,090      53,377
e02     e01 without the slew repair  GDS      +6.6      0         +5.0        0         0      78,090      53,377
e03     e02, held neighbours' wires  GDS      +4.8      0         +5.0        0         0      78,090      53,377
======  ===========================  =======  ========  ========  ==========  ========  =====  ==========  ============

From p08 on, the stage is GDS, slack is read on the flow's own extraction of
the routed layout with propagated clocks (setup at SS, hold at FF, flow
constraints), overflow is the global route's at its end and DRC is the
router's count. A first p12, with the test budgets on the scan outputs and
the shift clocks in synthesis's constraints, was stopped at global routing
(-26.2 ps placed); the table shows the p12 that was run again. The sign-off
figures of p13, the same layout built again in an empty folder, are in
``signoff.rst``; the record of p08 to p13 is ``p08_first_pass.rst``.

Runs p13r to p17 closed the misses of p13's sign-off. p13r routed p13's
clock tree database again with signal routing from M2; p14 to p17 are whole
flows. The DRC class is recorded in ``p15_via_keepouts.rst`` and the port
buffers, the core skew and the SRAM clock lead in ``p16_clock_closure.rst``.
p18 is the closing run: ``make signoff`` in a clean checkout of commit
ff743fe with an empty build folder rebuilt p17 byte for byte (netlist and
DEF) and gave SIGNOFF PASS, with every own check passing, in 9,144 s. Its
sign-off is in ``signoff.rst`` and its hand-off views in ``handoff.rst``.

RTL freeze
----------

The RTL was frozen at commit 127c843, the last RTL change, which answered the
second review of the plan. Every layout from p08 on is built from it. A later
change to ``rtl/`` needs a reason from a report, a review or a failing test,
and is recorded here.

Run p07 was also timed in every mode at both corners (``make timing-report``,
ideal clocks, placement parasitics, no hold repair yet). Setup is met
everywhere. The hold misses are paths from the stream inputs and between
neighbouring flip-flops that the 8 ps hold uncertainty catches before the
clock tree exists; hold repair follows clock tree synthesis.

========  ======  ==============  ==============  =============  =============
Mode      Corner  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)
========  ======  ==============  ==============  =============  =============
func      SS      +25.3           0               -6.5           -1,568.5
func      FF      +251.5          0               -7.6           -3,724.0
shift     SS      +5,161.6        0               -6.4           -1,462.7
shift     FF      +5,437.0        0               -7.6           -3,722.4
capture   SS      +3,580.7        0               -6.5           -1,568.5
capture   FF      +4,632.9        0               -7.6           -3,724.0
========  ======  ==============  ==============  =============  =============

p02 and p03 used a scratch copy of the functional constraints without the
fabric reset path into the core; they only served to find the next path.
p07 added eighteen clock gates (crossbar transport and operand registers,
CORDIC ring and queue). The core is 358.99 x 239.22 um at 63.0%, 65% after
placement, and SLVT is 7.4% of the placed standard cells (taps aside). The
worst path is still a lane's product stage. Run e01 is the ECO of release 1.1 on the routed database of p18, and its
slack is the flow's extraction of the patched layout; its cells and area
are those of the patched RTL's synthesis (``e01_realign.rst``). Records of the runs that decided
something: ``p01_fabric_reset.rst``,
``p03_crossbar_rounding.rst``, ``lanes.rst`` and, for the bench, ``mutants.rst``. ``signoff.rst`` holds excerpts of the sign-off reports and ``checks.rst`` how each own check was seen to fail.

Release 2.0 runs
----------------

The runs of the 1.25 GHz grade are of the full design at LANES = 8 in
release 1.0's core, at the 800 ps core clock. Up to the clock tree, slack is
at SS with the flow's constraints, scan flip-flops, clock gates, 5% derates
and placement parasitics; the last stage is read on the flow's extraction of
the routed layout, setup at SS and hold at FF. From g05 on the flow repairs
against 37 ps of setup uncertainty, and the table gives its slack at that
figure. Cells and area are the synthesized netlist's, from Liberty; the
spare cells come on top in the layout.

======  ===========================  =======  ========  ========  ==========  ========  =====  ==========  ============
Run     Change                       Stage    WNS (ps)  TNS (ps)  Hold (ps)   Overflow  DRC    Cells       Area (um2)
======  ===========================  =======  ========  ========  ==========  ========  =====  ==========  ============
g01     release 1.1's RTL at 800 ps  place    -36.2     -94.6     +8.2        n/a       n/a    75,738      53,400.6
g01m    g01 at medium effort         place    -10.2     -71.2     +8.5        n/a       n/a    82,091      53,740.3
g02     lane partial products        final    -5.0      -5.0      +5.5        0         0      76,230      53,552.2
g03     g02 with 720 spare cells     GDS      -8.1      -60.3     -8.1        0         0      76,230      53,552.2
g04     g03, beat index select       GDS      -7.0      -7.0      +5.1        0         0      81,028      53,786.0
g05     g04, 816 spares, margin      GDS      +0.6      0         +5.2        0         0      81,028      53,786.0
g06     g05, release 1.0's pins      GDS      +1.5      0         +5.1        0         0      81,028      53,786.0
g07     g05 to routing, pin ECO      GDS      +0.6      0         +5.2        0         0      81,028      53,786.0
g08     g07, scan_en budget in flow  GDS      -10.0     -86.7     +5.2        0         0      81,028      53,786.0
g09     g07, scan_en budget in ECO   GDS      +0.6      0         +5.2        0         0      81,028      53,786.0
======  ===========================  =======  ========  ========  ==========  ========  =====  ==========  ============

The record of g01 to g09 is ``g01_grade_closure.rst``. Sign-off read g02 at
+12.2 ps and g04 at +4.0 ps of func setup slack at SS, where the flow's
extraction read -5.0 and -7.0 ps. Run g05 placed 324 pins away from release
1.0's positions, which the hand-off's abstract check found, and its sign-off
was stopped after 15 checks had passed. Run g06 took every signal pin from a
table of release 1.0's positions at the floorplan, which moved placement
enough to leave the crossbar's gated clock trees 78 ps apart; its sign-off
was stopped after 24 checks had passed. Run g07 rebuilt g05 to routing and
moved the 324 pins onto release 1.0's positions by an ECO on the routed
database (``flow/1g25/pin_eco.tcl``). Its sign-off with the release bars
failed on one hold endpoint in capture at FF, from ``scan_en`` to an SRAM's
chip enable. Run g08 gave ``scan_en`` its capture budget in the flow's test
constraints from placement on, which left 107 ps of core skew. Run g09
reads that budget only in the repair at the end of the pin ECO, which added
two hold buffers to g07's routed layout; it is the layout of release 2.0,
and its sign-off is in ``signoff.rst``.

Release 2.1 is a metal-only ECO on run g09 (``mk/m1.mk``), whose runs
change no cell: cells and area stay g09's, and the table gives the spares
used and the nets whose pins change in place of the cell count. Slack is on
the flow's extraction of the routed layout, setup at SS and hold at FF.

======  ===========================  =======  ========  ========  ==========  ========  =====  ==========  ============
Run     Change                       Stage    WNS (ps)  TNS (ps)  Hold (ps)   Overflow  DRC    Spares      Nets
======  ===========================  =======  ========  ========  ==========  ========  =====  ==========  ============
m01     reset stretch and ID bits    GDS      +0.6      0         +5.2        0         0      10          24
m02     m01, spare buffer for slew   GDS      +0.6      0         +5.2        0         0      11          25
m03     m02, chain 5 kept            GDS      +0.6      0         +5.2        0         0      11          26
m04     m03, test constraints        GDS      +0.6      0         +5.2        0         0      11          26
======  ===========================  =======  ========  ========  ==========  ========  =====  ==========  ============

The record of m01 to m03 is ``m01_reset_eco.rst``. m01 left four pins over
the slew limit on one spare flip-flop's output, and m02's hand-off chain
check found chain 5's output taken from the new reset register. Run m04 is
m03's layout, unchanged, timed with release 2.1's shift and capture
constraints, which hold the clock mux selects in place of ``test_mode``, and
judged with the ``ITERATIONS`` reset derived from LANES
(``m04_test_modes.rst``). It is the layout of release 2.1, and its sign-off
is in ``signoff.rst``.

Grade RTL freeze
----------------

The grade's RTL was frozen with run g02, whose placed timing at SS was
-8.3 ps, within 5% of the 800 ps period (40 ps), with room for the 10 to
19 ps that release 1.0 lost between placement and sign-off. One change came
after it, with a reason from g02's sign-off report: the slowness stream's
beat index, whose carry chain took ``m_axis_tready`` (+12.2 ps at sign-off,
-5.0 ps on the flow's extraction). Runs g04 and g05 are built from the frozen
RTL with that change, ``grade/rtl.patch`` of commit 7354389, and so is g06.

Releases 1.0 and 1.1 rebuilt
----------------------------

``make gds realign-gds THREADS=8`` in a fresh clone of commit 6fc0003, with an
empty build folder and an empty HOME, rebuilt release 1.0's layout and release
1.1's ECO in 1,340 s beside the grade's sign-off checks. Its netlists and DEF
are byte for byte those of the clean build of commit d6fb0ec, whose layouts
are runs p18 and e03. The following table gives their SHA-256 sums.

=================================  ================================================================
File                               SHA-256
=================================  ================================================================
sse/synth/sse.v                    7b68add1d6df0e70dc48183011bb78294d2407ae540b58c10a975b98f89d6da7
sse/final/sse.v                    4b1d45dc4b4fc14d110624d071d1655457cbe9a30f9a5866df264a30e8543458
sse/final/sse.def                  69d6dd7ac68a5f5300de5fe658fbd43ddd6be3acecbea746f133526b17e468ab
realign/final/sse.v                62b37c7b110616960edc2abe102029c439bd12ccadde1a476e0b2dd519908e21
realign/final/sse.def              95a71ce0dcbfa5d68f2fc9943634523302d4da6858113499ab1b3ed55834fdb7
=================================  ================================================================

The synthesized netlist is release 1.0's (``sse/synth/sse.v``), the routed
netlist and DEF of ``sse/final`` are run p18's, and those of
``realign/final`` run e03's. CI holds the files and make recipes that
produce them to release 1.1's commit (``scripts/check_frozen.sh``). The clean checkouts of commit f97aac1 in which
the three releases were signed off gave the same five sums, and their
grade layout the DEF and netlists of run g09 (``signoff.rst``).

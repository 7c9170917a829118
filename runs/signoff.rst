.. ----------------------------------------------------------------------------
.. signoff.rst : excerpts of the sign-off reports
.. ----------------------------------------------------------------------------

Sign-off excerpts
=================

Release 2.1, run m04, in a clean checkout of commit b2b2fb6
-----------------------------------------------------------

A fresh clone of commit ac563db, outside the project's workspace with an
empty build folder and an empty HOME, built release 2.0's layout and the
ECO (``make grade-gds``, then ``make m1-src m1-synth m1-gds``). The clone
was then brought to commit b2b2fb6, which adds only the recorded exception
figures, and ran release 2.1's target with the release bars::

    make signoff-2.1 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

Every layout stage was found up to date by its content stamps. Release
2.0's DEF is byte-equal to run g09's, and the ECO's DEF and layout netlist
to run m03's, in the workspace and in the clean checkout of 9876e18. The
sign-off took 2,857 s::

    PASS  bench        20 of 20 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  crossings    9 of 9 items passed, 255 s
    PASS  frozen       6 of 6 items passed, 367 s
    PASS  slack        54 of 54 items passed, 1428 s
    PASS  lvs          7 of 7 items passed, 1440 s
    PASS  ir           2 of 2 items passed, 1843 s
    PASS  mutants      2 of 2 items passed, 1956 s
    PASS  drc          3 of 3 items passed, 2495 s
    PASS  exceptions   3 of 3 items passed, 2560 s
    PASS  constrained  26 of 26 items passed, 2560 s
    PASS  clocks       36 of 36 items passed, 2560 s
    PASS  rtl          7 of 7 items passed, 2605 s
    PASS  routing      6 of 6 items passed, 2857 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sse_1g25_m1: 30 passed; not applicable: lock, antenna, levels, faults

The shift and capture modes read release 2.1's constraints, which hold the
clock mux selects in place of ``test_mode`` (run m04). The worst slack by
mode and corner equals the clean checkout of 9876e18's, and is given in the
following table.

=======  ==============  ==============  ===========  ===========
Mode     Setup SS (ps)   Setup FF (ps)   Hold SS      Hold FF
=======  ==============  ==============  ===========  ===========
func     +16.5           +172.6          +27.5        +4.0
shift    +1,444.4        +1,772.0        +27.5        +4.0
capture  +4,409.7        +5,053.2        +27.5        +4.0
=======  ==============  ==============  ===========  ===========

Static IR drop in func is 1.75% (12.27 mV) at 225.8 mW, coverage 98.99% of
lines and 97.53% of branches, and mutants 90% (27 of 30) and 100% in
control logic. The frozen check gave 0 cells added, removed, moved and
resized and 26 nets rerouted against the ceiling of 34. The timer judged
117,210 endpoints (117,174 with release 2.0's test constraints), under 23
exceptions (19).

Every own script of the target passed after it, on the same layout: the
four-state checks of the RTL and of the routed netlist (0 misses), the unit
benches (``SOLVE`` after reset 0x001E_091C, 0x001E_0914, 0x001E_0908 and
0x001E_0905 at 3, 4, 8 and 10 lanes, and the reset margin sweep), the paths
through the changed nets in each mode, the test-mode clock check (0
unclocked pins and 0 unconstrained endpoints in shift and capture at SS and
FF), the mask comparison, the spare list, both steps of the proof, the
chain check, the shift simulation, the layout check, the clock report (core
skew 57.6 and 51.8 ps, insertion 361.9 and 248.6 ps at SS and FF), the cell
shares (4.33% hold buffers, 11.23% SLVT) and the shift IR drop (0.24% on
VDD, 0.22% on VSS). The target took 4,276 s and exited 0. Release 2.1 is
signed off.

Release 2.1, run m03, in a clean checkout of commit 9876e18
-----------------------------------------------------------

A fresh clone of commit 9876e18, outside the project's workspace with an
empty build folder and an empty HOME, ran release 2.1's target with the
release bars::

    make signoff-2.1 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

It rebuilt release 2.0's layout, whose DEF is byte-equal to run g09's, and
the ECO, whose DEF and netlist are byte-equal to run m03's in the workspace,
in about 20 minutes, and ran the sign-off in 5,257 s, with the last part of
it beside the CI trial of the same commit::

    PASS  bench        20 of 20 items passed, 173 s
    PASS  equiv        6 of 6 items passed, 450 s
    PASS  crossings    9 of 9 items passed, 466 s
    PASS  frozen       6 of 6 items passed, 681 s
    PASS  lvs          7 of 7 items passed, 1234 s
    PASS  slack        54 of 54 items passed, 2333 s
    PASS  mutants      2 of 2 items passed, 2520 s
    PASS  rtl          7 of 7 items passed, 2589 s
    PASS  gatesim      24 of 24 items passed, 3100 s
    PASS  drc          3 of 3 items passed, 3825 s
    PASS  ir           2 of 2 items passed, 4483 s
    PASS  clocks       36 of 36 items passed, 4541 s
    PASS  routing      6 of 6 items passed, 5257 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sse_1g25_m1: run once with --record, and commit it
    SIGNOFF FAIL sse_1g25_m1 (not signed off): 29 passed; failed: record; not applicable: lock, antenna, levels, faults

Every check passed but the record, which the release bars hold to a row of
``runs/signoff.csv`` that no run had written for the new level. The frozen
check gave 0 cells added, removed, moved and resized and 26 nets rerouted,
the count of the edit stage, against the ceiling of 34. The worst slack by
mode and corner is given in the following table. It equals run g09's but
for func setup at FF (+172.6 ps against +173.1 ps) and capture setup at FF
(+5,053.2 ps against +5,053.3 ps).

=======  ==============  ==============  ===========  ===========
Mode     Setup SS (ps)   Setup FF (ps)   Hold SS      Hold FF
=======  ==============  ==============  ===========  ===========
func     +16.5           +172.6          +27.5        +4.0
shift    +1,444.4        +1,772.0        +27.5        +4.0
capture  +4,409.7        +5,053.2        +27.5        +4.0
=======  ==============  ==============  ===========  ===========

Static IR drop in func is 1.75% (12.27 mV) on the worst rail at 225.8 mW,
coverage is 98.99% of lines and 97.53% of branches, and 27 of 30 mutants
and 20 of 20 in control logic are caught. The draw on the patched RTL
placed one mutant in the new reset logic (the next state of ``running``
inverted), which the bench caught; the three survivors lie outside the
change (the result buffer's credit count, the unwrap's last-product flag
and a measurement-store write enable). Sign-off's worst crossing path, in
the path group of the 0.8 ns bounds at SS, has +120.6 ps of slack. On the
flow's extraction the two crossings of the reset chain, ``running`` into
the fabric's synchronizer and the request into the core's, take 271.1 ps
and 190.7 ps.

Every own script of the target passed after it, on the same layout: the
four-state checks of the RTL and of the routed netlist (0 misses), the unit
benches, the paths through the changed nets in each mode, the mask
comparison, the spare list, both steps of the proof, the chain check, the
shift simulation, the layout check, the clock report (core skew 57.6 and
51.8 ps, insertion 361.9 and 248.6 ps at SS and FF), the cell shares
(4.33% hold buffers, 11.23% SLVT) and the shift IR drop (0.24% on VDD at
1.25 x 14.2 mW). The target took 8,475 s in all and exited 2, on the
sign-off's verdict alone.

The row was then written in the project's workspace, on the same layout
(its DEF and netlist byte-equal to the clean checkout's), by a recorded run
of the checks that give the main figures::

    signoff run signoff/sse_1g25_m1.toml --record --only bench,size,placement,routing,power,parasitics,slack,corners,exceptions,sdc,constrained,goals -j 8 --out build/signoff/m1_record

It took about 3,700 s and wrote 20 figures, each equal to the clean checkout's
within the rounding of the file::

    PASS  slack        54 of 54 items passed, 1432 s
    PASS  power        4 of 4 items passed, 2853 s
    PASS  routing      6 of 6 items passed, 3558 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL sse_1g25_m1 (not signed off): 11 passed; failed: goals; not applicable: record; not run: ...

Its goals check failed only because the checks that measure the frozen
figures were left out of the run. A full run of ``make signoff-2.1`` with
the row committed, and one with the release bars, have not been made.

Clean checkouts of commit f97aac1
---------------------------------

Three fresh clones of commit f97aac1, outside the project's workspace and
each with an empty build folder, rebuilt the three releases' layouts and
ran their sign-off targets with ``SIGNOFF_JOBS=8``. The layouts were built
side by side, and the sign-off runs one after the other, since two at once
do not fit the machine's memory. There is no lock to compare in such a
clone, so the lock check is not applicable. The record check held every
run's figures to ``runs/signoff.csv``.

The following table gives the commands of each clone and what they took.

=======  ================================================  ===================================  ============
Release  Commands                                          Layout                               Time (s)
=======  ================================================  ===================================  ============
2.0      ``make grade-gds``, ``make signoff-2.0``          g09, DEF and netlist equal           968, 6,936
1.0      ``make gds``, ``make signoff-1.0``                p18, netlists and DEF equal          510, 8,441
1.1      ``make gds realign-gds``, ``make signoff-1.1``    e03, netlist and DEF equal           1,227, 8,627
=======  ================================================  ===================================  ============

Release 2.0's sign-off took 5,151 s, with the layouts of releases 1.0 and 1.1
being built beside it::

    PASS  bench        20 of 20 items passed, 141 s
    PASS  rtl          7 of 7 items passed, 1785 s
    PASS  lvs          7 of 7 items passed, 2178 s
    PASS  slack        54 of 54 items passed, 2318 s
    PASS  gatesim      24 of 24 items passed, 2935 s
    PASS  mutants      2 of 2 items passed, 3168 s
    PASS  drc          3 of 3 items passed, 3945 s
    PASS  ir           2 of 2 items passed, 3970 s
    PASS  clocks       36 of 36 items passed, 4639 s
    PASS  routing      6 of 6 items passed, 5151 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sse_1g25: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every figure of its report equals that of run g09's recorded sign-off in
the workspace, and so do the logs of the clock script, the cell shares and
the shift IR drop. Every own script of the target passed.

Release 1.0's sign-off took 4,764 s::

    PASS  bench        20 of 20 items passed, 146 s
    PASS  rtl          7 of 7 items passed, 1616 s
    PASS  lvs          7 of 7 items passed, 1650 s
    PASS  gatesim      24 of 24 items passed, 1879 s
    PASS  slack        54 of 54 items passed, 1942 s
    PASS  mutants      2 of 2 items passed, 2130 s
    PASS  drc          3 of 3 items passed, 3147 s
    PASS  clocks       36 of 36 items passed, 3774 s
    PASS  ir           2 of 2 items passed, 3868 s
    PASS  routing      6 of 6 items passed, 4764 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sse: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its slack, IR drop, clock, chain and cell-share figures are those of p18 in
the README. Every own script of the target passed, and so did the model
checks, the unit and top-level benches, the floorplan check and the early
sign-off that it runs for CI.

Release 1.1's sign-off took 6,271 s, with release 1.0's own scripts
running beside it for its first hour. It ended open on the goal that
``signoff/pending`` lists, the ceiling on nets rerouted::

    PASS  bench        20 of 20 items passed, 167 s
    PASS  frozen       7 of 7 items passed, 747 s
    PASS  lvs          7 of 7 items passed, 2352 s
    PASS  rtl          7 of 7 items passed, 2536 s
    PASS  mutants      2 of 2 items passed, 3224 s
    PASS  slack        54 of 54 items passed, 3510 s
    PASS  ir           2 of 2 items passed, 3728 s
    PASS  drc          3 of 3 items passed, 4627 s
    PASS  clocks       36 of 36 items passed, 5503 s
    PASS  routing      6 of 6 items passed, 6271 s
    OPEN  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 452 (at most 400) [open: ...]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN sse_realign (not signed off): 29 passed; open: goals; not applicable: lock, antenna, levels, faults

Every own script of the target passed after it: the four-state check, the
two-step proof of the ECO, the chain check, the shift simulation, the layout
check, the clock script, the cell shares and the shift IR drop. The target
exited 0.
At commit f97aac1, ``make signoff-1.1`` alone did not build release 1.0's
layout: the ECO's make file reads release 1.0's netlists and database
without naming them as prerequisites, and ``make signoff`` passed only
because release 1.0's target runs first. In the first attempt of the third
clone, ``make realign-gds`` stopped at the cone step for want of
``build/sse/synth/sse.v``. That clone then ran ``make gds`` before the ECO,
as ``make signoff`` does, and commit 675f2e9 makes ``signoff-1.1`` build
release 1.0's GDS first. Nothing else that a build reads changed after
f97aac1.

Release 2.0, run g09, with the release bars
-------------------------------------------

After the recorded run below, the same layout was judged with the release
bars in the project's workspace, with ``runs/signoff.csv`` holding the row
that the recorded run wrote::

    signoff run signoff/sse_1g25.toml --release -j 8 --out build/signoff/grade_release

It took 5,540 s on eight jobs, and every figure lay within the record::

    PASS  bench        20 of 20 items passed, 140 s
    PASS  lvs          7 of 7 items passed, 909 s
    PASS  slack        54 of 54 items passed, 3137 s
    PASS  mutants      2 of 2 items passed, 3189 s
    PASS  drc          3 of 3 items passed, 4017 s
    PASS  clocks       36 of 36 items passed, 4864 s
    PASS  ir           2 of 2 items passed, 4939 s
    PASS  routing      6 of 6 items passed, 5540 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sse_1g25: 30 passed; not applicable: frozen, antenna, levels, faults

Release 2.0, run g09, recorded
------------------------------

Run g09's layout was built by ``make grade-gds`` at commit 9a46f83 in an
empty ``build/sse_1g25`` of the project's workspace, and signed off there
with the grade's make target, which runs the own scripts after the
command::

    make grade-signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

The command took about 5,200 s on eight jobs and wrote the grade's row of
``runs/signoff.csv``::

    PASS  bench        20 of 20 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 319 s
    PASS  coverage     3 of 3 items passed, 341 s
    PASS  lvs          7 of 7 items passed, 1531 s
    PASS  electrical   19 of 19 items passed, 2128 s
    PASS  slack        54 of 54 items passed, 2136 s
    PASS  gatesim      24 of 24 items passed, 2765 s
    PASS  mutants      2 of 2 items passed, 3056 s
    PASS  drc          3 of 3 items passed, 4115 s
    PASS  clocks       36 of 36 items passed, 4127 s
    PASS  ir           2 of 2 items passed, 4378 s
    PASS  routing      6 of 6 items passed, 5023 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sse_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own script of the target passed after it: the four-state check, the
unit benches, the floorplan and die check, the spare-cell list, the chain
check, the shift simulation, the layout check, the clock report, the cell
shares, the shift IR drop and the equivalence proof. The worst slack by
mode and corner is given in the following table.

=======  ==============  ==============  ===========  ===========
Mode     Setup SS (ps)   Setup FF (ps)   Hold SS      Hold FF
=======  ==============  ==============  ===========  ===========
func     +16.5           +173.1          +27.5        +4.0
shift    +1,444.4        +1,772.0        +27.5        +4.0
capture  +4,409.7        +5,053.3        +27.5        +4.0
=======  ==============  ==============  ===========  ===========

The hold figures at FF are on the path from an angle buffer's staging
register to its SRAM's write data in every mode. Static IR drop in func is
1.39% on VDD (9.71 mV) and 1.75% on VSS (12.3 mV) at 225.8 mW; coverage is
98.99% of lines and 97.53% of branches, and the mutants caught are 27 of
30 and 20 of 20 in control, as on g07.

Release 2.0, run g07, with the release bars
--------------------------------------------

The layout of run g07 (the flow of commit 41349cb, built in a folder of its
own) was judged with the release bars in the project's workspace::

    signoff run signoff/sse_1g25.toml --release -D layout=/var/cache/g1g25/g07 -j 8 --out build/signoff/grade

It took 5,777 s on eight jobs. Every check passed but slack, whose one
failing item is a hold endpoint in capture at FF, and record, which needs a
row of ``runs/signoff.csv`` for the grade that only a run with ``--record``
writes, and ``--record`` cannot be given with ``--release``::

    PASS  bench        20 of 20 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 315 s
    PASS  equiv        6 of 6 items passed, 398 s
    PASS  lvs          7 of 7 items passed, 2603 s
    PASS  rtl          7 of 7 items passed, 2637 s
    PASS  electrical   19 of 19 items passed, 2917 s
    FAIL  slack        53 of 54 items passed, 2925 s
            fail hold/capture/FF: -0.012037 ns (at least 0), scan_en to u_solver.u_even.u_macro/ce_in; 1 of 49161 endpoints miss, by 0.01204 ns in all
    PASS  gatesim      24 of 24 items passed, 3214 s
    PASS  mutants      2 of 2 items passed, 3861 s
    PASS  drc          3 of 3 items passed, 4190 s
    PASS  clocks       36 of 36 items passed, 5000 s
    PASS  ir           2 of 2 items passed, 5094 s
    PASS  routing      6 of 6 items passed, 5777 s
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sse_1g25: run once with --record, and commit it
    SIGNOFF FAIL sse_1g25 (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, levels, faults

The worst slack by mode and corner, from the run's timing reports, is given
in the following table.

=======  ==============  ==============  ===========  ===========
Mode     Setup SS (ps)   Setup FF (ps)   Hold SS      Hold FF
=======  ==============  ==============  ===========  ===========
func     +16.5           +173.1          +27.5        +4.0
shift    +1,444.4        +1,772.0        +27.5        +4.0
capture  +4,407.8        +5,051.8        +27.5        -12.0
=======  ==============  ==============  ===========  ===========

Static IR drop in func is 1.39% on VDD (9.71 mV) and 1.75% on VSS
(12.3 mV) at 226 mW, against 2.4% at 1 x, with the active SRAMs counted at
3.4 and 1.7 mW. Coverage is 98.99% of lines and 97.53% of branches, and
the mutants caught are 27 of 30 (90%) and 20 of 20 in control. The three
mutants that survive are release 1.1's (the result
buffer's occupancy, the unwrap's last flag and a store SRAM's write enable),
none in the grade's changes. The rtl check notes that 1,436 of 49,249
compare points, the lanes' partial products, rest on 20,000 random cycles.
The failing hold endpoint is the short path from ``scan_en`` through one
NOR2 to the SRAM's chip enable, which capture mode times against the SRAM's
50 ps input hold with ``scan_en``'s minimum input delay of 0; the flow's
test constraints give ``scan_en`` no input delay, so repair never saw it
(``g01_grade_closure.rst``, section 7).

Run g05, the same layout before the pin ECO, and run g06 were signed off
as far as 15 and 24 checks, every one passing, before they were stopped for
the pin positions and for g06's clock trees.

Release 1.1, run e03, from make signoff
---------------------------------------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone
of commit d6fb0ec with an empty build folder. It rebuilt release 1.0's layout
and signed it off (``SIGNOFF PASS sse: 28 passed``, with every own script
passing and the slack and IR figures of p18), then built the ECO's layout,
run e03, and signed it off::

    signoff run signoff/sse_realign.toml -j 8 --record --out build/signoff/realign

The sign-off of the ECO took 5,477 s on eight jobs and ended open on the
goals alone. In a clone outside the project's workspace there is no lock to
compare, so the lock check is not applicable::

    PASS  bench        20 of 20 items passed, 156 s
    PASS  frozen       7 of 7 items passed, 724 s
    PASS  mutants      2 of 2 items passed, 2617 s
    PASS  slack        54 of 54 items passed, 2762 s
    PASS  drc          3 of 3 items passed, 4238 s
    PASS  ir           2 of 2 items passed, 4625 s
    PASS  routing      6 of 6 items passed, 5477 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sse_realign (not signed off): 28 passed; open: goals; not applicable: lock, antenna, levels, faults, record

The run wrote the figures of e03 into ``runs/signoff.csv``. Setup slack is
+16.1 ps at SS and hold +3.5 ps at FF in every mode. The open goal is the
ceiling on nets rerouted (452 against 400), which ``signoff/pending`` holds
after three attempts (``e01_realign.rst``, section 6). The own scripts that
``make signoff`` runs after each sign-off passed on both layouts: chain
check, shift simulation, four-state check, layout check, clock script, cell
share, shift IR drop, and the equivalence proof of release 1.0 and the
two-step proof of the ECO. The whole target exited 0 after 16,195 s, with
another sign-off and a CI trial running beside it for part of that time.

Release 1.1, run e03, with the release bars
--------------------------------------------

The layout of run e03 (commit 2d15ebf, the same DEF, netlist, chains and
SPEF as commit e615bc3 gives) was judged with the release bars::

    signoff run signoff/sse_realign.toml --release -j 6 --out build/signoff/realign_release

It ran beside another sign-off and took 7,179 s on six jobs. Every check
passed but the goals, whose ceiling on nets rerouted the release bars do
not let ``signoff/pending`` hold::

    PASS  frozen       7 of 7 items passed, 707 s
    PASS  slack        54 of 54 items passed, 3302 s
    PASS  ir           2 of 2 items passed, 3508 s
    PASS  mutants      2 of 2 items passed, 4272 s
    PASS  drc          3 of 3 items passed, 5731 s
    PASS  routing      6 of 6 items passed, 6183 s
    FAIL  goals        5 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL sse_realign (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

The goal that failed reads ``nets_rerouted: 452 (at most 400)``. The record
check held the figures of e03 to those that run e01 recorded, within the
command's tolerances.

Release 1.1, run e01
--------------------

The first ECO layout of release 1.1, run e01, was judged from a copy of its
stages' output in ``build/realign_e1``, with the ECO's configuration::

    signoff run signoff/sse_realign.toml -D layout=build/realign_e1 -j 8 --record --out build/signoff/realign_e1

It took 6,161 s on eight jobs and ended open on the goals alone::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        20 of 20 items passed, 193 s
    PASS  coverage     3 of 3 items passed, 308 s
    PASS  equiv        6 of 6 items passed, 659 s
    PASS  frozen       7 of 7 items passed, 880 s
            note: placement: frozen.except allows 107 changes
            note: clock_tree: frozen.except allows 6 changes
    PASS  placement    4 of 4 items passed, 1429 s
    PASS  rtl          7 of 7 items passed, 2580 s
    PASS  mutants      2 of 2 items passed, 2702 s
    PASS  lvs          7 of 7 items passed, 3204 s
    PASS  gatesim      24 of 24 items passed, 3350 s
    PASS  electrical   19 of 19 items passed, 3513 s
    PASS  slack        54 of 54 items passed, 3529 s
    PASS  drc          3 of 3 items passed, 4853 s
    PASS  ir           2 of 2 items passed, 5409 s
    PASS  clocks       36 of 36 items passed, 5499 s
    PASS  sdc          37 of 37 items passed, 5501 s
    PASS  routing      6 of 6 items passed, 6161 s
    SIGNOFF OPEN sse_realign (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

The worst slacks are +24.7 ps setup and +22.9 ps hold at SS and +222.6 ps
setup and +3.6 ps hold at FF in func, against +16.6, +22.8, +222.5 and +3.5
ps on release 1.0. The run wrote its figures into ``runs/signoff.csv`` under
``sse_realign``, so the record check had nothing to compare yet. The frozen check's figures are 238 cells added, 107 removed, 0 resized,
0 moved and 1,167 nets rerouted. The goals check judges them against the
ECO's ceilings of 220 added and 400 rerouted, which both miss, and the two
rows of ``signoff/pending`` hold them. The mutant check drew 30 mutants on
the patched RTL and caught 27, with one more equivalent, and 20 of 20 in
control logic; the three survivors are those of release 1.0 (result buffer,
unwrap and store SRAM write enable), none in the writer. The functional IR
drop is 1.23% (8.60 mV) on VDD and 1.21% (8.45 mV) on VSS at 1 x.

Release 1.0
-----------

The release run judged the layout of run p18 in the same clean checkout, at
the release commit 06f7f00, with the release bars::

    signoff run signoff/sse.toml --release -j 8 --out build/signoff/release

It took 4,907 s on eight jobs. Every check passed, the record check among
them, which held the run's figures to those that p18's run recorded::

    PASS  drc          3 of 3 items passed, 3159 s
    PASS  ir           2 of 2 items passed, 4140 s
    PASS  slack        54 of 54 items passed, 2679 s
    PASS  routing      6 of 6 items passed, 4891 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sse: 30 passed; not applicable: frozen, antenna, levels, faults

1 Closing run p18
-----------------

Run p18 is the layout that ``make signoff`` built from a clean checkout of
commit ff743fe, followed by the whole sign-off run and the project's own
checks. Its netlist and DEF are byte for byte those of run p17. The release
commit, 06f7f00, differs from ff743fe only in documents, pictures, the
picture targets and ``signoff.csv``, into which the run's ``--record`` wrote
its figures. The sign-off step of ``make signoff`` ran::

    signoff run signoff/sse.toml -j 6 --record --out build/signoff/full

with its report in ``build/signoff/full/report.json``. The sign-off checks
ended 6,451 s after the run started, on six jobs, and the whole target, with
the layout build and the own checks, took 9,144 s.

Verdict of every check, with its notes as the log prints them. The crossings
check prints the note on ``scan_in[0]`` for each of the 32 scan inputs, and
only the first is shown::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 96 s
            note: the design has 78039 of the 160000 cells planned
    PASS  structure    7 of 7 items passed, 108 s
            note: unread inputs that are listed: 1
    PASS  design       14 of 14 items passed, 159 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        20 of 20 items passed, 210 s
    PASS  placement    4 of 4 items passed, 326 s
    PASS  coverage     3 of 3 items passed, 339 s
            note: 1 points in constant functions, or in code that constants switch off, are not counted
    PASS  equiv        6 of 6 items passed, 375 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  crossings    9 of 9 items passed, 475 s
            note: declared related, and left to timing where the SDC times them together: shift_clk0, shift_clk1, shift_clk2, shift_clk3
            note: mode shift only shifts scan chains, and was not searched
            note: scan_en is taken as 0, so paths along the scan chains are not searched
            note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  lvs          7 of 7 items passed, 1162 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39, fakeram7_256x256, fakeram_256x128, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  grid         7 of 7 items passed, 3087 s
    PASS  rtl          7 of 7 items passed, 3095 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
            note: not a full proof: 908 of 48081 compare points rest on 20000 random cycles (g_lane[0].u_lane.product_ii[10], g_lane[0].u_lane.product_ii[11], g_lane[0].u_lane.product_ii[12] and 905 more)
    PASS  parasitics   3 of 3 items passed, 3209 s
    PASS  electrical   19 of 19 items passed, 3209 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        54 of 54 items passed, 3217 s
            note: paths that touch fakeram7_2048x39, fakeram7_256x256, fakeram_256x128 and 1 more are estimates: the timing views are typical only
    PASS  corners      14 of 14 items passed, 3217 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  power        4 of 4 items passed, 3248 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128, fakeram_256x64, fakeram7_256x256, fakeram7_2048x39 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  gatesim      24 of 24 items passed, 3384 s
    PASS  ir           2 of 2 items passed, 3987 s
            note: static, with ideal supplies: VDD at the 285 points of power.sources; VSS at the 255 points of power.sources
    PASS  macros       19 of 19 items passed, 4025 s
    PASS  mutants      2 of 2 items passed, 4936 s
            note: survivor 6 (all): rtl/sse_result_buffer.sv:101: bit 0 of '3'(occupancy) + 3'(pipe_valid[0]) + 3'(pipe_valid[1])' inverted, in the logic of u_result_buffer.credit_used (Yosys's $add, pin Y, bit 0 of 3)
            note: survivor 10 (all): rtl/sse_unwrap.sv:84: u_unwrap.product_last stuck at 0 in 'if (move_product) begin', in the logic of u_unwrap.product_last
            note: survivor 13 (all): rtl/sse_sram_2048x39.sv:20: u_store.macro_we[1] stuck at 1 at pin we_in of u_store.g_macro[1].u_sram.u_macro
    PASS  drc          3 of 3 items passed, 5392 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39, fakeram7_256x256, fakeram_256x128, fakeram_256x64
            note: the deck ran on 185 of the die's 925 windows; --seed draws others
            note: 180627 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 5742 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  exceptions   3 of 3 items passed, 6448 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/shift.sdc:109, constraints/shift.sdc:113, constraints/shift.sdc:117, constraints/shift.sdc:121
    PASS  clocks       36 of 36 items passed, 6450 s
    PASS  constrained  26 of 26 items passed, 6450 s
    PASS  sdc          37 of 37 items passed, 6451 s
            note: the design's flow.sdc names constraints/flow.sdc, constraints/flow_test.sdc, which the main [[mode]] does not list
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared

No item failed. Run verdict and figures::

    SIGNOFF PASS sse: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: bench_lanes=8 bench_strip_cycles=2048 bench_frame_cycles=65536 bench_solve_cycles=63603 bench_cycles=2.6768e+05 synth_cells=78165 die_area_um2=88455 core_area_um2=85852 cell_area_um2=13670 wire_length_um=7.8832e+05 power_mw=199.3 period_ns=0.901 setup_slack_ns=0.016627 hold_slack_ns=0.003538 timed_endpoints=1.1439e+05 exceptions=19 excepted_endpoints=3278 max_delays_ns=0.9 multicycles=3 strip_lane_cycles=16384

Timing, worst slack of the sign-off slack check in ns (items
``setup/MODE/CORNER`` and ``hold/MODE/CORNER``), given in the following table.

=======  ======  ========  ========
Mode     Corner  Setup     Hold
=======  ======  ========  ========
func     SS      0.0166    0.0228
func     TT      0.1621    0.0123
func     FF      0.2225    0.0035
shift    SS      1.3394    0.0228
shift    TT      1.5961    0.0123
shift    FF      1.7319    0.0035
capture  SS      4.2959    0.0228
capture  TT      4.7466    0.0123
capture  FF      5.0030    0.0035
=======  ======  ========  ========

The worst setup path at SS runs inside the unwrap
(``u_unwrap.input_scale[2]`` to ``u_unwrap.predicted[19]``), and the worst
hold path at FF along the crossbar's scan chain. The ir check's items give
the static drop of each rail on the functional workload against the 2.4%
limit::

    drop/VDD  1.2277 % (at most 2.4), 8.59 mV at clkbuf_leaf_54__017809_ (74.466, 219.51)
    drop/VSS  1.2076 % (at most 2.4), 8.45 mV at hold16461 (29.565, 239.22)

The power check gives 199.3 mW on the run ``test=workload`` at TT, of which
156.4 mW is SRAM power. That counts each SRAM's Liberty power and the
configured ``power.macro_mw`` on top of it, so it is more than the
specification's SRAM figures.

The drc check judged a sample of the die, not all of it. Its notes::

    black boxes with no layout, taken as their LEF pins: fakeram7_2048x39, fakeram7_256x256, fakeram_256x128, fakeram_256x64
    the deck ran on 185 of the die's 925 windows; --seed draws others
    180627 markers lie in 14 rules that stock blocks break too, and are not judged

The own checks that follow the sign-off run in ``make signoff`` printed these
result lines::

    xcheck: 35989 core and 12972 fabric edges checked, 0 misses
    xcheck passed in 1 s
    chain check: 32 chains, 14942 scan flip-flops, lengths 466 to 467
    chain check: PASS
    port table: PASS
    random: shift: 32 chains, longest 467, 485 bits compared on chain 0, 0 misses, 0 protocol violations
    steady: shift: 32 chains, longest 467, 485 bits compared on chain 0, 0 misses, 0 protocol violations
    shift simulation: 154 s in all
    shift simulation: PASS
    layout_placement       pass     placement faults 0, macro faults 0
    layout_supply          pass     unconnected supply pins and grid faults 0
    layout_unrouted        pass     unrouted nets 0
    layout_wiring          pass     wiring faults 0
    layout_drc             pass     router rule violations 0
    layout_setup_SS        pass     worst setup slack 6.7 ps
    layout_setup_FF        pass     worst setup slack 227.7 ps
    layout_hold_SS         pass     worst hold slack 23.1 ps
    layout_hold_FF         pass     worst hold slack 5.0 ps

The clock script's checks in func and shift at SS and FF, the cell-share
script's checks and the shift IR script's rails::

    func  SS  core skew (core flip-flops)                   53.8      60.0 max   pass
    func  SS  insertion (flip-flops and SRAMs)             359.4     380.0 max   pass
    func  SS  fabric mean against group means                7.3      30.0 max   pass
    func  SS  least SRAM clock lead over its feeders       -32.6         - -     info
    func  FF  core skew (core flip-flops)                   53.2      60.0 max   pass
    func  FF  insertion (flip-flops and SRAMs)             247.9     380.0 max   pass
    func  FF  fabric mean against group means               11.0      30.0 max   pass
    func  FF  least SRAM clock lead over its feeders       -18.8         - -     info
    shift SS  group 0 skew                                  35.7      60.0 max   pass
    shift SS  group 1 skew                                  26.1      60.0 max   pass
    shift SS  group 2 skew                                  37.3      60.0 max   pass
    shift SS  group 3 skew                                  49.5      60.0 max   pass
    shift SS  spread of group mean arrivals                  3.8     100.0 max   pass
    shift FF  group 0 skew                                  24.7      60.0 max   pass
    shift FF  group 1 skew                                  22.7      60.0 max   pass
    shift FF  group 2 skew                                  32.1      60.0 max   pass
    shift FF  group 3 skew                                  45.1      60.0 max   pass
    shift FF  spread of group mean arrivals                  9.6     100.0 max   pass

    hold buffer area               5.06%     7.00%  pass
    SLVT cells                     9.10%    35.00%  pass
    SLVT area                      5.97%         -  info

    shift power                                  mW
      total                                  14.109

    rail       pins    drop_mV   at_x1.25  drop_pct     limit   result  worst
    VDD      985016       1.19       1.49     0.21%     3.00%     pass  FILLER_566_1347 (75.0, 155.2)
    VSS      985016       1.20       1.51     0.21%     3.00%     pass  FILLER_549_2191 (120.5, 150.7)

Each clock script run, the cell-share script and the shift IR script ended
with PASS. The equivalence proof of the routed netlist against the RTL, with
``test_mode`` and ``scan_en`` held at 0, found no difference.

The following were not checked by this run. The drc deck ran on 185 of 925
windows. The rtl check compared 908 of its 48,081 points on 20,000 random
cycles rather than by proof. Mutants 6, 10 and 13 survived, as recorded
with the other mutants, and the shift multicycles are left to the project's
own proof and assertions, as the exceptions check notes.

2 Run p13, whole sign-off before the closure
--------------------------------------------

These lines come from the whole sign-off run on the layout of run p13
(``signoff run signoff/sse.toml -D layout=build/p13 -j 4 --record``), with
the RTL of commit 127c843 and the scripts of the commit that added this file.
It took 8,895 s on four cores. Its figures stood in ``signoff.csv`` until
run p18 replaced them.

Verdict of every check::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 82 s
    PASS  structure    7 of 7 items passed, 97 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 268 s
    PASS  crossings    9 of 9 items passed, 361 s
    PASS  grid         7 of 7 items passed, 393 s
    PASS  bench        20 of 20 items passed, 450 s
    PASS  coverage     3 of 3 items passed, 451 s
    PASS  placement    4 of 4 items passed, 457 s
    PASS  lvs          7 of 7 items passed, 1177 s
    PASS  rtl          7 of 7 items passed, 2055 s
    PASS  parasitics   3 of 3 items passed, 3567 s
    FAIL  electrical   18 of 19 items passed, 3568 s
    PASS  slack        54 of 54 items passed, 3579 s
    PASS  corners      14 of 14 items passed, 3581 s
    PASS  power        4 of 4 items passed, 4314 s
    PASS  ir           2 of 2 items passed, 4961 s
    PASS  macros       19 of 19 items passed, 5130 s
    FAIL  gatesim      23 of 24 items passed, 5250 s
    PASS  routing      6 of 6 items passed, 7010 s
    PASS  exceptions   3 of 3 items passed, 8033 s
    PASS  clocks       36 of 36 items passed, 8035 s
    PASS  constrained  26 of 26 items passed, 8035 s
    PASS  sdc          37 of 37 items passed, 8037 s
    PASS  mutants      2 of 2 items passed, 8670 s
    FAIL  drc          3 of 5 items passed, 8895 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared

Items that failed::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: clk, s_axis_tvalid, shift_clk0
    fail final/test=test_mode: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR: m_axis beat 0 beyond the 0 expected, cycle 26; see /var/cache/sse-build/signoff/full/gatesim/final/run.test=test_mode.seed1.log
    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (233.14, 177.52) in sse; stock blocks have none
    fail rule/V1.S.2: 149 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (203.18, 130.62) in sse, (208.48, 160.32) in sse, (208.80, 172.74) in sse and 146 more; stock blocks have none

Run verdict and figures::

    SIGNOFF FAIL sse (not signed off): 26 passed; failed: gatesim, drc, electrical; not applicable: frozen, antenna, levels, faults, record
    figures: bench_lanes=8 bench_strip_cycles=2048 bench_frame_cycles=65536 bench_solve_cycles=63603 bench_cycles=2.6768e+05 synth_cells=78165 die_area_um2=88455 core_area_um2=85852 cell_area_um2=13612 wire_length_um=7.8451e+05 power_mw=199.63 period_ns=0.901 setup_slack_ns=0.028799 hold_slack_ns=0.005507 timed_endpoints=1.1439e+05 exceptions=19 excepted_endpoints=3278 max_delays_ns=0.9 multicycles=3 

Timing, worst slack of the sign-off reports in ns (``timing/MODE/CORNER``)::

    mode     corner  setup    hold
    func     SS      0.0288   0.0398
    func     FF      0.2204   0.0055
    shift    SS      1.3597   0.0398
    shift    FF      1.7415   0.0055
    capture  SS      4.1527   0.0398
    capture  FF      4.9498   0.0055

The functional IR drop passed sign-off's 2.4% bar on both rails with the
285 VDD and 255 VSS feed points of ``signoff/sse.power.toml``. The gatesim
miss was the bench's ``test_mode`` run, which pulsed ``shift_clk0`` alone: the
routed netlist clocks groups 1 to 3 from ``shift_clk1`` to ``shift_clk3``, which
no run toggled. The run now pulses all four aligned, as in capture; the
checks that this changes were run again (``--only design,bench,gatesim``)::

    PASS  design       14 of 14 items passed, 65 s
    PASS  bench        20 of 20 items passed, 117 s
    PASS  gatesim      24 of 24 items passed, 1382 s

The whole run has not been repeated since that fix; its other checks do not
read the bench.

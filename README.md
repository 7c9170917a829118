<!-- ------------------------------------------------------------------------ -->
<!-- README.md : sound-speed estimator block                                  -->
<!-- ------------------------------------------------------------------------ -->

# Wetzlar-SSE

Wetzlar-SSE is the sound-speed estimator of an ultrasound scanner ASIC, built as
one flat level in ASAP7. Complex images of eight angles arrive on a 256-bit
AXI4-Stream, common-midpoint angle pairs are correlated over 8x8-sample
patches in eight lanes, each correlation becomes an unwrapped phase through a
CORDIC, and a conjugate-gradient solver inverts the phase map into a 512-cell
slowness map that leaves on a 64-bit AXI4-Stream. A 32-bit AHB-Lite port
loads configuration and the solver's kernel. The block holds 27 SRAMs, with
full scan in 32 chains on four staggered shift clocks. It comes in four
releases: 1.0 (level `sse`, 1.11 GHz), 1.1 (the writer's realignment as an
ECO on 1.0's layout, `sse_realign`), 2.0 (the 1.25 GHz grade, `sse_1g25`,
with release 1.1's function in release 1.0's outline, pins and bumps, and
spare cells in its base layers) and 2.1 (`sse_1g25_m1`, a metal-only fix of
2.0 that holds the core reset three cycles longer and gives `ID` a speed
grade field).

![Release 2.1](doc/images/sse_1g25_m1.png)

The picture shows release 2.1's layout (run m03) without its wires: the
sixteen angle-buffer SRAMs in two tiers in the west, the crossbar and lanes
beside them, the result SRAMs, CORDIC and unwrap in the northeast, the
measurement store in the southeast, the solver along the south, the pin
groups on the edges, and in black the eleven spare cells of release 2.0
that the fix uses (`make m1-image`). Release 2.0's picture with all 936
spare cells is `doc/images/sse_1g25.png`, release 1.0's floorplan and routed
layout `sse_floorplan.png` and `sse_layout.png`, release 1.1's
`sse_realign.png`.

## Status

**Releases 2.1, 2.0 and 1.0 are signed off, and release 1.1 is open on its
one listed goal.** Release 2.1 (commit b2b2fb6 for its layout, constraints
and sign-off inputs) was judged in a fresh clone with an empty build folder
and an empty HOME: the clone built release 2.0's layout byte for byte (run
g09) and the ECO (run m03's layout) at commit ac563db, was brought to
b2b2fb6, which adds only recorded figures, and ran
`make signoff-2.1 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`, which found every
layout stage up to date, ran the sign-off command with the release bars and
then every own script:

    SIGNOFF PASS sse_1g25_m1: 30 passed; not applicable: lock, antenna, levels, faults

The figures of this file for release 2.1 come from that run (run m04,
`runs/signoff.rst`). Releases 1.0, 1.1 and 2.0 were signed off in clean
checkouts of commit f97aac1. The following table gives the verdicts.

| Release | Commit | Target | Layout | Verdict | Own scripts |
|---|---|---|---|---|---|
| 2.1 | b2b2fb6 | `make signoff-2.1` (release bars) | run m04 (m03's layout), DEF and netlist byte-equal | `SIGNOFF PASS sse_1g25_m1: 30 passed` | every one passed |
| 2.0 | 1a23fcf | `make signoff-2.0` | run g09, DEF and netlist byte-equal | `SIGNOFF PASS sse_1g25: 29 passed` | every one passed |
| 1.0 | 06f7f00 | `make signoff-1.0` | run p18, netlists and DEF byte-equal | `SIGNOFF PASS sse: 29 passed` | every one passed |
| 1.1 | 97c3621 | `make signoff-1.1` | run e03, netlist and DEF byte-equal | `SIGNOFF OPEN sse_realign: 29 passed; open: goals` (nets rerouted, listed) | every one passed |

The commits after b2b2fb6 hold records and documents. `make signoff` runs
the four targets in turn, which takes over six hours here, so they were run
one at a time. Release 2.0 was also judged with the release bars
(`SIGNOFF PASS sse_1g25: 30 passed`) on run g09 in the workspace. CI holds
every file and make recipe that the builds of releases 1.0, 1.1 and 2.0 read
to release 2.0's commit 1a23fcf (`scripts/check_frozen.sh`).

## Release 2.1

Release 2.1 is a fix of release 2.0 in metal alone, on release 2.0's masks
(specification, section 10). `rst_n` low for 17 core cycles at 800 ps
(13.6 ns) now resets the block completely, as a reset controller built for
release 1.0 gives it, because the core reset is held three cycles past its
synchronizer; the minimum is derived with the crossings' path delays at the
constraints' 0.8 ns bound. `ID` reads 0x55E0_0813, its version field split
into the speed grade (1) over the function revision (3). The RTL, bench and
unit bench changes are patches in `eco/m1/` on release 2.0's patched
sources; the layout is release 2.0's routed database with eleven spare cells
rewired by the mapping table `eco/m1/mapping.txt` and 26 nets routed with
every other wire held (`runs/m01_reset_eco.rst`).

Release 2.1 also resets `ITERATIONS` to the value that the specification
derives for LANES (28 at 3 lanes, 8 at 8), where earlier releases hold 8 at
every lane count; at 8 lanes nothing changes in the netlist or layout. Its
shift and capture constraints (`constraints/m1/`) hold the clock mux
selects in place of `test_mode`, which leaves the clock gates' SE free, so
that a timer which passes no edge through a gate with SE held at 1 still
clocks every register. Run m04 is run m03's layout timed and judged with
both changes (`runs/m04_test_modes.rst`).

The following table gives release 2.1's targets, release 2.0's limits, on
run m04 (run m03's layout). Slack, IR drop in func, DRC, LVS, the frozen
check and the function checks are from the clean checkout's sign-off; the
rest from the own scripts of the same run.

| Target | Limit | Run m04 | Check |
|---|---|---|---|
| Setup, func, SS / FF | met | +16.5 / +172.6 ps | sign-off |
| Hold, func, shift, capture, SS / FF | met | +27.5 / +4.0 ps, gated registers included | sign-off |
| Setup, shift, SS / FF | met | +1,444.4 / +1,772.0 ps | sign-off |
| Setup, capture, SS / FF | met | +4,409.7 / +5,053.2 ps | sign-off |
| Static IR drop, func, at 1 x | 2.4% per rail | VSS 1.75% (12.27 mV), worst rail, at 225.8 mW | sign-off |
| Static IR drop, shift, at 1.25 x | 3% per rail | VDD 0.24%, VSS 0.22% at 1.25 x 14.2 mW | `make ir-shift` |
| Core skew, insertion, SS / FF | 60 ps, 380 ps | 57.6 / 51.8 ps, 361.9 / 248.6 ps | `make clock-report` |
| Shift group skew, SS / FF | 60 ps | 33.5, 31.7, 57.6, 47.0 / 25.9, 26.8, 51.8, 37.3 ps | `make clock-report` |
| Group mean spread, fabric against the groups, SS / FF | 100 ps, 30 ps | 14.7 / 6.7 ps, 10.7 / 11.9 ps | `make clock-report` |
| Scan chains, shift simulation | 32 within 5%, passes | 32 of 479 or 480 flip-flops; 0 mismatches | `make chain-check`, `make shift-sim` |
| Hold buffers, SLVT | under 7% of area, at most 35% of cells | 4.33%, 11.23% | `make cell-share` |
| Router, DRC, LVS | clean | 0 violations; pass; pass | sign-off |
| Equivalence with the patched RTL | proved | sign-off equiv and rtl pass; `make m1-proof` proves both steps | sign-off, own |
| Four-state check, RTL and layout | no control output unknown | 0 misses on both | `make m1-xcheck`, `make m1-xcheck-layout` |
| Coverage, mutants on the patched RTL | 90%; 26 of 30, 14 of 20 | 98.99% lines, 97.53% branches; 27 of 30, 20 of 20 | sign-off |
| Strip interval x lanes | at most 16,384 | 2,048 x 8 = 16,384 | bench |
| `rst_n` minimum at 800 ps | 17 core cycles | 17 cycles in every bench run; margin sweep at 17 cycles passes in 25 of 25 phases | bench, `make m1-unit` |
| `SOLVE` after reset at LANES 3, 4, 8, 10 | the specification's table | 0x001E_091C, 0x001E_0914, 0x001E_0908, 0x001E_0905 | `make m1-unit` |
| Registers clocked and endpoints timed in shift and capture, SS and FF, in plain OpenSTA | none left out | 0 unclocked pins, 0 unconstrained endpoints (3,714 with release 2.0's constraints) | `make m1-test-clocks` |

The ECO's own targets (`signoff/sse_1g25_m1.toml`) are given in the
following table, from the same sign-off.

| ECO target | Limit | Run m04 |
|---|---|---|
| Cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 |
| Nets rerouted | at most 34 (26 counted before the route, 8 allowed for released held nets) | 26 |
| Ports, pins, pin order, outline, base layers, clock tree | release 2.0's | unchanged (frozen check, 6 of 6) |
| Changed layers | metal and via only | M1 to M7 and V1 to V6; no base layer (`make m1-masks`) |
| Paths through changed nets, every mode | 0 ps setup at SS, 10 ps hold at FF | lowest +29.5 ps setup, +18.7 ps hold |
| Spares used | from release 2.0's 816 | 11: four SDFHx1, AND4x1, three INVx1, BUFx4, two AO32x1 |
| Abstract | release 2.0's | LEF equal in size and pins (`make m1-handoff`) |

The used spare flip-flops keep their clock leaves and chain positions. The
reset tree's root lost 80 ps of setup slack (to +29.5 ps on the flow's
extraction), since a spare SDFHx1 drives it where an SDFHx4 did. The
crossings of the reset chain take 271 ps and 191 ps on the flow's
extraction, and sign-off's worst crossing path has +120.6 ps against the
0.8 ns bound at SS.

## Release 2.0

Release 2.0 is signed off: `make signoff-2.0` in a clean checkout of commit
f97aac1 gave `SIGNOFF PASS sse_1g25: 29 passed; not applicable: lock,
frozen, antenna, levels, faults`, with every own script passing. No layout
input changed after commit 9a46f83. The following table gives release 2.0's
targets at 800 ps against run g09.
Slack, IR drop in func, DRC, LVS and the function checks are from its
sign-off; the rest from the own scripts on g09 with sign-off's
parasitics.

| Target | Limit | Run g09 | Check |
|---|---|---|---|
| Setup, func, SS / FF | met | +16.5 / +173.1 ps | sign-off |
| Hold, func, SS / FF | met | +27.5 / +4.0 ps | sign-off |
| Setup, shift, SS / FF | met | +1,444.4 / +1,772.0 ps | sign-off |
| Hold, shift, SS / FF | met | +27.5 / +4.0 ps | sign-off |
| Setup, capture, SS / FF | met | +4,409.7 / +5,053.3 ps | sign-off |
| Hold, capture, SS / FF | met | +27.5 / +4.0 ps | sign-off |
| Static IR drop, func, at 1 x | 2.4% per rail | VDD 1.39% (9.71 mV), VSS 1.75% (12.3 mV) at 225.8 mW | sign-off |
| Static IR drop, shift, at 1.25 x | 3% per rail | VDD 0.24%, VSS 0.22% at 17.8 mW | `make ir-shift` |
| Core skew, insertion, SS / FF | 60 ps, 380 ps | 57.6 / 51.8 ps, 361.9 / 248.6 ps | `make clock-report` |
| Shift group skew, SS / FF | 60 ps | 33.4, 31.7, 57.6, 47.0 / 25.9, 27.1, 51.8, 37.3 ps | `make clock-report` |
| Group mean spread, SS / FF | 100 ps | 14.7 / 6.7 ps | `make clock-report` |
| Fabric tree against the groups, SS / FF | 30 ps | 10.7 / 11.9 ps | `make clock-report` |
| Scan chains | 32, placement-ordered, within 5% | 32 of 479 or 480 flip-flops (15,348 with 24 spares) | `make grade-chain-check` |
| Shift through every chain | passes | 0 mismatches, functional inputs random | `make shift-sim` |
| Hold buffers | under 7% of cell area | 4.33% | `make cell-share` |
| SLVT | at most 35% of cells | 11.23% | `make cell-share` |
| Synthesized cells, area | nearest 80,000, at most 110,000 | 81,028 cells (15,324 registers), 53,786.0 um2 | synthesis |
| Utilization in 1.0's core | 63% within 1% | 63.5% (11,475.8 um2 of cells), die 363.20 x 243.54 um | `make grade-check-floorplan` |
| Pins, abstract | release 1.0's | 492 signal pins at 1.0's positions; LEF equal in size and pins | `make grade-handoff` |
| Router, DRC, LVS | clean | 0 violations; DRC deck and LVS pass (no error class beyond a stock block's, in 185 of 925 windows) | sign-off |
| Equivalence, routed netlist to RTL | proved | proved (scan held off) | `make grade-equivalence`, sign-off |
| Four-state check | no control output unknown | 0 misses | `make grade-xcheck` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 98.99% lines, 97.53% branches; 27 of 30, 20 of 20 | sign-off |
| Strip interval x lanes | at most 16,384 | 2,048 x 8 = 16,384 | bench |
| Spare cells | 1.5 x release 1.1's cone cells | 816 spares and 120 tie cells in 24 groups; lowest ratio 2.25 | `make grade-spares` |

The flow repairs against 37 ps of core setup uncertainty (sign-off keeps
27 ps); the flow's own extraction read +10.6 ps of setup at 27 ps and
+5.2 ps of hold. The SRAM views are typical only, so every figure on an
SRAM's path or power is an estimate. The grade's RTL is release 1.1's with
two changes (`grade/rtl.patch`): each lane's 12 x 12 products as two 12 x 6
partial products, and the slowness stream's beat index taking
`m_axis_tready` only as a select (`runs/g01_grade_closure.rst`). Software
cannot tell the grades apart by `ID` (0x02 in both), and release 2.0 needs
a core reset of at least 18 cycles (specification, section 9.9).

Release 2.0 is commit 1a23fcf, **release 1.1** commit 97c3621 and
**release 1.0** commit 06f7f00; all three are described here unchanged. A
fresh clone of commit 6fc0003 rebuilt the netlists and DEF of releases 1.0
and 1.1 byte for byte equal to runs p18 and e03 (`runs/runs.rst`), and their
clean checkouts of f97aac1 rebuilt the same netlists and DEF again.

## Release 1.0

Release 1.0 is signed off. `make signoff` in a clean checkout of commit
ff743fe with an empty build folder rebuilt the layout to GDS (run p18), ran
the whole sign-off and every own script, and ended with `SIGNOFF PASS sse:
29 passed` in 9,144 s; a clean checkout of d6fb0ec gave `SIGNOFF PASS sse:
28 passed` with the same figures (`runs/signoff.rst`). The RTL is frozen at
commit 127c843.

**Release 1.0** is commit 06f7f00, the commit that records run p18's
sign-off figures; its layout is that of ff743fe, since no layout input
changed between the two. The release's hand-off views are recorded in
`runs/handoff.rst`. `signoff run --release` on the same layout at 06f7f00
gave `SIGNOFF PASS sse: 30 passed` in 4,907 s (`runs/signoff.rst`).

The following table compares release 1.0's targets with the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Strip interval x lanes | at most 16,384 | 2,048 x 8 = 16,384 | bench `test=workload` |
| Solve at default settings | within a frame (65,536 cycles) | 63,603 cycles | bench `test=workload` |
| Synthesized cells | nearest 80,000, at most 110,000 | 78,192 at LANES = 8 (14,942 registers) | p18 |
| Outline and utilization | 3:2 at 63%, die at most 88,460 um2 | die 363.20 x 243.54 um (88,455 um2), core 358.88 x 239.22 um, 63.0% (66.5% routed) | sign-off, p18 |
| Setup, func, SS and FF | met | +16.6 ps (SS), +222.5 ps (FF) | sign-off, p18 |
| Hold, func, SS and FF | met | +22.8 ps (SS), +3.5 ps (FF) | sign-off, p18 |
| Setup, shift, SS and FF | met | +1,339.4 ps (SS), +1,731.9 ps (FF) | sign-off, p18 |
| Hold, shift, SS and FF | met | +22.8 ps (SS), +3.5 ps (FF) | sign-off, p18 |
| Setup, capture, SS and FF | met | +4,295.9 ps (SS), +5,003.0 ps (FF) | sign-off, p18 |
| Hold, capture, SS and FF | met | +22.8 ps (SS), +3.5 ps (FF) | sign-off, p18 |
| Static IR drop, func, 1.25 x power | at most 3% per rail (2.4% at 1 x) | VDD 1.23% (8.59 mV), VSS 1.21% (8.45 mV) at 1 x, 199.3 mW | sign-off, p18 |
| Static IR drop, shift, 1.25 x power | at most 3% per rail | VDD 0.21% (1.49 mV), VSS 0.21% (1.51 mV) at 17.6 mW | `make ir-shift`, p18 |
| Core skew, insertion delay, SS | 60 ps, 380 ps | 53.8 ps, 359.4 ps | `make clock-report`, p18 |
| Core skew, insertion delay, FF | 60 ps, 380 ps | 53.2 ps, 247.9 ps | `make clock-report`, p18 |
| Fabric tree against the core groups | within 30 ps | 7.3 ps (SS), 11.0 ps (FF) | `make clock-report`, p18 |
| Shift group skew, SS and FF | 60 ps | 49.5 ps, 45.1 ps (worst group) | `make clock-report`, p18 |
| Spread of the group mean arrivals | 100 ps | 3.8 ps (SS), 9.6 ps (FF) | `make clock-report`, p18 |
| Scan chains | 32, placement-ordered, within 5% | 32 chains of 466 or 467 flip-flops | `make chain-check`, p18 |
| Shift through every chain | passes | 0 mismatches; functional inputs random in every shift cycle | `make shift-sim`, p18 |
| Hold buffers | under 7% of cell area | 5.06% (SRAM input hold cells included) | `make cell-share`, p18 |
| SLVT share | at most 35% of cells | 9.10% | `make cell-share`, p18 |
| Router violations, antennas | none | 0 (the kit has no antenna rules) | sign-off, p18 |
| DRC deck on the GDS | no error class beyond a stock block's | 0 markers outside the 14 rules that stock blocks break, in 185 of 925 windows | sign-off, p18 |
| LVS (pins and nets of the GDS) | passes | passes | sign-off, p18 |
| Equivalence, routed netlist to RTL | proved | proved (scan held off) | `make equivalence`, p18 |
| Coverage | 90% of lines and branches | 98.98% lines, 97.49% branches | sign-off, p18 |
| Mutants caught by the bench | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | sign-off, p18 |
| No control output unknown after reset | none | 0 misses | `make xcheck`, p18 |

The SRAM views are typical only, so every figure on a path or power of an
SRAM is an estimate. Sign-off counts each SRAM at its Liberty power plus the
specification's figure, 156.4 mW in all, which is more than the
specification asks for, so the functional IR drop is read high.

## Release 1.1

**Release 1.1** makes the writer realign to `s_axis_tuser` after a beat out
of place (Sound-speed estimator interfaces, section 2), with the `ID`
version field 0x02. It is built as an ECO on release 1.0's routed database:
the RTL, testbench and model changes are patches in `eco/realign/`, applied
to a copy in `build/realign/src/`, and `make realign-gds` runs the ECO's
stages (`mk/eco.mk`, `runs/e01_realign.rst`). Its sign-off configuration is
`signoff/sse_realign.toml`. **Release 1.1 is not signed off**: its sign-off
passes every check but the ECO's own goals, whose ceiling on nets rerouted
is missed after three attempts and stands in `signoff/pending`.
The layout of release 1.1 is run e03, which the ECO stages of commit
2d15ebf and later build; commit e615bc3 gives the same DEF, netlist, chains
and parasitics. Its sign-off with the release bars ended with `SIGNOFF FAIL
sse_realign: 30 passed; failed: goals` (`runs/signoff.rst`), and every own
script passes on it. `make signoff` in a clean checkout of
commit d6fb0ec, with an empty build folder, rebuilt release 1.0 and the ECO
and ended with `SIGNOFF OPEN sse_realign (not signed off): 28 passed; open:
goals` after `SIGNOFF PASS sse: 28 passed`. Release 1.1 is commit 97c3621, the
commit that records run e03's figures; its views are recorded in
`runs/handoff.rst`, with the status that it is not signed off.

The following table gives the ECO's figures against its own targets (the
sign-off's frozen check on each run). Run e03 is the layout of release 1.1.

| ECO target | Limit | e01 | e02 | e03 |
|---|---|---|---|---|
| Start cells moved | 0 | 0 | 0 | 0 |
| Cells added | at most 220 | 238, missed | 197 | 197 (139 in the copied cones, 58 repair cells) |
| Cells removed | at most 160 | 107 | 107 | 107 (4 flip-flops, 103 gates of the old cones) |
| Cells resized | no limit | 0 | 0 | 0 |
| Nets rerouted | at most 400 | 1,167, missed | 970, missed | 452, missed |
| Ports, pins, pin order, outline, placement, clock tree | unchanged but the listed cells | unchanged | unchanged | unchanged |
| Scan chains | 32, within 5% | 465 to 468 | 465 to 468 | 465 to 468 flip-flops |

Run e02 dropped the edit stage's slew repair, and run e03 routes the changed
nets with every other net's wiring held in place, releasing 16 held nets
for pin access and spacing. In e03 the nets whose pins change (197 new, 107
removed and 130 start nets) already come to 434, so the ceiling, which was
set before the layout from the cones alone, cannot be met by the route
(`runs/e01_realign.rst`, section 6).

![Release 1.1](doc/images/sse_realign.png)

The picture shows the layout of run e03 drawn as the floorplan above, with
the 197 cells that the ECO added in black (`make realign-image`): the new
writer cones and their repair buffers in the centre of the core, beside the
writer's beat and frame counters, the buffers under the beamformer pins, and
the `ID` cone beside the AHB-Lite pins.

Release 1.0's targets on the layout of run e03 are given in the following
table, from its sign-off with the release bars (`runs/signoff.rst`) and the
own scripts on the same layout.

| Target | Limit | Run e03 |
|---|---|---|
| Setup, SS and FF: func, shift, capture | met | +16.1 / +222.1, +1,339.3 / +1,731.9, +4,296.8 / +5,003.7 ps |
| Hold, SS and FF, every mode | met | +22.9 ps (SS), +3.5 ps (FF) |
| Static IR drop, func, at 1 x | 2.4% per rail | VDD 1.23% (8.59 mV), VSS 1.21% (8.45 mV), 199.3 mW |
| Static IR drop, shift, at 1.25 x | 3% per rail | VDD 0.21% (1.49 mV), VSS 0.22% (1.52 mV) at 17.6 mW (`make ir-shift`) |
| Core skew and insertion, SS / FF | 60 ps, 380 ps | 54.0 / 359.8 ps, 53.1 / 248.2 ps |
| Fabric against the groups, SS / FF | 30 ps | 7.3 ps, 11.4 ps |
| Shift group skews, SS / FF | 60 ps | 35.7, 26.2, 37.3, 49.2 ps / 24.4, 22.7, 32.1, 45.2 ps |
| Spread of the group means, SS / FF | 100 ps | 4.3 ps, 9.8 ps |
| Scan chains | 32, within 5% | 32 chains of 465 to 468 flip-flops (14,940) |
| Shift through every chain | passes | 0 mismatches (`make shift-sim`) |
| Hold buffers, SLVT | under 7% of cell area, at most 35% of cells | 5.06%, 9.17% (`make cell-share`) |
| DRC, LVS, router, four-state check | clean | pass, pass, 0 violations, 0 misses |
| Equivalence with the patched RTL | proved | sign-off rtl and equiv pass; `make realign-proof` proves both steps |
| Coverage | 90% of lines and branches | 98.98% lines, 97.52% branches |
| Mutants on the patched RTL | 26 of 30, 14 of 20 | 27 of 30 (one more equivalent), 20 of 20 |

## What is closed and what is open

Closed for release 2.1: the sign-off with the release bars and every own
script (`make signoff-2.1`), its specification (`doc/plan.rst`, section
10), the interfaces and integration notes of every release's reset and
`ID`, the review of the change (`doc/design_review.rst`, section 7, rows
M1-1 to M1-6), the RTL, bench and unit bench patches (`eco/m1/`), the
`ITERATIONS` reset derived from LANES, the test constraints that hold the
clock mux selects (`constraints/m1/`), the ECO on release 2.0's routed
layout (`make m1-gds`), its hand-off views with the mask and spare lists
(`make m1-handoff`, every check passing, the LEF equal to release 2.0's,
the shift and capture SDCs from release 2.1's constraints) and the guard
that holds release 2.0's build inputs.

Left open for release 2.1, with their reasons:

* The route took the 26 changed nets up to M7, so 13 masks change. A route
  held to the lower layers was not tried.
* The shift multicycle on `test_mode` into the clock gates of groups 1 to 3
  rests on the test protocol (`test_mode` static through a test, interface
  document, section 7). No proof or bench assertion covers it, since the
  shift simulation ties `test_mode` to 1.
* Sign-off's constraint check passes release 2.0's test constraints, since
  its own timer passes the clock through a gate with SE held at 1 and so
  leaves no register unclocked. It cannot show that a timer which follows
  the gate's arcs as written leaves 3,714 endpoints untimed with them;
  `make m1-test-clocks` checks that instead.
* The top-level bench cannot show the metastable and crossing-delay margins
  of the reset, since sign-off's bench may not reach inside the design; the
  unit bench's synchronizer model shows them (`make m1-unit`), and its sweep
  starts the chain on core edges, so it does not reach the derivation's
  worst case.
* The four-state check on the layout leaves `scan_out` out: 21 chains end on
  data registers that are never reset.

Closed for release 2.0: its specification (`doc/plan.rst`, section 9), the
review of the grade (`doc/design_review.rst`, section 6), its RTL patch, flow,
spare cells, pin ECO and hand-off views (`make grade-handoff`, every check
passing), and the checks that keep releases 1.0 and 1.1 as they were.

Closed for release 1.0: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the reference model (`model/`), the RTL of
every unit (`rtl/`, frozen), the unit benches and the top-level testbench, the
constraints of the three modes (`constraints/`), the flow from synthesis
through scan stitching, clock trees, routing, fillers and GDS (`flow/`), the
hand-off views (`make handoff`) and the integration notes
(`doc/integration.rst`). The whole sign-off passes, and so does every own
script. The closure of run p13's misses is recorded in
`runs/p15_via_keepouts.rst` (DRC) and `runs/p16_clock_closure.rst` (port
buffers, core skew, SRAM clock lead).

Left as they are, with their reasons:

* The DRC deck judges 185 of the die's 925 windows. The cause of the V1
  corner rule that p13 broke was counted over the whole die instead
  (`make via-proximity`: 0 router V1 cuts within 23 nm of a cell's own).
* Mutants 7, 11 and 13 of the project's records survive the sign-off's
  mutant check. Mutant 7 is equivalent. Mutants 11 and 13 change no port
  for any input the top-level bench may apply; unit benches catch both
  (`runs/mutants.rst`).
* The shift mode's multicycles rest on assertions of the shift simulation,
  named beside each constraint, and not on a proof.
* The SRAM clock pins are not ahead of their feeders (18.8 ps behind at FF);
  hold cells meet the SRAM input hold instead, as the specification now says
  (DR-26).
* Metal fill beyond filler cells: the kit's flow has no fill rules.

Open for release 1.1:

* The ECO's ceiling of 400 nets rerouted is missed in all three attempts:
  1,167 in e01, 970 in e02 and 452 in e03. The nets whose pins change come to
  434 on their own.
* The direct equivalence proof of the ECO's layout against the patched RTL
  ends undecided, since the synthesis hints of the patched RTL do not follow
  release 1.0's registers outside the cones. `make realign-proof` proves it
  in two steps instead, the resynthesized netlist against the RTL and the
  layout against that netlist, and sign-off's own rtl and equiv checks pass.
* Three start nets whose pins did not change lost their wires to a repair
  move of the edit stage that was taken back, and are routed again.
* The sign-off of run e03 with the release bars fails on that goal alone,
  since the release bars let no pending item stand.

Open for release 2.0:

* The locked bench's minimum-reset runs hold `rst_n` for 17 cycles, below the
  grade's minimum of 18; they pass because simulation shows no metastable
  sample. The grade's copy of the crossing unit bench runs at 800 ps with
  18 cycles (`make grade-unit-control`).
* Release 1.1's copies of the crossbar and host interface unit benches fail
  on release 1.1's RTL (release 1.0's framing faults and `ID`); the grade's
  copies are fitted by `grade/tests.patch`, release 1.1's are left as they
  are.
* Sign-off's rtl check rests 1,436 of 49,249 compare points, the lanes'
  partial products, on 20,000 random cycles rather than a proof; the own
  equivalence proof of the routed netlist is complete.
* The spares are enough by count; a fix far from a group pays up to one
  group pitch (about 60 um) of wire (review row SG-9).
* The clock script reads release 1.0's functional constraints, whose period
  does not enter the arrival times it measures.
* The pin ECO leaves the grade's pins FIXED where release 1.0's are PLACED;
  their positions, layers and sizes are equal.

Releases 1.0 to 2.0, as they are:

* Their shift and capture constraints hold `test_mode` at 1. Sign-off's
  timer passes the clock through the clock gates with SE held, so their
  sign-off hold figures in shift and capture include the gated flip-flops:
  on release 2.0's cells, release 2.0's constraints gave the same 67,848
  shift checks as release 2.1's less the 36 new `test_mode` checks at the
  gates (`runs/m04_test_modes.rst`). Their hand-off SDCs, read in a timer
  that follows the gates' arcs as written (plain OpenSTA), leave 3,714
  endpoints behind the gates untimed, shown on release 2.0's layout;
  releases 1.0 and 1.1 were not run.
* They reset `ITERATIONS` to 8 at every LANES, which is right only at the 8
  lanes they are built with.

The design is one level, so flat timing across a hierarchy does not apply.

## Building and checking

The project needs the sign-off command `signoff` (version 1.6 or later) and the
tools named in `tools/README.rst`, which also says which tool runs each step.
ASAP7 comes from the installed flow's platform folder (`$FLOW_HOME`).

    make flow               synthesis to GDS in build/sse/ (about 10 minutes on 8 threads)
    make unit               unit benches of every unit
    make bench              top-level testbench, every run
    make model-check        schedule model and the normal operator against A^T W A
    make xcheck             four-state simulation: no control output unknown after reset
    make check-floorplan    floorplan and pin targets on the placed layout
    make chain-check        scan chains of the routed netlist against their definitions
    make shift-sim          shift through every chain of the routed netlist
    make check-layout       routed layout: placement, supplies, wiring, rules, slack
    make clock-report       clock skew, insertion, fabric balance, shift groups
    make cell-share         hold-buffer area and SLVT share
    make ir-shift           static IR drop in shift
    make equivalence        routed netlist against the RTL
    make handoff            GDS, LEF, Liberty at SS and FF, netlist and chains, SPEF, SDC, with checks
    make via-proximity      router V1 cuts beside the cells' own, over the whole die
    make floorplan-image    placed layout without wires, as in this file
    make signoff-function   signoff run --only lock,design,bench,mutants,coverage
    make signoff-early      signoff run --early on the placed layout
    make signoff            the sign-off and own scripts of all four releases (SIGNOFF_JOBS, SIGNOFF_FLAGS)
    make signoff-1.0        release 1.0: its layout, sign-off, own scripts and the checks CI no longer runs
    make signoff-1.1        release 1.1: its ECO on release 1.0's layout, sign-off and own scripts
    make signoff-2.0        release 2.0: its layout, sign-off and own scripts
    make realign-src        release 1.1's sources: the patches of eco/realign/ applied to a copy
    make realign-bench      release 1.1's testbench on its patched RTL
    make realign-gds        release 1.1's ECO on release 1.0's routed database, to GDS in build/realign/
    make realign-proof      the ECO's layout against the patched RTL, in two proofs
    make realign-signoff    the ECO's sign-off and the own scripts on its layout
    make realign-handoff    release 1.1's hand-off views from the ECO's database
    make realign-image      release 1.1's layout with the ECO's cells
    make grade-src          release 2.0's sources: grade/ patches on release 1.1's sources, in a copy
    make grade-gds          release 2.0's flow, synthesis to GDS in build/sse_1g25/ (about 25 minutes on 8 threads)
    make grade-function     signoff run --only lock,design,bench,mutants,coverage on sse_1g25
    make grade-unit         unit benches on the grade's RTL; grade-unit-control the crossing bench alone
    make grade-xcheck       four-state check on the grade's RTL
    make grade-early        early sign-off on the grade's placed layout
    make grade-check-floorplan  floorplan targets, and the die held to release 1.0's
    make grade-chain-check, grade-check-layout, grade-equivalence, grade-spares   checks of the grade's layout
    make grade-signoff      the grade's sign-off and own scripts (as signoff-2.0)
    make grade-handoff      release 2.0's views with their checks, the abstract against 1.0's, the spare list
    make grade-image        the grade's layout with its spare cells
    make m1-src             release 2.1's sources: eco/m1/ patches on release 2.0's sources, in a copy
    make m1-bench           release 2.1's testbench; m1-function with mutants and coverage
    make m1-unit            unit benches on release 2.1's RTL, with the reset margin sweep
    make m1-gds             release 2.1's ECO on release 2.0's routed layout, to GDS in build/sse_1g25_m1/
    make m1-paths           slack through every changed net, each mode, against the ECO's aims
    make m1-masks           layers that differ from release 2.0's GDS; fails on a base layer
    make m1-proof           the ECO's layout against the patched RTL, in two proofs
    make m1-xcheck-layout   four-state check on the ECO's routed netlist
    make m1-test-clocks     every register clocked and endpoint timed in shift and capture, in plain OpenSTA
    make m1-signoff         the ECO's sign-off and own scripts
    make m1-handoff         release 2.1's views with their checks, the mask list and the spare list
    make m1-image           release 2.1's layout with the used spares, as in this file
    make signoff-2.1        release 2.1: release 2.0's layout, the ECO, sign-off and own scripts

The test command of the repository is `bash .ci/run`. It holds every file
that the builds of releases 1.0, 1.1 and 2.0 read, and the commands of their
make targets, to release 2.0's commit (`scripts/check_frozen.sh`), runs the
model checks, the benches of releases 1.0, 1.1 and 2.0 and the four-state
checks of releases 2.0 and 2.1, runs release 2.1's function checks (its
bench, mutants and coverage on the patched RTL) and unit benches, and
builds and checks
release 2.0's layout: its flow at full size through detailed routing, the
early sign-off beside the routing, the floorplan, chain, spare-cell and
layout checks and the equivalence proof. It ends with a line of passed and
failed steps. Release 2.1's layout stage needs release 2.0's routed layout
and runs in `make signoff-2.1`, not in CI. Release 1.0's flow, unit and
top-level benches, floorplan check, early sign-off, mutants and coverage,
and release 1.1's ECO stages and layout checks, run in `make signoff-1.0` and
`make signoff-1.1`.

`bash .ci/run` in a fresh clone of commit 6e85087 with an empty HOME passed
all 17 steps in 780 s.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level testbench, unit benches, scan and four-state benches, generated cases |
| `model/` | bit-accurate reference model and case generator |
| `constraints/` | SDC for `func`, `shift`, `capture` and the flow; `1g25/` the grade's; `m1/` release 2.1's shift and capture |
| `flow/` | floorplan, grid, pins, scan, placement, clock tree, routing, GDS and view scripts; `1g25/` the grade's settings, outline, pins, spares, and links to the rest; `m1/` release 2.1's edit and finish stages |
| `eco/realign/`, `grade/`, `eco/m1/` | patches on the sources of releases 1.1, 2.0 and 2.1, their design files, and release 2.1's spare mapping table |
| `scripts/` | own checks: floorplan, chains, layout, clocks, cell share, shift IR |
| `tools/` | synthesis script, tool commands and hooks, proof excerpts |
| `signoff/` | sign-off configuration, locked limits, bump feed points, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, records of the runs that decided something, sign-off excerpts |

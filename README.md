<!-- ------------------------------------------------------------------------ -->
<!-- README.md : sound-speed estimator block                                  -->
<!-- ------------------------------------------------------------------------ -->

# Wetzlar-SSE

Wetzlar-SSE is the sound-speed estimator of an ultrasound scanner ASIC, built as
one flat level `sse` in ASAP7 at 1.11 GHz (901 ps). Complex images of eight
angles arrive on a 256-bit AXI4-Stream, common-midpoint angle pairs are
correlated over 8x8-sample patches in eight lanes, each correlation becomes an
unwrapped phase through a CORDIC, and a conjugate-gradient solver inverts the
phase map into a 512-cell slowness map that leaves on a 64-bit AXI4-Stream. A
32-bit AHB-Lite port loads configuration and the solver's kernel. The block
holds 27 SRAMs and 78,192 synthesized cells, with full scan in 32 chains on
four staggered shift clocks.

![Floorplan](doc/images/sse_floorplan.png)

The picture shows the placed layout of the closing run p18 without its
wires: the sixteen angle-buffer SRAMs in two tiers in the west, the crossbar
and lanes beside them, the result SRAMs, CORDIC and unwrap in the northeast,
the measurement store in the southeast, the solver's kernel and vector SRAMs
along the south, and the pin groups on the edges (`make floorplan-image`).
The routed layout is in `doc/images/sse_layout.png` (`make layout-image`).

## Status

**Signed off.** `make signoff`, run in a clean checkout of commit ff743fe
with an empty build folder, rebuilt the layout to GDS (run p18), ran the
whole sign-off and every own script, and ended with `SIGNOFF PASS sse: 29
passed` and every own script passing, in 9,144 s (`runs/signoff.rst`).
`signoff/pending` holds no item of `sse`. `make signoff` in a clean checkout of commit d6fb0ec, with an
empty build folder, rebuilt the layout and gave `SIGNOFF PASS sse: 28
passed` and every own script passing, with the same slack and IR figures (the lock comparison is not
applicable outside the project's workspace). The RTL is frozen at commit 127c843. The figures
below come from run p18 unless stated otherwise.

**Release 1.0** is commit 06f7f00, the commit that records run p18's
sign-off figures; its layout is that of ff743fe, since no layout input
changed between the two. The release's hand-off views are recorded in
`runs/handoff.rst`. `signoff run --release` on the same layout at 06f7f00
gave `SIGNOFF PASS sse: 30 passed` in 4,907 s (`runs/signoff.rst`).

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

The following table compares the targets with the measured results.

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

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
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
    make signoff            both releases' sign-off and own scripts (SIGNOFF_JOBS, SIGNOFF_FLAGS)
    make realign-src        release 1.1's sources: the patches of eco/realign/ applied to a copy
    make realign-bench      release 1.1's testbench on its patched RTL
    make realign-gds        release 1.1's ECO on release 1.0's routed database, to GDS in build/realign/
    make realign-proof      the ECO's layout against the patched RTL, in two proofs
    make realign-signoff    the ECO's sign-off and the own scripts on its layout
    make realign-handoff    release 1.1's hand-off views from the ECO's database
    make realign-image      release 1.1's layout with the ECO's cells, as in this file

The test command of the repository is `bash .ci/run`, which runs the function
checks beside the full-size flow through GDS, then the layout checks, the early
sign-off and the equivalence proof, and ends with a line of passed and failed
steps. CI also runs release 1.1's bench (`signoff run --only
lock,design,bench` on `sse_realign`), and the ECO's layout stages from the
routed database through fillers beside the layout checks, followed by the
layout and chain checks of the ECO's layout. The ECO's mutants, coverage,
GDS and whole sign-off run only in `make signoff`. A trial in a fresh clone
of commit e615bc3 with an empty HOME passed all 15 steps in 1,564 s on this
machine's 15 cores, while a whole sign-off ran beside it on eight jobs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level testbench, unit benches, scan and four-state benches, generated cases |
| `model/` | bit-accurate reference model and case generator |
| `constraints/` | SDC for `func`, `shift`, `capture` and the flow |
| `flow/` | floorplan, grid, pins, scan, placement, clock tree, routing, GDS and view scripts |
| `scripts/` | own checks: floorplan, chains, layout, clocks, cell share, shift IR |
| `tools/` | synthesis script, tool commands and hooks, proof excerpts |
| `signoff/` | sign-off configuration, locked limits, bump feed points, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, records of the runs that decided something, sign-off excerpts |

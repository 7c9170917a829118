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

![Routed layout](doc/images/sse_layout.png)

The picture shows the routed layout of run p13: the sixteen angle-buffer SRAMs
in two tiers in the west, the crossbar and lanes beside them, the measurement
store in the southeast, the solver's kernel and vector SRAMs along the south,
and the result SRAMs in the northeast.

## Status

The design is **not signed off**. The RTL is frozen at commit 127c843. The
layout of run p13 is routed to GDS with no router violation, and the whole
sign-off command was run on it in every mode and check (`runs/signoff.rst`);
its misses are listed in `signoff/pending` with their figures. The figures
below come from run p13, built by the scripts of the commit that adds `runs/signoff.csv`, and from the
sign-off run recorded there; the RTL has not changed since its freeze.

The following table compares the targets with the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Strip interval x lanes | at most 16,384 | 2,048 x 8 = 16,384 | bench `test=workload` |
| Solve at default settings | within a frame (65,536 cycles) | 63,603 cycles | bench `test=workload` |
| Synthesized cells | nearest 80,000, at most 110,000 | 78,192 at LANES = 8 (14,942 registers) | p13 |
| Outline and utilization | 3:2 at 63% | core 358.88 x 239.22 um, die 363.20 x 243.54 um, 63.0% (66% routed) | p13 |
| Setup, func, SS and FF | met | +28.8 ps (SS), +220.4 ps (FF) | sign-off, p13 |
| Hold, func, SS and FF | met | +39.8 ps (SS), +5.5 ps (FF) | sign-off, p13 |
| Setup, shift and capture, SS and FF | met | +1,359.7 ps or more | sign-off, p13 |
| Hold, shift and capture, SS and FF | met | +39.8 ps (SS), +5.5 ps (FF) | sign-off, p13 |
| Static IR drop per rail, func, 1.25 x power | at most 3% (2.4% at 1 x) | passes sign-off's 2.4% bar | sign-off, p13 |
| Static IR drop per rail, shift, 1.25 x power | at most 3% | 0.24% VDD, 0.22% VSS (17.6 mW) | `make ir-shift`, p13 |
| Core skew, insertion delay, SS | 60 ps, 380 ps | **64.1 ps** (miss), 326.1 ps | `make clock-report`, p13 |
| Core skew, insertion delay, FF | 60 ps, 380 ps | 53.3 ps, 224.1 ps | `make clock-report`, p13 |
| Fabric tree against the core groups | within 30 ps | 21.1 ps (SS), 24.6 ps (FF) | `make clock-report`, p13 |
| SRAM clock lead over its feeders, FF | at least 22 ps | **-41.0 ps** (miss; hold met by hold cells) | `make clock-report`, p13 |
| Shift group skew, group mean spread | 60 ps, 100 ps | 55.8 ps worst (SS), 21.4 ps | `make clock-report`, p13 |
| Scan chains | 32, placement-ordered, within 5% | 32 chains of 466 or 467 flip-flops | `make chain-check`, p13 |
| Shift through every chain | passes | 0 mismatches, 0 protocol violations | `make shift-sim`, p13 |
| Hold buffers | under 7% of cell area | 4.79% | `make cell-share`, p13 |
| SLVT share | at most 35% of cells | 8.86% | `make cell-share`, p13 |
| Router violations, antennas | none | 0 (the kit has no antenna rules) | p13 |
| DRC deck on the GDS | no error class beyond a stock block's | **150 markers** in two rules (V1.S.2 149, V0.M1.AUX.3 1) in 185 of 925 windows | sign-off, p13 |
| LVS (pins and nets of the GDS) | passes | passes | sign-off, p13 |
| Equivalence, routed netlist to RTL | proved | proved in 35 s (scan held off) | `make equivalence`, p13 |
| Coverage | 90% of lines and branches | 98.98% lines, 97.49% branches | sign-off, p13 |
| Mutants caught by the bench | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `runs/mutants.rst` |
| No control output unknown after reset | none | 0 misses | `make xcheck` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table with both reviews of the plan (`doc/design_review.rst`), the reference
model (`model/`), the RTL of every unit (`rtl/`, frozen), the unit benches and
the top-level testbench with twelve runs, the constraints of the three modes
(`constraints/`), and the flow from synthesis through scan stitching, clock
trees, routing, fillers and GDS (`flow/`). Setup and hold are met in every mode
at SS and FF by sign-off, as are the functional IR drop, the shift IR drop,
placement, grid, routing, LVS, equivalence, crossings, coverage and the hold
and SLVT budgets.

Open, each listed in `signoff/pending` with its figure: two DRC rules of the
kit's deck that the router does not hold (V1 corner spacing under M2 end caps,
149 markers in the sampled windows, and one V0 width), three ports without a
buffer (`clk` and `shift_clk0` feed their muxes directly, and repair removed
the buffer of `s_axis_tvalid`), the core skew at SS (64.1 ps against 60 ps by
the clock script's late, derated arrivals) and the SRAM clock lead (41 ps
behind the feeders at FF instead of 22 ps ahead; the SRAM input hold is met by
hold cells). A later
flow run needs its own sign-off before these rows can go.

The design is one level, so flat timing across a hierarchy does not apply.

## Building and checking

The project needs the sign-off command `signoff` (version 1.6 or later) and the
tools named in `tools/README.rst`, which also says which tool runs each step.
ASAP7 comes from the installed flow's platform folder (`$FLOW_HOME`).

    make flow               synthesis to GDS in build/sse/ (about 15 minutes on 8 threads)
    make unit               unit benches of every unit
    make bench              top-level testbench, every run
    make model-check        schedule model and the normal operator against A^T W A
    make xcheck             four-state simulation: no control output unknown after reset
    make check-floorplan    floorplan and pin targets on the placed layout
    make chain-check        scan chains of the routed netlist against their definitions
    make shift-sim          shift through every chain of the routed netlist
    make check-layout       routed layout: placement, supplies, wiring, rules, slack
    make clock-report       clock skew, insertion, SRAM lead, shift groups
    make cell-share         hold-buffer area and SLVT share
    make ir-shift           static IR drop in shift
    make equivalence        routed netlist against the RTL
    make handoff            GDS, LEF, Liberty at SS and FF, netlist and chains, SPEF, SDC
    make signoff-function   signoff run --only lock,design,bench,mutants,coverage
    make signoff-early      signoff run --early on the placed layout
    make signoff            the whole sign-off and every script above

The test command of the repository is `bash .ci/run`, which runs the function
checks beside the full-size flow through GDS, then the layout checks, the early
sign-off and the equivalence proof, and ends with a line of passed and failed
steps.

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

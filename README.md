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
holds 27 SRAMs and about 78,500 synthesized cells, with scan on four staggered
shift clocks.

![Placed layout](doc/images/sse_place.png)

The picture shows the placed layout of run p07: the sixteen angle-buffer SRAMs
in two tiers in the northwest, the measurement store in the southeast, the
solver's kernel and vector SRAMs along the south, and the result SRAMs in the
northeast.

## Status

The design is **not signed off**. The RTL, reference model and testbench are
complete and pass, and the flow reaches placement at full size with positive
setup slack at SS. Scan stitching, clock trees, routing, GDS and the full
sign-off run have not been done yet, so every target below that needs them is
open. The figures come from the runs named in the table, recorded in `runs/`, on
the RTL of commit dac9068.

The following table compares the targets with the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Strip interval x lanes | at most 16,384 | 2,048 x 8 = 16,384 | bench `test=workload` |
| Synthesized cells | nearest 80,000, at most 110,000 | 78,525 at LANES = 8 | p07 |
| Outline and utilization | 3:2 at 63% | core 358.99 x 239.22 um, 63.0% (65% placed) | p07 |
| Placed setup, func, SS | within 45 ps of zero | WNS +25.3 ps, TNS 0 (ideal clocks) | p07 |
| Placed setup, func, FF | met | WNS +251.5 ps, TNS 0 (ideal clocks) | p07 |
| Placed setup, shift and capture, SS and FF | met | WNS +3,580 ps or more, TNS 0 | p07 |
| Placed hold, all modes, SS and FF | met after hold repair | -6.5 ps (SS), -7.6 ps (FF) before the tree and repair | p07 |
| Setup and hold, all modes, SS and FF, 5% OCV | met | open: no clock tree or routing yet | |
| Static IR drop per rail at 1.25 x power, func and shift | at most 3% | open | |
| Core skew and insertion delay | 60 ps, 380 ps | open | |
| Shift group skew, group mean spread | 60 ps, 100 ps | open | |
| Scan chains | 32, placement-ordered, lengths within 5% | open: flip-flops swapped, not stitched | |
| Hold buffers | under 7% of cell area | open | |
| SLVT share | at most 35% of cells | 7.4% of placed cells (no tree yet) | p07 |
| Equivalence, placed netlist to RTL | proved | proved (scan held off) | p07 |
| Mutants caught by the bench | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `runs/mutants.rst` |
| Early sign-off on the placed layout | constraints and taps clean | all pass but the scan-port bounds, pending until stitching | p07 (CI) |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the reference model (`model/`), the RTL of
every unit (`rtl/`), the unit benches and the top-level testbench with twelve
runs, the constraints of the three modes (`constraints/`), synthesis, the
floorplan, power grid, pins, scan flip-flop swap and placement (`flow/`), and
the floorplan check.

Open: scan stitching and the chain definitions, clock tree synthesis, hold
repair, routing, GDS, the full sign-off run in every mode and corner, the
project's own scan shift simulation, IR drop in shift, clock and hold-buffer
scripts, the four-state reset check, coverage, and the hand-off views. The
items that sign-off fails today are listed in `signoff/pending`. Flat timing
across a hierarchy does not apply, because the design is one level.

## Building and checking

The project needs the sign-off command `signoff` (version 1.6 or later) and the
tools named in `tools/README.rst`, which also says which tool runs each step.
ASAP7 comes from the installed flow's platform folder (`$FLOW_HOME`).

    make unit               unit benches of every unit
    make bench              top-level testbench, every run
    make model-check        schedule model for LANES 3 to 10
    make flow               synthesis, floorplan and placement in build/sse/
    make check-floorplan    floorplan and pin targets on the placed layout
    make signoff-function   signoff run --only lock,design,bench
    make signoff-early      signoff run --early on the placed layout
    make equivalence        placed netlist against the RTL

The test command of the repository is `bash .ci/run`, which runs all of the
above and ends with a line of passed and failed steps.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level testbench, unit benches, generated cases |
| `model/` | bit-accurate reference model and case generator |
| `constraints/` | SDC for `func`, `shift`, `capture` and the flow |
| `flow/` | floorplan, grid, pins, scan swap and placement scripts |
| `tools/` | synthesis script and tool commands |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and records of the runs that decided something |

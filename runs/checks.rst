.. ----------------------------------------------------------------------------
.. checks.rst : the project's own checks seen to fail
.. ----------------------------------------------------------------------------

Own checks
==========

Each of the project's own checks was seen to fail on the bad input given in
the following table.

========================  ======================================================  ============================================
Check                     Bad input                                               Result
========================  ======================================================  ============================================
``make model-check``      a CORDIC slower than 64/LANES (``--drain-interval 9``)  SCHEDULE FAIL at lanes 8, 9 and 10
crossbar unit bench       operand register loaded one cycle late                  "operand loaded 6 cycles after its address"
crossbar unit bench       idle cycle between rounds                               "strip interval 1664.000"
CORDIC and store benches  24 altered copies of the RTL                            23 caught; the one left changes latency only
solver unit bench         one flipped bit in the expected map                     26 errors, exit 1
AHB unit bench            solver busy left out of the busy check                  9 errors
AHB unit bench            ``rst_n`` held 8 core cycles                            4 to 7 errors
top-level bench           one correlation bit flipped in the lane                 map mismatches in three runs
top-level bench           asynchronous clear of ``s_axis_tready`` removed         reset runs fail
top-level bench           resets shorter than their minimum                       ``reset_min`` fails
``tests/run_bench.sh``    a run list with a failing run                           exit 1
``make check-floorplan``  an SRAM turned FS, ``haddr[0]`` at x = 300 um           both misses printed, exit 1
``make equivalence``      one XOR2 changed to XNOR2 in the netlist                no proof (exit 2), counted as a failure
``make model-check``      normal operator as one shift-invariant kernel           NORMAL FAIL, 20 entries, x[0] 2 against 1
solver unit bench         class bits forced to 0, skip mask ignored               unit bench fails
AHB unit bench            old kernel rule, lock not driven, late commit           each fails its check
crossbar unit bench       round waits for the next strip's bank (plan's rule)     "drain stopped at 1022 of 1024 results"
top-level bench           asynchronous clear of ``s_axis_tready``                 "changed away from a rising core edge"
top-level bench           grant without the solver idle                           "kernel granted during a solve"
top-level bench           solver never starts (lock tied 1)                       "isolated frame ... map incomplete"
``make xcheck``           ``m_axis_tlast`` or ``hresp`` without reset             19,069 and 1 misses, FAILED
``make xcheck``           ``SIM_RUN`` empty or naming no simulator                exit 1
``make chain-check``      SI rewired, flops swapped, a flop left out, parity      exit 1 for each; a truncated file exit 2
                          flipped, wrong group clock, SE on ``test_mode``,
                          chain ending on a synchronizer, lengths 6% apart
``make shift-sim``        one SI rewired; a flop left out of the chain file       mismatches on chain 5; X at ``scan_out``
``make shift-sim``        ``scan_en`` falling 4.4 ns into a shift cycle           protocol monitor fails, chains 16 to 31
                                                                                  one shift short
``make shift-sim``        ``hwdata[5]`` XORed into one SI of chain 5; that        port table refuses each ("reaches pin SI",
                          flop's SE on ``hready``; ``m_axis_tdata[7]`` XORed      "reaches pin SE", "reaches output"), exit 1
                          with ``hsel``
shift ``inputs_ignored``  the SI and SE netlists above, run past the port table   241 and 137 unload misses on chain 5, FAIL;
                                                                                  the steady-input run passes both
shift ``outputs_loaded``  the ``m_axis_tdata[7]`` netlist, with the port table    3 of 6 samples miss, FAIL; the steady-input
                          of run p13                                              run passes
shift ``outputs_strobe``  ``+strobe_early``: samples one cycle sooner, in the     6 of 6 samples too soon, FAIL; the other
                          last shift cycle                                        checks pass
``make clock-report``     chain file with every group rotated; no SPEF            14,925 flops on the wrong clock; FAIL
``make cell-share``       hold prefix matching most cells; all cells SLVT         51% hold area; 79.6% SLVT; FAIL
``make ir-shift``         one bump a rail; VCD annotating 2 of 396,258 pins       15.2% and 12.7%; FAIL
``make check-layout``     supplies not connected again after new cells            1,796,876 supply faults, FAIL
GDS merge                 LEF list without the technology LEF                     "vias of the DEF missing", exit 1
``make handoff-lef``      the router's own abstract, one supply pin a net         VDD 1 port for 18 bumps, VSS 1 for 17, FAIL
``make handoff-lef``      ``clk`` 0.5 um off its edge, one VDD port left out      21 faults (edge counts, 17 ports for 18 bumps), FAIL
``make compare-views``    SS view written without the 5% derates                  634 of 838 figures beyond tolerance (up to 48.6 ps), FAIL
``make compare-views``    the SS view timed at FF                                 761 of 838 figures beyond tolerance, FAIL
``make compare-views``    FF view written with both corners loaded                minimum periods of SS, 340.1 and 507.8 ps off, FAIL
``make compare-sdc``      ``func_SS.sdc`` with another ``core_clk`` register      654 of 905 slacks beyond 1 ps (up to 10.2 ps), FAIL
``make compare-sdc``      plain delays in place of the reference registers        70 AHB-Lite output slacks 37.7 ps off, FAIL
``make compare-sdc``      the original ``func.sdc``, which loads the helper       "still load the sign-off helper", FAIL
``make via-proximity``    the GDS of run p13, routed with the kit's cell LEFs     424 router V1 cuts within 23 nm, FAIL
========================  ======================================================  ============================================

The altered copies lived only in the build folder and are not part of the
repository. The supply fault of the layout check was a real one, in the first
routed trial: the cells added after the floorplan were not connected to the
supplies, and the finish stage now connects them again. The equivalence checker did not reach a counterexample on the
changed netlist within its budget; it ended without a proof, which the stage
treats as a failure, as it treats a time-out.

The four multicycle paths of the shift constraints are inside one clock
for the registers of group 0. They are asserted by three named checks of the
shift simulation of run p13: ``inputs_ignored`` drives every functional input
at random between the group edges and requires an exact unload,
``outputs_strobe`` requires that the bench samples the functional outputs
only after a dead cycle, and ``outputs_loaded`` requires that they then show
the loaded registers. Before the runs, the port table refuses a netlist in
which a functional input reaches anything but a D pin, or a functional output
anything but a buffer path from its register. The altered netlists lived in
the build folder only. The bench's ``+strobe_early`` stays in as the bad input
of ``outputs_strobe``.

The hand-off checks were run on the views of run p13 (Hand-off views of run p13),
each bad input written beside them in a scratch folder. A view written with
the port driving cells could not serve as a bad input, since the router
writes the same file with and without them.

The ECO's proof of a netlist against another (``tools/eco_equiv.sh``) was
seen to fail in the cone search of run e01. Its first round proved release
1.0's netlist with the 33 cones found by simulation against the patched
netlist and found the two points ``u_ahb.hrdata[0]`` and ``u_ahb.hrdata[1]``
different, whose cones read the ID constant that the patch changes (exit 2,
the points listed). The second round, with those cones, proved the netlists
equal. ``make realign-proof`` uses the same script for the layout against
the resynthesized netlist, and the routed proof of ``tools/equiv.sh`` for
that netlist against the patched RTL. The direct proof of the ECO's layout
against the patched RTL ended undecided (exit 2), which the project counts
as a failure, so the two-step proof stands in for it.

Release 2.0 added the following own checks, each seen to fail on the bad
input given in the following table.

==============================  ======================================================  ============================================
Check                           Bad input                                               Result
==============================  ======================================================  ============================================
``scripts/check_frozen.sh``     one comment line added to ``flow/route.tcl``            ``flow/route.tcl: FAILED``, exit 1
``scripts/check_frozen.sh``     ``THREADS := 3`` in a new make file                     recipe lines differ (``THREADS=3``), exit 1
``scripts/check_frozen.sh``     the grade's rule for release 1.0's abstract             "overriding recipe", recipes differ, exit 1
``scripts/check_die.py``        release 1.0's floorplan against a die 0.1 um taller     FAIL, exit 1
``scripts/compare_lef.py``      release 1.1's abstract with ``clk`` moved by 1 um       "pin clk: shapes differs", FAIL, exit 1
``scripts/compare_lef.py``      the abstract of run g05 against release 1.0's           324 pins' shapes differ, FAIL, exit 1
``scripts/spare_list.py``       the placed DEF with one spare cell removed              "spare_c2r1_XOR2x2_0 is missing", exit 1
``scripts/spare_list.py``       a spare flip-flop left out of the chain file            exit 1
``scripts/spare_list.py``       one function's count under 1.5 times its cone count     exit 1; missing section or file exit 2
AHB unit bench, grade's copy    release 1.0's ID value and framing on release 1.1's     14 errors on each of four seeds
                                RTL
==============================  ======================================================  ============================================

Two rows had no planted input. A rule of the grade's make file for release
1.0's abstract overrode release 1.0's own, and the frozen check failed on it
during development; the rule was removed. The pin placer put 324 pins of run
g05 away from release 1.0's positions along their edges, and the abstract
comparison failed on the hand-off of g05; the grade's pins now come from a
table of release 1.0's positions (``flow/1g25/pin_positions.tcl``). The last row is
release 1.1's own copy of the bench, which release 1.1 left at release
1.0's ID and framing; the grade's copy was fitted by ``grade/tests.patch``.
The crossbar unit bench fails on release 1.1's RTL in the same way, on the
framing faults that it injects with release 1.0's rules ("strip 21 item 0:
tags item 0 strip 0 last 1"); the grade's copy streams correct framing,
which release 1.1's top-level realign run covers.

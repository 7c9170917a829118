.. ----------------------------------------------------------------------------
.. checks.rst : the project's own checks seen to fail
.. ----------------------------------------------------------------------------

Own checks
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
========================  ======================================================  ============================================

The altered copies lived only in the build folder and are not part of the
repository. The equivalence checker did not reach a counterexample on the
changed netlist within its budget; it ended without a proof, which the stage
treats as a failure, as it treats a time-out.

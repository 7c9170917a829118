.. ----------------------------------------------------------------------------
.. signoff.rst : excerpts of the sign-off reports
.. ----------------------------------------------------------------------------

Sign-off excerpts
=================

These lines come from the continuous-integration run on run p07's RTL and
layout. The function checks ran with mutants; the early run judged the
placed layout's constraints and taps in every mode and corner.

Function checks (``make signoff-function``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        20 of 20 items passed, 40 s
    PASS  mutants      2 of 2 items passed, 227 s
    figures: bench_lanes=8 bench_strip_cycles=2048 bench_frame_cycles=65536 bench_solve_cycles=63226 bench_cycles=2.6473e+05
    SIGNOFF PARTIAL sse (not signed off): 4 passed; not run: coverage, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Early sign-off on the placed layout (``make signoff-early``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 22 s
    OPEN  exceptions   2 of 3 items passed, 499 s
            fail paths: 4 of 15 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:121, set_false_path at constraints/func.sdc:124, set_max_delay at constraints/func.sdc:128, set_false_path at constraints/func.sdc:131 [open: the bounds on scan_in and scan_out in func match no path until the scan stage stitches the chains after global placement]
    PASS  constrained  26 of 26 items passed, 499 s
    PASS  sdc          37 of 37 items passed, 500 s
    figures: timed_endpoints=1.1418e+05 exceptions=15 excepted_endpoints=1290 max_delays_ns=0.9

The open item is the bound on the scan ports in func, which matches no path
until the chains are stitched (listed in ``signoff/pending``).

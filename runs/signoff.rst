.. ----------------------------------------------------------------------------
.. signoff.rst : excerpts of the sign-off reports
.. ----------------------------------------------------------------------------

Sign-off excerpts
=================

These lines come from the whole sign-off run on the layout of run p13
(``signoff run signoff/sse.toml -D layout=build/p13 -j 4 --record``), with
the RTL of commit 127c843 and the scripts of the commit that added this file.
It took 8,895 s on four cores. Its figures are in ``signoff.csv``.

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

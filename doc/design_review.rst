.. ----------------------------------------------------------------------------
.. design_review.rst : findings of the plan's design review
.. ----------------------------------------------------------------------------

=============
Design review
=============

1 Method
========

The plan was reviewed against the block's requirements before design work, by
reading and by arithmetic alone. Concrete cases were worked through the plan
step by step and its budgets were recomputed. Three kinds of failure were
looked for:

* ordinary operation at the stated rates and sizes,
* limits, errors and mode changes (lane counts at the ends of the range, short
  frames, back-pressure, resets, test modes),
* budgets (area, pins, timing across boundaries and corners, clock insertion,
  power and IR drop).

Only faults that could be shown with a failing case were recorded. Each one
has been fixed in the specification, and the last column names the test or
run that covers it. A row reads "open" until that test or run exists and
passes. A second review of the plan, made later by the same method, found the
faults of section 3.

2 Findings
==========

The table lists every finding with its failing case, its severity and the fix
now in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix in the specification
     - Test or run
   * - DR-1
     - Rounds confined to one strip take ceil(256/LANES) x 64 cycles, which
       is 1,664 cycles at 10 lanes against the required 1,638.4 and 1,856 at
       9 lanes against 1,820.4.
     - serious
     - Work items are issued as one continuous stream across strip and frame
       boundaries, and a bank is released when its last item has been read.
       The mean strip interval is 16,384/LANES for every LANES from 3 to 10.
       A round whose next strip is not ready runs with its last lanes idle.
     - ``make model-check`` (schedule model, LANES 3 to 10); crossbar unit
       bench at LANES 3 to 10; bench ``test=workload``: ``strip_cycles``
       2,048 x ``lanes`` 8 = 16,384

   * - DR-2
     - A word read once and stepped one sample a cycle puts sample 3 in the
       operand register 6 to 7 cycles after its address, against the limit
       of 5.
     - serious
     - Each lane has word-wide operand registers that hold four samples and
       are loaded at most 5 cycles after the address. The lane steps through
       the samples itself.
     - crossbar unit bench assertion on every sample, worst latency 5 cycles
       at LANES 3 to 10

   * - DR-3
     - At 10 lanes, round 1 has lanes on patch 0 and patch 1, and one read
       register per angle cannot serve both patches.
     - serious
     - The per-lane word registers of DR-2 and a read schedule of at most two
       reads every four cycles per angle SRAM, from either bank.
     - crossbar unit bench shared-angle case at LANES 3 to 10; bench
       ``test=pairs`` (at 8 lanes a round never spans two patches)

   * - DR-4
     - A 12-bit complex multiply (25 partial-product rows) with the 40-bit
       adder and its clear mux in one cycle takes about 790 to 1,060 ps at
       SS, against a stage budget of 660 to 700 ps.
     - serious
     - The products are registered. Only the 40-bit add with its clear mux
       stays in one cycle, in the lanes and in the solver.
     - placed timing at SS, run p07 (ideal clocks); sign-off slack check on
       run p18 passes 54 of 54, with func setup +16.6 ps at SS
       (``setup/func/SS``, inside the unwrap, no lane path) and func hold
       +3.5 ps at FF (``hold/func/FF``)

   * - DR-5
     - With 105 ps clock-to-QN and 33 ps setup for an RVT scan flop at SS,
       5% OCV and about 350 ps of unshared clock between groups, a 720 ps
       logic budget gives -25 to -60 ps of slack.
     - serious
     - Stage budget of 660 ps between groups or far regions and 695 ps
       inside a leaf cluster (700 ps before the clock-to-QN was derated),
       with RVT scan flops assumed.
     - placed timing at SS with scan flip-flops, OCV and uncertainty, run
       p07: WNS +25.3 ps; sign-off slack check on run p18 with propagated
       clocks passes 54 of 54, func setup +16.6 ps at SS, +162.1 ps at TT
       and +222.5 ps at FF, func hold +22.8 ps at SS and +3.5 ps at FF

   * - DR-6
     - An RVT clock trunk over the 600 um from the southwest corner to the
       northeast corner gives about 470 ps of insertion delay (LVT about
       400 ps), against 380 ps.
     - serious
     - Insertion budget of 60 + 230 + 50 + 40 ps, SLVT trunk cells counted in
       the SLVT share, trunk on M7 at double width and spacing, clock wire
       estimated on M7, clock gates at the leaves.
     - clock script on run p18 with sign-off parasitics (func): insertion
       359.4 ps at SS and 247.9 ps at FF against 380 ps, port buffer
       included; core skew 53.8 ps at SS and 53.2 ps at FF against 60 ps

   * - DR-7
     - A 130,000-cell netlist passes the size ceiling of 160,000 but does not
       fit the memory of one sign-off run, which was exhausted at 150,000
       cells.
     - serious
     - At most 110,000 synthesized cells in the single level. LANES is
       lowered to meet it, below its range if need be.
     - synthesis counts 79,894 (p01) and 78,525 (p07) at LANES = 8;
       ``runs/lanes.rst``

   * - DR-8
     - Facing macro pairs with 12 um channels leave rows under 14 um wide
       beside the macros. Such rows get no tap cells, so every cell in the
       channel fails the 30 um tap rule.
     - serious
     - Tap cells as end caps on every row piece, and a tap added by script
       to any row piece still without one.
     - early sign-off tap rule on the placed layout, run p05

   * - DR-9
     - With 1 or 2 strips a frame, or more iterations, frame n+2 rewrites
       measurement slots before the first pass of frame n+1 has read them,
       and maps are lost without notice.
     - serious
     - Per-slot, per-frame interlock on the measurement store. A long solve
       stalls the CORDIC and, behind it, the lanes and the input stream.
     - bench ``test=long_solve``; measurement store unit bench with one strip
       a frame

   * - DR-10
     - With K forward taps per pair the first pass takes 2,048 x K cycles and
       each iteration through the forward operator and its transpose
       4,096 x K, so K = 16 leaves no iteration in a frame time and K = 64
       halves the lane rate.
     - serious
     - At most 25 forward taps per pair, the normal operator as precomputed
       kernels on the grid (one per position class, DR-21), and a default
       iteration count derived from the frame time.
     - bench ``test=workload``: ``solve_cycles`` 63,603 against
       ``frame_cycles`` 65,536

   * - DR-11
     - Fabric flip-flops shift on ``shift_clk0`` through a short corner tree
       (about 100 ps) while the core flip-flops of group 0 see about 350 ps,
       which is about 250 ps of skew inside group 0.
     - serious
     - The fabric tree is built to the insertion delay of the core group
       trees, within 30 ps.
     - clock script on run p18 with sign-off parasitics: fabric mean 7.3 ps
       (SS) and 11.0 ps (FF) from the group means, against 30 ps; group 0
       skew in shift 35.7 ps (SS) and 24.7 ps (FF), against 60 ps

   * - DR-12
     - Referenced to ``shift_clk0``, ``scan_en`` falls at about 4.4 ns,
       between the edges of groups 1 and 2, so chains 16 to 31 shift once
       less. No mode times this path.
     - serious
     - ``scan_en`` changes only in a dead cycle with no shift clock pulse,
       and its 4 ns input delay counts from the start of that cycle. Capture
       mode then times it for every group.
     - shift simulation of the routed netlist (run p18) follows the protocol
       through every chain with 0 misses and 0 protocol violations, and it
       fails when ``scan_en`` falls inside a shift cycle; the protocol is in
       the interface specification

   * - DR-13
     - A resynchronized ``hresetn`` keeps the AHB slave in reset for two
       cycles after the release, so a transfer in the first cycle is lost.
       ``m_axis_tvalid`` stays high for about 3 cycles after ``rst_n``
       falls.
     - serious
     - ``hresetn`` is the fabric domain's synchronous reset, used directly
       and timed as an AHB-Lite input, and the core sees it through a fabric
       register. The stream handshake registers at the pins clear within
       three clock cycles of ``rst_n`` falling (DR-25). AHB accesses to core-side
       resources during a core reset are answered with ERROR.
     - bench ``test=reset_core``, ``reset_fabric``, ``reset_both``,
       ``reset_min`` (two random starts); AHB unit bench reset sweeps

   * - DR-14
     - A 32-bit AHB write into a 256-bit kernel line overwrites the other
       seven words, because the kernel SRAM has no write mask.
     - serious
     - A 256-bit staging line in the fabric domain, committed whole while the
       solver is idle. Partial lines, sub-word writes and writes during a
       solve are answered with ERROR.
     - bench ``test=ahb``; AHB unit bench

   * - DR-15
     - A full false path on ``scan_in`` in func leaves an input unbounded
       (SI has an unconditional check), and false paths on ``test_mode`` and
       ``scan_en``, which case analysis holds constant, match no path.
     - serious
     - Case analysis alone on ``test_mode`` and ``scan_en``. A maximum delay
       that ignores clock latency, with a hold false path, on ``scan_in`` and
       ``scan_out``, each with its reason.
     - early sign-off in CI: sdc and constrained pass; whole sign-off of
       run p18 on the stitched chains: sdc 37 of 37, constrained 26 of 26,
       exceptions 3 of 3 (every exception matches a path and has a reason)

   * - DR-16
     - The next solve clears or updates x while the output stream still reads
       the previous map from the same single-port SRAM under back-pressure.
     - serious
     - The next solve makes no access to the SRAM that holds x (and q) until
       the last beat of the previous map has been sent.
     - bench ``test=backpressure``; solver unit bench with the map held
       across the next solve

   * - DR-17
     - 32-bit cell values give 72-bit dot products over 512 cells, which do
       not fit a 40-bit accumulator.
     - minor
     - 16-bit signed MAC operands with one shared exponent per vector.
     - solver unit bench and every bench map against the model, bit for bit

   * - DR-18
     - A 30 ps SRAM clock lead at SS is about 16 ps at FF. With an SLVT launch
       flop the SRAM's 50 ps input hold then misses by about 7 ps.
     - minor
     - RVT registers launch into the SRAM inputs, and hold cells at those
       inputs meet the SRAMs' 50 ps input hold, counted in the hold-buffer
       share. The SRAM clock lead of at least 22 ps at FF is no longer a
       target (DR-26).
     - sign-off hold at FF on run p18: +3.5 ps (``hold/func/FF``, slack
       check 54 of 54); cell-share script on run p18: hold buffers 5.06% of
       cell area against 7%

   * - DR-19
     - AHB-Lite pins overlapped the clock and test corner, and slowness
       stream pins sat over the kernel SRAM.
     - minor
     - AHB-Lite pins at x = 45 to 125 um and slowness stream pins at 140 to
       220 um on the south edge.
     - ``make check-floorplan`` on the placed layout, run p07

   * - DR-20
     - With ``test_mode`` held at 1 the timer propagates no edge through an
       ICG, so the flow would leave gated flip-flops unrepaired in test.
     - minor
     - The flow's own SDC leaves ``test_mode`` free, so repair sees the
       gated flip-flops in both states.
     - sign-off slack check on run p18 passes 54 of 54, with hold in shift
       and in capture +22.8 ps at SS and +3.5 ps at FF (``hold/shift`` and
       ``hold/capture``); the flow's constraints leave ``test_mode`` free

3 Second review
===============

The second review found the following faults, all in the plan as it then
stood. Each has been fixed in the specification, and the RTL, model or flow
follows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by

   * - DR-21
     - One shift-invariant normal kernel is wrong near the grid edges. With
       one pair, forward taps 1, 1 on a row of 16 cells and a true map of all
       ones, the right-hand side at cell 0 is 2, but the kernel 1, 2, 1 gives
       3 there, so the true map is no solution and the converged map
       alternates. With 5 x 5 normal taps 176 of the 512 cells are affected.
       A model written from the plan had the same error.
     - serious
     - One tap list per position class of an output word (top or bottom
       row, west or east word, 12 classes), with a skip mask for single
       cells, built by the host from A^T W A. The operator is exact for
       3 x 3 forward kernels.
     - ``make model-check`` compares the class lists with an explicitly
       built A^T W A on 1 to 6 rows; solver unit bench on 1 to 32 rows;
       every bench map against the model

   * - DR-22
     - VDD bumps on one 50 um grid and VSS bumps on a second grid offset by
       25 um put 72 bumps over the block, 35 um apart. A 50 um array holds
       about 36 in all, so each real bump carries twice the current that the
       IR analysis assumed.
     - serious
     - One 50 um bump array with VDD and VSS in a checkerboard (18 VDD and
       17 VSS bumps); sign-off's feed points come from it.
     - floorplan stage (feed points, checked against the committed copy by
       sign-off); sign-off ir and the shift IR script

   * - DR-23
     - At 7 lanes a frame is 1,170 rounds and 2 items. The plan filled the
       last round from the next strip, whose bank is empty when the scanner
       sends one frame and waits for its map, so the map never leaves.
     - serious
     - A round is cut short when the next strip's bank is not full at issue
       time, and the next strip starts a fresh round. The RTL already cut
       such rounds short; it now also waits for a result bank otherwise.
     - crossbar unit bench with an isolated frame at 3 to 10 lanes;
       schedule model; bench run with one frame and nothing after it

   * - DR-24
     - A kernel load of 31 lines takes at least 690 core cycles. A frame that
       completes during the load starts the solver on a mixed kernel, and a
       stale synchronized idle flag can answer a commit OKAY just as the
       solver starts.
     - serious
     - Kernel-load lock: ``CTRL.kernel_lock`` holds off the next solve, the
       core grants it while the solver is idle, and kernel writes are
       accepted only while the fabric side sees the grant.
     - AHB unit bench (lock sequence, frame during a load, commit ahead of
       release, lock against frame races); bench ``test=ahb``

   * - DR-25
     - An asynchronous clear of ``s_axis_tready`` and ``m_axis_tvalid`` when
       ``rst_n`` falls just before a clock edge moves the pins inside the
       neighbours' setup window, so their flip-flops can disagree on whether
       a beat was taken.
     - serious
     - Both registers clear synchronously from the synchronized reset, one
       cycle ahead of the logic behind them, and open only after that logic
       has left reset. No flip-flop has an asynchronous set or clear.
     - AHB unit bench with ``rst_n`` falling at three points of the cycle;
       bench reset runs

4 Layout findings
=================

The following fault of the specification was found on the routed layout and
fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by

   * - DR-26
     - The trees built as specified, with each SRAM clock pin on its
       region's register tree, put the SRAM clock pins up to 41.0 ps behind
       their earliest feeding flip-flop at FF (clock script, run p13). The
       lead of at least 22 ps of DR-18 cannot be had without delay chains on
       the flip-flop trees.
     - minor
     - Hold cells at the SRAM inputs meet the 50 ps input hold. They are
       counted in the hold-buffer share, which must stay under 7% of cell
       area with margin.
     - sign-off hold at FF on run p18: +3.5 ps (``hold/func/FF``, slack
       check 54 of 54); cell-share script on run p18: hold buffers 5.06% of
       cell area against 7%; clock script on run p18: SRAM clock pins at
       most 18.8 ps after their earliest feeder at FF

5 Review of release 1.1
=======================

The change of release 1.1, the writer's realignment after a beat out of
place, was reviewed by the same method against its required outcomes, from
the changed sections of the specification alone. The cases worked through
were a lost beat in the first, a middle and the last strip, an extra beat,
``s_axis_tuser`` early, late, missing and added, ``s_axis_tlast`` missing and
added, a disturbance in the last strip of frames of 1 and 32 strips, a second
disturbance during the recovery, ``CTRL.run`` falling, ``m_axis_tready`` held low
and a core or fabric reset during it. The faults found are listed in the
following table, with the fix now in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by

   * - DR-27
     - A second ``s_axis_tuser`` on the beat after a frame's first beat
       restarted the frame there under the first draft of release 1.1,
       which stored the added beat as beat 0. Every later marker was
       then in place, so a map of full length left that was not the
       source frame's.
     - serious
     - Every beat out of place in strip 0 abandons the frame and is
       discarded, ``s_axis_tuser`` or not (interfaces, section 2.1).
     - release 1.1 bench, run ``test=realign``: cases ``realign_2`` and
       ``realign_3``, ``s_axis_tuser`` added on beat 1

   * - DR-28
     - With ``FRAME_STRIPS`` = 32 and the marker of frame f moved to beat 0
       of strip 1, the writer realigns there and counts the first beat
       of f + 1 in strip 31, so f gives a map of 248 beats and f + 1
       none. The draft's table gave the reverse. A second disturbance
       while hunting can likewise give a map of full length that mixes
       two frames.
     - serious
     - The table of section 2.3 has a row for a marker moved to beat 0 of
       strip k, and the length rule is stated for single disturbances.
     - release 1.1 bench, run ``test=realign``: case ``realign_32`` (marker
       moved to strip 1, a map of 248 beats and none for the next
       frame), ``realign_3`` and ``realign_2`` (strips 1 and 2)

   * - DR-29
     - A beat that closes a frame while the other bank is still in the
       correlator: ``s_axis_tready`` prepared from the count alone is
       high in the next cycle, so the first beat of the next frame is
       taken with no free bank.
     - serious
     - The ready register's next value is chosen from the beat's markers in
       the cycle of the beat, and after a closing or abandoning beat
       it is high only while ``CTRL.run`` is 1 and the bank to be
       filled is free (interfaces, section 2.1; plan, section 3.5).
     - release 1.1 bench, run ``test=realign``: strips cut short by an early
       ``s_axis_tlast`` and by lost beats, with the next frame's first
       beat in the next cycle at full rate (``realign_2``,
       ``realign_3``)

   * - DR-30
     - A frame closed in strip 1 has one row and is followed by a full frame.
       Release 1.0 never held frames of two sizes in the measurement
       store, nor a strip number twice in a frame, so the interlock's
       handling of both was unproven and could stall the stream.
     - serious
     - The plan, section 3.5, states the three rules that the units follow (a
       frame ends at its last-strip flag, a recurring strip number
       overwrites, slots beyond the older frame wait until it leaves).
       They are what the store already does.
     - release 1.1 bench, run ``test=realign``: case ``realign_2``, a frame
       of one row whose strip 0 is handed on twice, followed at once
       by a full frame; the 31-row frames of ``realign_32``

   * - DR-31
     - ``STATUS.stream_error`` is set while the previous frame's solve is
       still running, so at that frame's ``frame_done`` software sees
       the error although the map is valid. The registers cannot say
       which map a disturbance hit.
     - minor
     - Section 2.3 says so, and names the map's length at the receiver as the
       rule.
     - release 1.1 bench, run ``test=realign``: ``STATUS.stream_error`` and
       ``irq`` checked at every out-of-place beat and after every
       close, and the map lengths counted

   * - DR-32
     - ``s_axis_tlast`` added on the beat that carries ``s_axis_tuser``: the
       draft restarted the frame there and gave a valid map, against
       its own table.
     - minor
     - Falls away with DR-27: the beat abandons the frame.
     - release 1.1 bench, run ``test=realign``: case ``realign_3``,
       ``s_axis_tlast`` on the beat with ``s_axis_tuser``

   * - DR-33
     - The first frame after power-up closed early in strip 1: words of the
       closing bank never written hold no value, and nothing said
       whether a solve carries state into the next.
     - minor
     - Section 2.3: such words are undefined, the map's valid and last
       markers follow its length, and a solve starts from its own
       frame alone.
     - release 1.1 bench, run ``test=realign``: case ``realign_2``, the first
       frame after power-up closed in strip 1 at beat 100; its 8-beat
       map ends with ``m_axis_tlast`` on beat 7 and the next map is
       exact

   * - DR-34
     - Wording: ``STATUS.busy`` while hunting ignored ``CTRL.run``, and
       ``CTRL.run`` = 0 was said to complete a frame in progress,
       which a frame closed early or abandoned no longer does.
     - minor
     - Sections 2, 2.2 and 4.3 corrected.
     - release 1.1 bench, run ``test=realign``: ``CTRL.run`` falling before a
       close and during a hunt

6 Review of release 2.0
=======================

Release 2.0, the 1.25 GHz grade, was reviewed by the same method, by reading
and arithmetic alone. The review covered section 9 of the specification, the
changed sections of the interfaces and the integration notes, and the grade's
limits, constraints, RTL patch, flow settings and make file. The reviewer had
no part in any of them. Findings SG-1 to SG-5 came from a first review of the
grade's limits and planned steps, before any design work, and SG-6 to SG-11
from the review of section 9 of the specification. The faults found are
listed in the following table, with the fix now in the specification or the
build.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run

   * - SG-1
     - Release 1.0's flow and release 1.1's ECO stages take too long for CI
       and no longer run there. A shared script or constraint edited for the
       grade would move release 1.0's netlist and DEF away from run p18
       without notice until the next full sign-off.
     - serious
     - The grade's scripts, settings and constraints are files that releases
       1.0 and 1.1 do not read (``flow/1g25/``, ``constraints/1g25/``,
       ``grade/``, ``mk/grade.mk``, ``tools/grade.mk``,
       ``tools/synth_1g25.tcl``). A CI step of a few seconds
       (``scripts/check_frozen.sh``) holds the 203 files that their builds,
       benches and own checks read to release 1.1's commit by checksum.
     - CI step ``frozen sources``, seen to fail on one line added to
       ``flow/route.tcl``

   * - SG-2
     - The minimum core reset L >= 4 Tf + 5 Tc is 14.0 ns at 800 ps, or 17.5
       cycles. The grade thus needs 18 cycles (14.4 ns), where release 1.0
       states 17.
       The locked bench holds ``rst_n`` low for 17 cycles in its
       minimum-reset runs, and they pass because the simulation shows no
       metastable sample.
     - serious
     - The specification (section 9.9), the interfaces (section 8.9) and the
       integration notes (section 8) state 18 core cycles. The bench's
       17-cycle runs are listed as below the grade's minimum, a weakness of
       the locked bench at 800 ps.
     - derivation in the specification, section 9.9; SG-8 for a bench at
       18 cycles

   * - SG-3
     - Spare flip-flops with tied clocks and open outputs are no clock-tree
       sinks and lie on no scan path. A fix in metal alone of release 1.1's
       size, which took two flip-flops, would break the frozen tree and its
       skew target or lose full scan.
     - serious
     - Spare flip-flops are scan flip-flops on their group's clock. They are
       stitched into the chains before the tree is built and count in the
       chain lengths and the skew, and only D is tied (specification,
       section 9.8).
     - chain check and clock script on the grade's layout; the spare list
       (``make grade-spares``) gives the chain and position of each spare
       flip-flop

   * - SG-4
     - The floorplan stage computes the die from the netlist at 63%
       utilization, so a grade netlist a few percent larger would move the
       die, the pins and the bumps.
     - serious
     - The grade's floorplan takes release 1.0's core of 6,646 sites by 886
       rows. The specification derives a ceiling of 11,919 um2 of cell area
       for 63% +- 1% (section 9.7), and the grade's floorplan check holds the
       die to 363.20 x 243.54 um.
     - ``make grade-check-floorplan`` in CI (``scripts/check_floorplan.py``
       and ``scripts/check_die.py``)

   * - SG-5
     - The grade's limits file called its ceiling of 160,000 cells the
       planned size. Sign-off accepts 1.5 times the planned size at
       synthesis, far above the 110,000 cells that one sign-off level fits.
     - minor
     - The ceiling stays at twice the plan, as in release 1.0, and the
       wording of the grade's limits file is corrected. The synthesized count
       is recorded.
     - runs record of runs g01 to g04 (81,028 cells at run g04)

   * - SG-6
     - The grade had no hand-off target, and release 1.0's hand-off rules
       take the functional constraints from ``constraints/func.sdc``. The
       chip would have received 901 ps constraints with the Liberty views of
       an 800 ps block.
     - serious
     - ``make grade-handoff`` resolves the grade's own functional constraints
       (``constraints/1g25/func.sdc``) into ``func_SS.sdc`` and
       ``func_FF.sdc`` and then runs release 1.0's hand-off rules on the
       grade's files. It checks that the delivered constraints clock
       ``core_clk`` at 800 ps, compares the abstract with release 1.0's in
       size, pins, pin shapes and order (``scripts/compare_lef.py``), and
       adds the spare-cell list. The clock script keeps reading release
       1.0's ``func.sdc``. This is right for the grade too, because the
       script measures arrival times and the period does not enter them.
     - ``make grade-handoff``

   * - SG-7
     - Every make run parses all of ``mk/*.mk``, so the grade's make file
       could change a recipe of release 1.0 or 1.1, for example by setting a
       variable that they use. ``mk/checks.mk``, which holds the sign-off
       target of all three releases, was not in the checksum list.
     - serious
     - The frozen check also makes a dry run of every make target of releases
       1.0 and 1.1 (``scripts/frozen_targets.txt``) in a clean copy of the
       tree. It compares the commands with those recorded at release 1.1's
       commit (``tools/frozen_recipes.txt``, written by
       ``scripts/frozen_manifest.sh``).
     - CI step ``frozen sources``, seen to fail on a thread count set in a
       new make file, and on a rule of the grade's make file for release
       1.0's abstract, which overrode release 1.0's own rule and was removed

   * - SG-8
     - No test holds the core reset at the grade's minimum of 18 cycles or
       sweeps resets through a crossing transfer at 800 ps. The locked
       bench's reset runs use 17 cycles (13.6 ns), and the unit bench of the
       host interface and crossing runs at 901 ps.
     - serious
     - ``grade/tests.patch`` clocks the grade's copy of that unit bench at
       800 ps with a minimum core reset of 18 cycles. It also fits the bench
       to release 1.1's ``ID`` value (0x02) and framing, so that its stream
       carries ``s_axis_tuser`` and ``s_axis_tlast`` where the writer
       expects them. The locked bench's 17-cycle runs stay listed as a
       weakness. Release 1.1's own copy of the unit bench was found to fail
       on release 1.1's RTL at 901 ps with 14 errors (the ``ID`` value, and
       the beats that release 1.1's writer discards without
       ``s_axis_tuser``), because release 1.1 did not update it. The grade's
       patch corrects this for the grade only.
     - ``make grade-unit-control``, 4 seeds from random start states, pass;
       ``make grade-unit`` runs every unit bench on the grade's RTL

   * - SG-9
     - The spares suffice by count but not by place. Release 1.1's change
       took 139 cone cells and 58 repair buffers beside their drivers. With
       one AND2x2 and one buffer of each size a group, its 13 AND2x2 would
       come from 13 groups up to about 160 um away, and the 48 spare buffers
       fall short of 58.
     - serious
     - Every group now holds two BUFx2 and two BUFx4 (96 buffers), three
       INVx1 and two AND2x2, so such a change draws its AND2x2 from 7 groups
       and its buffers from 15 (section Spare cells of
       ``flow/1g25/settings.tcl``). The grid stays 6 x 4 at a pitch of about
       60 um, so a fix far from a group still pays up to about one pitch of
       wire. That limit stands.
     - ``make grade-spares`` (the spare list and its counts, in CI); a replay
       of release 1.1's cones on the grade's spares was not run

   * - SG-10
     - The 440 ps and 395 ps that section 9.1 leaves inside the block at the
       stream ports overstate the logic budget. Port budgets count from the
       tree's mean arrival of about 320 ps, and the 5% derates on it (about
       32 ps) come on top of 27 ps of uncertainty and 33 ps of setup.
     - minor
     - Section 9.2 gains port rows. They allow about 331 ps of logic after
       the ``s_axis`` inputs, 289 ps after ``m_axis_tready``, and 258 ps
       before the ``s_axis_tready`` output and 215 ps before the ``m_axis``
       outputs, both after clock-to-QN. Port paths are judged after the
       clock tree is built.
     - sign-off port slack; runs record of runs g01 to g04

   * - SG-11
     - The worst-path table of section 9.3 was timed on release 1.0's layout.
       It lacks release 1.1's writer path from ``s_axis_tuser``, which
       closed with only +10.5 ps at 901 ps.
     - minor
     - Release 1.1's layout (run e03) was timed at 800 ps. ``s_axis_tuser``
       to ``wr_valid`` is at -91.6 ps, as bad as the lanes, and the table
       gains that row.
     - runs record of runs g01 to g04, section 1; sign-off slack of the
       grade

   * - SG-12
     - Wording. The integration notes, section 8, called the port budgets of
       section 2.2 unchanged, but the 0.9 ns bounds on ``rst_n``,
       ``scan_in`` and ``scan_out`` become 0.8 ns in the grade. The
       interfaces, section 1.1, give ``clk`` only as 901 ps.
     - minor
     - Both sections name the grade's values.
     - ``constraints/1g25/func.sdc``, its ``set_max_delay 800`` lines

7 Review of release 2.1
=======================

Release 2.1, the reset ECO, was reviewed by the same method, by reading and
arithmetic alone. The review covered section 10 of the specification with the
reset sections 6.6, 6.7 and 9.9 that it builds on, sections 4.2, 8.7 and 8.9
of the interfaces, sections 4 and 9 of the integration notes, and the
requirements. The RTL, the benches and the ECO's scripts were not read. Each
end of a core reset was worked through edge by edge at 800 ps and 2.5 ns,
with crossing delays from 0 to 0.8 ns each way and with and without a
metastable first sample at each synchronizer. The failing case of M1-5 was
confirmed with a short cycle model of the reset chain, which is not kept.
Section 9.8 was not part of the review, so two points of section 10.6 were
not checked by it: that the spare groups hold the AND4x1 that it takes, and
that the four spare flip-flops sit on ungated core clock leaves, on which the
statement that no new crossing is made rests. Both were checked afterwards on
the ECO's layout: every group holds one AND4x1, and the clock pin of each
used spare flip-flop reaches its group's clock multiplexer through buffers
alone, as that of the synchronizer's last stage does. Findings M1-1 to M1-4 came from
the plan's own review and are fixed in the specification. M1-5 and M1-6 come
from this review, and their fixes are proposed for it. The faults found are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run

   * - M1-1
     - A register that only delays ``rst`` moves both of its edges and
       lengthens nothing. With ``rst_n`` low for 17 cycles, ``rst`` still
       lasts L - 2 Tc = 12.0 ns against the 12.4 ns needed.
     - serious
     - ``rst`` is held k = 3 cycles past the synchronizer's release by a
       register at the root of the reset tree, which takes the
       synchronizer's output or any of three delayed copies (specification,
       section 10.3).
     - the patched bench's runs ``test=reset_race`` (seeds 11 and 29): a
       17-cycle core reset from a random start, with a core-side write
       whose request rises from five fabric cycles before the fabric sees
       the reset to two after; and M1-5's margin sweep

   * - M1-2
     - The derivation left out the path delays of the two crossings, which
       the constraints bound at 0.8 ns each way. At that bound release 2.0
       needs 20 cycles, not 18, and release 1.0 needs 19 at 901 ps.
     - serious
     - The specification counts d = 1.6 ns, the constraints' bound, which
       gives 17 cycles with k = 3. The integration notes list the
       understatement of releases 1.0 and 2.0.
     - the derivation (specification, section 10.4), the constraints' bounds
       on both crossings, and sign-off's slack on them in the run record:
       +120.6 ps on the worst crossing path at SS; 271.1 ps and 190.7 ps
       for the two crossings of the chain on the flow's extraction

   * - M1-3
     - A ceiling on rerouted nets equal to the count before routing fails
       the release bars on any net that the router releases.
     - serious
     - The ceiling is the counted nets plus a stated allowance, with the
       reason in the sign-off configuration.
     - the count beside the frozen check's figure in the run record: 26
       nets counted by the edit stage, 26 rerouted by sign-off's frozen
       check, against the ceiling of 34

   * - M1-4
     - A design-wide hold repair cannot be served from spares. Release 1.1's
       repair drew 1,595 buffers from 4.97 ps of hold.
     - serious
     - Repair touches only the ECO's own nets, with a hold aim of 10 ps on
       the flow's extraction for every path through a changed net, and uses
       spare buffers and inverters alone.
     - the frozen check (cells added 0, base layers) and sign-off hold at FF
       in every mode: 0 cells added, removed, moved or resized, base layers
       equal, hold +4.0 ps at FF in each mode as in release 2.0, every path
       through a changed net at least +18.7 ps (``make m1-paths``)

   * - M1-5
     - The covers of M1-1 and M1-2 cannot fail. In simulation no
       synchronizer takes its third period and the crossings have no delay,
       so the fabric drops its request within 3 Tf = 7.5 ns of the rise of
       ``rst`` and the core's synchronizer reads it low by the 11th core
       edge. Release 2.0's logic, whose ``rst`` lasts 17 cycles when
       ``rst_n`` is low for 17, passes with 6 cycles to spare and keeps
       passing down to 11. In the specification's own model, with the third
       period at all three synchronizers and 0.8 ns on each crossing, it
       fails at 17 cycles by one core cycle in about a sixth of the phases of
       ``hclk`` against ``clk``, and release 2.1's logic passes with 2 cycles
       to spare. Neither the third period alone nor the delays alone make
       release 2.0's logic fail.
     - serious
     - The crossing unit bench gets a simulation model of the synchronizer
       wrapper. On each change of its input it can take the old level at the
       first edge, and it delays its input by a set crossing delay. The
       17-cycle reset runs take the third period at the falling end of
       ``rst_n`` and at both synchronizers of the chain, 0.8 ns on both
       crossings and a request raised in the last fabric cycle before the
       reset is seen. They sweep the phase of ``hclk`` against ``clk`` over
       one fabric period in steps of 0.1 ns, a quarter of the 0.4 ns window
       in which release 2.0's logic fails. An assertion at the edge where
       ``rst`` falls checks that the core's synchronized request is low.
       Section 10.4 then drops the statement that the margins cannot be shown
       in simulation.
     - the crossing unit bench's margin sweep with the synchronizer model
       (``make m1-unit``): 25 phases at 17 cycles pass on release 2.1 with
       two core cycles to spare and fail in 4 phases on release 2.0's reset
       logic (k = 0); the top-level bench cannot reach inside the design

   * - M1-6
     - ``ID`` is read on the ECO's layout. Bits 0 and 4 go from 0 to 1
       (0x02 to 0x13), and in release 2.0's netlist both bits of the read
       data are 0 at address 0x0000 by construction, so each needs at least
       one gate that the netlist does not have for it. Section 10.6 takes
       spares only for ``sse_reset_sync``. A layout built to it still reads
       0x55E0_0802, and the statement that only metal and via layers change
       is not shown for the ``ID`` half of the change.
     - serious
     - Section 10.6 lists the cells of both bits. Release 2.0's netlist has
       no single net for the decode, but an AND gate and an inverter whose
       outputs together select a word read of address 0 in IDLE. Two spare
       AO32x1 of group c3r0 give each bit its old next state, or that
       selection with ``hresetn`` high (mapping table of the ECO).
     - ``make m1-proof`` (the new netlist against the RTL, and the layout
       against the new netlist) and sign-off's equiv check; the bench's
       ``ID`` checks on the ECO's netlist in sign-off's gate-level runs

8 Items found sound
===================

The following points were checked by the same arithmetic and found to hold:

* the macro area of 43,026 um2 and the 3:2 outline at 63% utilization,
* the pin count of each edge against its length,
* the writer's fill rate of one beat a cycle, which fills a bank in 1,024
  cycles,
* at most two reads every four cycles per angle SRAM,
* 32-bit results for sums of 64 products of 12-bit samples,
* 8,192 measurements in four 2048x39 macros,
* 256 output beats for a frame of 32 strips,
* at least 2.5 ns of setup and no hold risk between staggered shift groups,
* the IR limit of 3% at 1.25 times the power, which is 2.4% at the workload's
  own power. The estimate of 1.4 to 2.1% at the functional power rested on
  twice the real bump count (DR-22) and no longer stands.

For release 1.1 the review also worked these cases through and found them to
hold: a lost beat in strips 0, 15 and 31 of a frame of 32 strips, with the
next frame valid each time; the lost last beat of a frame of 32 strips and of
one strip; an extra beat within a strip, at a strip's end and between
frames; a missing ``s_axis_tuser``, one added in strip 0 or a later strip, and
the next frame's moved into the disturbed one; ``s_axis_tlast`` missing or
added; the strip number s - 1 of a closing bank, which always fits five bits;
``CTRL.run`` falling and written 1 again while hunting; ``m_axis_tready`` held
low and released; a core reset while hunting; the fabric reset alone; and the
minimum core reset length, which the change leaves as it was.

For release 2.1 the review also worked these cases through and found them to
hold: the edges of ``rst``, of the stream pins and of the state behind them
in the table of the specification, section 10.3, and the latencies of the
interfaces, section 8.7, where address phases are answered with ERROR at the
first 3 to 6 ``hclk`` edges after ``rst_n`` rises against the 3 stated;
``rst_n`` low for 17 and 18 core cycles with a metastable first sample at the
falling end, at the rising end and at both, which gives ``rst`` of 19 to 22
cycles against the 17 that the chain of section 10.4 needs when its edges are
counted on the core clock, and 16 cycles, below the minimum, which still gives
at least 18; ``rst_n`` falling while a core-side access waits and during a
kernel commit with its staging line; a request raised in the last fabric
cycle before the fabric sees the core reset, which is dropped at the next
fabric edge inside the 4 Tf of the derivation; ``hresetn`` alone while
``rst`` is held past the synchronizer's release, and both resets released in
either order, since ``hresetn`` does not clear the fabric's copy of the core
reset; ``test_mode`` high with ``rst_n`` toggling in capture, where the
synchronizer, ``reset_delay`` and ``running`` are scan flip-flops without an
asynchronous clear and capture like any other register; the first access
after ``hresetn`` ends, served at the release edge, and after the core reset
ends, answered with ERROR until the fabric sees the end; reads of ``ID`` in
every release and during a core reset; the arithmetic of the derivation, of
the table of k against d and of the ``hresetn`` minimum (12.3 ns against
12.5 ns), whose bounds err on the safe side, because counted edge by edge
release 2.1 meets the chain from 15 cycles; and the reset logic of section
10.6, whose flip-flops keep their clock leaves and chain positions and whose
crossing, now from ``running``, stays under the 0.8 ns bound.

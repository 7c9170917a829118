.. ----------------------------------------------------------------------------
.. mutants.rst : mutation check of the testbench
.. ----------------------------------------------------------------------------

Mutation check
==============

The sign-off mutation check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. The first run on
the twelve-run bench caught 24 of 30 and 20 of 20, with six survivors.

Three survivors showed gaps in the bench, which was extended:

========  ==========================================  ============================================
Mutant    Change                                       New test
========  ==========================================  ============================================
10        writer ready after a strip ignores the       first two strips after reset must take
          free bank                                    exactly 2,048 cycles (``test=workload``)
20        group 0 clock mux takes inverted             core clocked through ``shift_clk0`` in test
          ``shift_clk0``                               mode with an edge monitor (``test=test_mode``)
23        bit 4 of the forward tap count inverted      maps with 16 and 25 forward taps
          in its zero test                             (``test=taps``)
========  ==========================================  ============================================

The second run caught 27 of 30 and 20 of 20 and passes both bars. The names
of this record are those of the first run. The sign-off's current list numbers
the three survivors 6, 10 and 13, for mutants 7, 11 and 13 below.

* Mutant 7 inverts bit 0 of the result buffer's credit count, which is only
  compared with 2, so the mutant is equivalent.
* Mutant 11 drops the hold of the unwrap's frame-last flag, which is then lost
  if a frame's last measurement waits in the product stage. That happens only
  while the store's holding register keeps the measurement two before the last
  one, at slot 253 of the last strip. Three conditions hold that register: an
  older frame waiting for the solver, a slot that the first pass has not read
  yet, and a read on the same macro. A waiting frame stops the newer frame at
  its first measurement. The first pass reads each strip in 256 consecutive
  cycles on one macro, so no slot of the last strip is written before the
  older frame has been read completely. The store is then empty and takes
  every write as it comes.
* Mutant 13 holds the write enable of measurement SRAM 1 (strips 8 to 15)
  high, so each read of that macro also writes the held measurement into the
  slot just read. The read returns the old word. The first pass reads every
  slot once and in order, and the newer frame writes a slot only after that
  read, so the stray word is always overwritten before the slot is read again.
  It would stay only if a write were dropped, which at the ports needs
  ``scan_en`` high in function. That gates the SRAM enables in the RTL but
  shifts the chains of a netlist, so the bench cannot use it.

Mutants 11 and 13 therefore change no output of the block for any stimulus
that the bench can apply, and the top-level bench cannot catch them. The
sign-off's proof does not settle either within its time, so both are still
counted as survivors. A copy of the RTL with counters in the unwrap and the
store was run through all twelve runs, and through the workload,
back-pressure, long-solve and both-resets runs at seeds 2 to 5. The product
stage stalled only at the third measurement of a strip and in mid-strip, and
never with the frame-last flag set. No slot was read a second time after a
read on macro 1 without a write between.

Both behaviours are tested in the unit benches instead, which the sign-off's
mutation check does not run. Each test was seen to fail on a copy of the RTL
with the mutation applied, and to pass on the RTL. The copies stayed in the
build folder. The results are given in the following table.

========  ===========================================  ==============================================
Mutant    Unit test                                    Result with the mutation
========  ===========================================  ==============================================
11        CORDIC bench, pass 2: the measurement        meas 767 and meas 1023 arrive with frame-last
          before each frame's last one is held until   0, expected 1. Unit bench fails
          the last one has waited 3 cycles in the
          unwrap (2 of 2 frame ends held)
13        store bench: every macro write must carry    5,632 stray writes on macro 1, one for each
          an accepted measurement, at its slot and     read of strips 8 to 15. Unit bench fails
          once
========  ===========================================  ==============================================

The sign-off's mutation check was run again after these tests on the frozen
RTL (``signoff run signoff/sse.toml --only design,bench,mutants -j 2``). It
gives the same result as the second run, with survivors 6, 10 and 13. Its
verdict line and the two items of its report read::

    PASS  mutants      2 of 2 items passed, 945 s
    all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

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

The second run caught 27 of 30 and 20 of 20 and passes both bars. The three
survivors change no behaviour at the ports, for these reasons:

* Mutant 7 inverts bit 0 of the result buffer's credit count, which is only
  compared with 2, so the mutant is equivalent.
* Mutant 13 holds the write enable of measurement SRAM 1 high. Each read then
  also writes a stale word into the slot just read, which is the slot's last
  read of its frame, and the next frame rewrites it before any read.
* Mutant 11 drops the hold of the unwrap's frame-last flag. It shows only if a
  frame's last measurement waits two cycles in the product stage, which needs
  the store blocked behind the first pass of the older frame at that moment.
  The first pass reads far faster than the store fills, so no port stimulus
  found reaches that state. This is listed as a weakness of the bench.

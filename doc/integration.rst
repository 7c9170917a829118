.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing the estimator in the chip
.. ----------------------------------------------------------------------------

==================================
Sound-speed estimator integration
==================================

1 Block
=======

The estimator is delivered as one hard block, ``sse``, in ASAP7, with 27 SRAM
macros inside. With the present netlist its core is 358.99 x 239.22 um and its
die 363.31 x 243.54 um, and the outline is recomputed from each netlist.
Signals use M1 to M7 inside the block, and the block's power mesh uses
M8 and M9. The ports, protocols and registers are specified in Sound-speed
estimator interfaces, and the function, the floorplan and the budgets in
Sound-speed estimator specification.

2 Clocks
========

The clocks enter at the southwest corner, where the block's own clock root
selects between the functional and the test clocks. The chip
provides them as listed in the following table.

================  =====================  =========  =========================================
Port              Source                 Period     Notes
================  =====================  =========  =========================================
``clk``           chip clock spine       901 ps     core clock, 1.11 GHz at SS, 0.63 V, 100 C
``hclk``          AHB fabric             2.5 ns     400 MHz, asynchronous to ``clk``
``shift_clk0``    chip test controller   10 ns      group 0 and the fabric domain in test
``shift_clk1``    chip test controller   10 ns      2.5 ns after ``shift_clk0`` in shift
``shift_clk2``    chip test controller   10 ns      5.0 ns after ``shift_clk0`` in shift
``shift_clk3``    chip test controller   10 ns      7.5 ns after ``shift_clk0`` in shift
================  =====================  =========  =========================================

The insertion delay from ``clk`` to every flip-flop and SRAM clock pin is at
most 380 ps at SS, with 60 ps of skew, and the Liberty model carries the
measured latency for the chip's clock balancing. The fabric tree is built to
the same insertion delay, and every shift group has the same 60 ps skew with
the group means within 100 ps. The shift clocks pulse aligned in capture. No
clock is divided inside the block, and every port is timed against the clock
that it enters on.

3 Resets
========

``rst_n`` is the core reset. It may be asserted at any time, asynchronously,
and it is synchronized inside the block for both edges, so it needs no
synchronizer in the chip. ``s_axis_tready`` and ``m_axis_tvalid`` fall at
the third rising ``clk`` edge after ``rst_n`` falls and change only at
``clk`` edges, so the neighbours see clocked handshakes throughout. ``hresetn`` is the fabric reset and must be asserted
and released synchronously to ``hclk``, as the AHB system does. Both clocks
must run while either reset is low.

A reset of one domain alone is allowed at any time. A core reset discards the
frames in flight and stops the output stream, and a fabric reset leaves the
core running on its configuration. The order in which the two resets are
released is free. ``rst_n`` must stay low for at least 17 core cycles
(15.3 ns) with both clocks running, and ``hresetn`` for at least 5 fabric
cycles (12.5 ns) with ``clk`` running. The specification derives both lengths
from the synchronizers and the crossing handshake.

After both resets the host brings the block up as follows:

#. poll ``STATUS`` until it answers OKAY, which shows the core out of reset
   (about 10 to 12 fabric cycles after ``rst_n`` rises),
#. write ``FRAME_STRIPS``, ``SOLVE``, ``MAG_THRESHOLD`` and the pair table,
#. set ``CTRL.kernel_lock``, poll ``STATUS`` until ``kernel_granted`` is 1,
   write the forward and normal kernels, one whole line at a time, ending each
   line with word 7, and clear ``CTRL.kernel_lock``,
#. set ``IRQ_ENABLE`` and then ``CTRL.run``.

Configuration may be changed only while ``STATUS.busy`` is 0, so the host
clears ``CTRL.run`` and waits for ``STATUS.busy`` to fall before a change.

4 Test mode
===========

The block has full scan with 32 placement-ordered chains, eight per shift
group. Chain c runs from ``scan_in[c]`` to ``scan_out[c]`` in group c/8, and
it inverts at every flop (QN outputs), as the chain definitions record. The
chip's test controller must follow this protocol:

* ``test_mode`` is 1 throughout shift and capture and is changed only with the
  clocks stopped,
* ``scan_en`` changes only in a dead cycle, a 10 ns cycle in which no shift
  clock pulses, and settles within 4 ns of that cycle's start,
* in shift the four clocks run at 10 ns, each 2.5 ns after the previous
  group's,
* in capture they pulse aligned,
* every scan, stream and AHB-Lite port is driven and sampled with a 4 ns
  budget in shift and capture.

Every SRAM is disabled while ``scan_en`` is 1. Any clock gate is transparent
while ``test_mode`` is 1. No flip-flop has an asynchronous set or clear, so
``rst_n`` acts as a synchronous input in test and is timed in capture.

The chain definitions (``sse.chains``) are plain text, one block a chain in
chain order, as in this example::

    chain 0
      scan_in    scan_in[0]
      scan_out   scan_out[0]
      group      0
      clock      shift_clk0
      length     466
      out_parity 0
      flop     0 0 u_solver.g_mac[2].u_mac.product_high[10]$_DFF_P_
      flop     1 1 u_solver.g_mac[2].u_mac.product_high[12]$_DFF_P_
      ...
    end

A ``flop`` line gives the position in shift order (0 is fed from
``scan_in``), the parity (inversions from ``scan_in`` to that flop's SI,
modulo 2) and the instance name as the netlist gives it without escapes. A
flop holds the bit that entered it XOR its parity. ``out_parity`` is the
parity from ``scan_in`` to ``scan_out``, the length modulo 2, so a stream
comes out after ``length`` shift edges, inverted where ``out_parity`` is 1.

5 Pins and boundary timing
==========================

The pins sit on the sides listed in the following table, with x measured from
the block's west edge and y from its south edge.

========================  ======  ========================================  ==================
Interface                 Edge    Window                                    Budget in func
========================  ======  ========================================  ==================
Beamformer stream         north   angles k and k+4 above the channel of     360 ps each way
                                  angle column k%4, handshake in column 0
Slowness stream           south   x = 140 to 220 um                         405 ps each way
AHB-Lite and irq          south   x = 45 to 125 um                          1.25 ns each way
Clocks and test inputs    west    y = 0 to 40 um                            see below
Scan outputs              south   x = 0 to 40 um                            see below
========================  ======  ========================================  ==================

The clocks and test inputs are ``clk``, ``hclk``, ``shift_clk0`` to
``shift_clk3``, ``rst_n``, ``test_mode``, ``scan_en`` and ``scan_in``. Budgets
count from the mean clock arrival. Every input is assumed driven by a
``BUFx4_ASAP7_75t_R``, and every output drives at least 4 fF (10 fF on
AHB-Lite in func). In func, ``rst_n`` is asynchronous and the scan ports are
idle, so each carries only a maximum delay of 0.9 ns. In shift and capture
every port has a 4 ns budget.

6 Hand-off views
================

The views delivered to the chip are listed in the following table. ``make
handoff`` builds them from a clean checkout into ``build/sse/handoff/``, each
also by its own target (``handoff-gds``, ``handoff-lef``, ``handoff-liberty``,
``handoff-netlist``, ``handoff-spef``, ``handoff-sdc``). The Liberty views are
written one corner a session, from the functional constraints without the
port driving cells, which the chip's own drivers replace.

============================  ==================================================
View                          Content
============================  ==================================================
GDS                           routed layout with the cell layouts merged; the
                              SRAM macros stand as their LEF abstracts, since
                              the kit has no layout for them
LEF                           abstract with pins, obstructions on M1 to M7 and
                              the M8 and M9 power mesh
Liberty                       timing model of the block at SS and FF, one file a
                              corner
Netlist                       routed Verilog netlist, with the scan chain
                              definitions (order, group, inversions)
SPEF                          extracted parasitics (one set of RC rules serves
                              the slow and the fast corner)
SDC                           constraints for func, shift and capture
============================  ==================================================

The timing and power of the SRAM macros rest on their typical-only views, so
the Liberty model and every figure derived from the macros are estimates. The
tools that build each view are listed in ``tools/README.rst``.

7 Power and IR drop
===================

The block is fed from bumps over its whole area. VDD bumps sit at
(25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um from the die's
southwest corner, 35 and 28 of them on the present die. Each
bump feeds the M9 straps of its net under its pad (taken as 20 um across). The
chip's bump plan must place them there.

The specification allows a static drop of 3% per rail at 1.25 times the
power, which is 2.4% at the block's own workload power, in both the
functional and the shift case. That drop is measured from the block's bumps
to its cells. The chip's own drop, from the supply to those bumps, adds to it,
so the chip's IR budget must hold the sum of the two levels. The block's
functional power has not been measured yet, because it needs the routed
netlist and its parasitics. Of it, the SRAMs, counted at 3 mW for each
256x128, 2048x39 and 256x256 macro and 1.5 mW for each 256x64 macro, make
72 mW (an estimate). In shift every SRAM is disabled and counts 0.2 mW, and
the shift power will come from the shift simulation's activity.

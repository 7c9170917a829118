.. ----------------------------------------------------------------------------
.. p01_fabric_reset.rst : fabric reset crossing into the core
.. ----------------------------------------------------------------------------

p01: fabric reset into the core synchronizer
============================================

The first placement of the full RTL ended at WNS -392.6 ps and TNS -32,835 ps.
The worst path started at the port ``hresetn`` and ended at the first stage of
the core's synchronizer for the fabric reset::

    startpoint  hresetn (input port clocked by fabric_clk)
    endpoint    u_cdc.u_fabric_reset_sync ... (rising edge-triggered flip-flop clocked by core_clk)
    arrival     1253.2    required 860.6    slack -392.6

The port carries the AHB-Lite input budget of 1,250 ps against the fabric clock,
and the crossing is bounded at 900 ps, so the path fails by construction. No
honest constraint covers it, because a full false path removes the bound that
sign-off requires on every crossing. Synthesis also took the core clock as
missed by about 230 ps and relaxed the whole clock, which cost the core TNS.

The fix registers ``hresetn`` once in the fabric domain and synchronizes that
register's output into the core, so the crossing starts at a fabric flip-flop.
The core sees the fabric reset one fabric cycle later. In p05 the crossing
bound has 163 ps of slack and the core TNS is 0.

======  ========  ==========  ==========
Run     WNS (ps)  TNS (ps)    Cells
======  ========  ==========  ==========
p01     -392.6    -32,835     79,894
p05     +24.4     0           79,408
======  ========  ==========  ==========

.. ----------------------------------------------------------------------------
.. p16_clock_closure.rst : port buffers, core skew and the SRAM clock lead
.. ----------------------------------------------------------------------------

p14 to p17: port buffers and clock closure
==========================================

Run p13 left three clock-side misses: three ports without a buffer
(sign-off's electrical check), a core skew of 64.1 ps at SS against 60 ps,
and an SRAM clock lead of -41.0 ps at FF against at least +22 ps (both from
the clock script on sign-off's parasitics). Runs p14 to p17 answered them.
The clock figures below are the clock script's late, derated arrivals on the
flow's own extraction unless marked otherwise.

1 Port buffers
--------------

Sign-off reported::

    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 3 ports meet logic with no buffer or pad between:
               clk, s_axis_tvalid, shift_clk0

``buffer_ports`` leaves clock inputs alone, so ``clk`` and ``shift_clk0``,
which feed several muxes, met them directly. The buffer of ``s_axis_tvalid``
was there after placement and was taken out by setup repair, which found the
port's load light. From p14 on, placement puts one ``BUFx12f`` clock buffer
beside each clock pin, ahead of the muxes that it feeds (``clk`` feeds four,
``shift_clk0`` two, the others one), and marks every port buffer
``dont_touch`` so that no later repair removes it. The tree builder leaves
the nets of the port and of its buffer alone, as it did the port nets before,
so both modes still reach the muxes through the same cells. The port buffers
add about 20 ps to every tree, counted in the insertion delay below. The
electrical check on p16 passed every item (``build/signoff/p16_timing``).

2 Core skew
-----------

The latest flip-flops of p14 were crossbar operand and transport registers
behind five clock gates whose flip-flops spread over about 100 x 110 um of
the correlator column (for example ``u_crossbar.g_operand[3]``, 361.7 ps at
SS). Their leaf nets came out slower on their routes than the placement
estimate on M7 had them, so a tree that read 41.5 ps on that estimate at
the tree stage read 67.6 ps after routing. The group means had also drifted 10 ps apart after
detailed routing, the far groups being later.

* p14: tighter limit for the tree builder (25 ps in place of 40), smaller
  balance step (6 ps), and the tree means matched again on global routes
  before repair. Means within 10 ps; skew still 67.6 ps, and group 3 alone
  61.4 ps in shift.
* p16: after detailed routing and its repair, the trees are evened out on
  extracted wires (``repair_clock_tree`` behind a hook, limit 45 ps late
  against early, judged by worst slack), then repaired again for hold. The
  router's tree repair kept one round, which moved the early branches later:
  56.7 ps at SS. It treats each clock alone, so the fabric tree fell 25 ps
  behind the groups (limit 30).
* p17: the fabric mean is matched to the group means once more on the
  extracted routes, with delay cells at the fabric mux placed, routed and
  extracted together (two cells, 15.5 ps each by the step measured on
  global routes). Fabric 8.8 ps from the groups.

The following table gives the clock figures at SS (FF in brackets).

=====  ==============  =============  ===============  ==================
Run    Core skew (ps)  Insertion      Fabric to        Worst shift
                       (ps)           groups (ps)      group skew (ps)
=====  ==============  =============  ===============  ==================
p13    64.1 (53.3)     326.1 (224.1)  21.1 (24.6)      55.8
p14    67.6 (56.7)     361.7 (246.1)  17.0 (22.4)      61.4
p15    63.2 (53.8)     357.2 (243.4)  18.9 (23.8)      54.3
p16    56.7 (53.2)     360.5 (247.8)  25.2 (26.9)      50.8
p17    56.8 (53.2)     360.5 (247.8)  8.8 (8.1)        50.8 (46.9)
=====  ==============  =============  ===============  ==================

The figures of p13 are on sign-off's parasitics. On sign-off's parasitics
p16 reads 53.7 ps (53.1 at FF) of core skew and 28.3 ps (29.8) of fabric
distance, so the flow's extraction reads the skew about 3 ps high. The
group mean spread is 2.1 ps at SS in p17.

3 SRAM clock lead
-----------------

The specification asked the SRAM clock pins to arrive at least 22 ps ahead
of the flip-flops that feed them at FF, so that the SRAMs' 50 ps input hold
would need no delay cells. The balanced group trees do not give it: every
SRAM's earliest feeder sits on the same regional tree as the SRAM, and a
lead would need the SRAM's tap earlier than every feeder's, which costs core
skew. The specification now meets the SRAM input hold by hold cells at the
SRAM inputs instead (review row DR-26), which sign-off's hold check at FF
covers and which count in the hold-buffer share. The clock script shows the
lead without judging it: -17.4 ps at FF in p17.

4 Timing
--------

Each clock change cost setup slack, which repair after it won back in part.
The flow's extraction gives +22.7 ps of setup at SS and +6.5 ps of hold at
FF for p13, +11.5 and +6.0 for p14, and +6.7 and +5.0 for p16 and p17. Sign-off
read +16.6 ps of setup and +3.5 ps of hold on p16 (slack check, 54 of 54
items).

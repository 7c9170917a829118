.. ----------------------------------------------------------------------------
.. p03_crossbar_rounding.rst : crossbar rounding stage
.. ----------------------------------------------------------------------------

p02 and p03: rounding in the crossbar's operand stage
=====================================================

With the fabric reset path set aside (p02), the worst core path ran from a
transport register to a lane's operand register::

    startpoint  u_crossbar.transport_a[2][116]
    endpoint    u_crossbar.lane_op_a[278]
    slack       -290.8

The 12-bit rounding and its saturation test sat in the same stage as the copy
into the operand registers. Synthesis built the saturation test as a ripple of
seven OR2 cells (about 40 ps each), and the saturation select then drove nine
to ten loads with slews of 190 to 225 ps. The cause is logic depth and weak
drivers, not distance.

Setup repair in the placement stage (p03) brought the design to +7.2 ps, and the
stage keeps that repair. The RTL was then changed so that each angle's read word
is rounded once, ahead of the transport registers, which now carry 96-bit
rounded words. The transport-to-operand stage is a plain copy, and the
crossbar lost 1,690 cells. Operand latency stays at five cycles and the unit
bench still measures 2,048 cycles a strip. In p06 the worst path is a lane's
product stage at +27.9 ps, bound by the 12 by 12 product tree.

======  ========  ========  ================================
Run     WNS (ps)  TNS (ps)  Worst path
======  ========  ========  ================================
p02     -290.8    -6,086    crossbar transport to operand
p03     +7.2      0         same, after setup repair
p06     +27.9     0         lane product stage
======  ========  ========  ================================

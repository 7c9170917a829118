.. ----------------------------------------------------------------------------
.. interface.rst : ports, protocols and registers of the estimator
.. ----------------------------------------------------------------------------

==================================
Sound-speed estimator interfaces
==================================

1 Ports
=======

The block ``sse`` has two functional clock domains. The core domain (``clk``,
901 ps) carries both AXI4-Stream interfaces, and the fabric domain (``hclk``,
2.5 ns, asynchronous to the core) carries AHB-Lite and the interrupt. The data
formats carried by the streams are defined in the specification, section 2.

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the following table.

==================  ====  =====  ============  ===============================================
Port                Dir   Width  Clock         Description
==================  ====  =====  ============  ===============================================
``clk``             in    1                    core clock, 901 ps (800 ps from release 2.0)
``hclk``            in    1                    fabric clock, 2.5 ns
``rst_n``           in    1      (async)       core reset, active low
``hresetn``         in    1      fabric        fabric synchronous reset, active low
``shift_clk0``      in    1                    scan shift clock of group 0, 10 ns
``shift_clk1``      in    1                    scan shift clock of group 1
``shift_clk2``      in    1                    scan shift clock of group 2
``shift_clk3``      in    1                    scan shift clock of group 3
``test_mode``       in    1      (static)      1 in shift and capture
``scan_en``         in    1      shift groups  scan enable
``scan_in``         in    32     shift groups  chain inputs, chain c in group c/8
``scan_out``        out   32     shift groups  chain outputs, tied low before stitching
==================  ====  =====  ============  ===============================================

1.2 Beamformer stream
---------------------

The input stream is an AXI4-Stream slave in the core domain.

==================  ====  =====  =====  =============================================
Port                Dir   Width  Clock  Description
==================  ====  =====  =====  =============================================
``s_axis_tdata``    in    256    core   one pixel of eight angles, angle k at bits
                                        32k+31 to 32k
``s_axis_tvalid``   in    1      core   beat valid
``s_axis_tready``   out   1      core   registered, cleared synchronously by the
                                        core reset (section 8.9)
``s_axis_tlast``    in    1      core   last beat of a strip (beat 1023)
``s_axis_tuser``    in    1      core   first beat of a frame
==================  ====  =====  =====  =============================================

1.3 Slowness stream
-------------------

The output stream is an AXI4-Stream master in the core domain.

==================  ====  =====  =====  =============================================
Port                Dir   Width  Clock  Description
==================  ====  =====  =====  =============================================
``m_axis_tdata``    out   64     core   two map cells, cell 2k at bits 31 to 0
``m_axis_tvalid``   out   1      core   registered, cleared synchronously by the
                                        core reset (section 8.9)
``m_axis_tready``   in    1      core   beat accepted
``m_axis_tlast``    out   1      core   last beat of a map
==================  ====  =====  =====  =============================================

1.4 AHB-Lite and interrupt
--------------------------

The register port is an AHB-Lite slave in the fabric domain, with the block
selected by ``hsel``.

==================  ====  =====  ======  ============================================
Port                Dir   Width  Clock   Description
==================  ====  =====  ======  ============================================
``hsel``            in    1      fabric  slave select
``haddr``           in    16     fabric  byte address
``htrans``          in    2      fabric  transfer type
``hwrite``          in    1      fabric  write
``hsize``           in    3      fabric  transfer size, word (2) only
``hwdata``          in    32     fabric  write data
``hready``          in    1      fabric  previous transfer complete
``hrdata``          out   32     fabric  read data
``hreadyout``       out   1      fabric  transfer done
``hresp``           out   1      fabric  OKAY (0) or ERROR (1)
``irq``             out   1      fabric  interrupt, level, registered
==================  ====  =====  ======  ============================================

2 Beamformer stream protocol
============================

A strip is 1,024 beats sent row by row (row b/128, column b%128 for beat b),
and a frame is ``FRAME_STRIPS`` strips. ``s_axis_tlast`` must be high on beat
1023 of every strip and only there. ``s_axis_tuser`` must be high on beat 0 of
the first strip of every frame and only there. The block accepts a beat in
every cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are both high.

``s_axis_tready`` is low only while the core is in reset, while the writer has
no free bank, and at a frame boundary while ``CTRL.run`` is 0. A new frame
starts only while ``CTRL.run`` is 1, and a frame in progress is accepted until
it ends after ``CTRL.run`` falls, completed, closed early or abandoned (section
2.1). Around a core reset ``s_axis_tready`` follows section 8.9, and after the
reset it stays low until ``CTRL.run`` is written 1.

The writer realigns to ``s_axis_tuser`` after a beat out of place, as given in
sections 2.1 to 2.3. Release 1.0 (``ID`` version 0x01) framed the stream by
counting beats alone and never realigned, so a source that missed a beat
shifted every later strip until a core reset. Its check of the markers and
``STATUS.stream_error`` were as in section 2.1, and every beat was stored as
counted.

2.1 Framing
-----------

The writer counts beat b (0 to 1023) of strip s (0 to ``FRAME_STRIPS`` - 1) of
the frame that it is filling. A counted beat is in place if its
``s_axis_tlast`` is 1 exactly when b = 1023 and its ``s_axis_tuser`` is 1
exactly when b = 0 and s = 0. A counted beat that is out of place sets
``STATUS.stream_error`` two cycles after it is accepted, and the writer acts on
it in the cycle in which it is accepted, as given in the following table.

=====================================  =========================================================
Out-of-place beat                      Outcome
=====================================  =========================================================
in strip 0                             The frame is abandoned. The beat and the beats before it
                                       in the frame are discarded, and the writer hunts.
in strip s >= 1                        The frame is closed early. The bank being filled is handed
                                       on as the frame's last strip under the strip number s - 1,
                                       the beat is discarded, and the writer hunts.
=====================================  =========================================================

An out-of-place beat is discarded even when its ``s_axis_tuser`` is 1, because
the writer cannot tell a frame that starts again from a marker added to a
frame that goes on. The beat after the out-of-place one is the first beat
taken while hunting.

A frame closed early therefore has s strips, one fewer than the strips begun.
The bank that closes it takes the place of strip s - 1 in the measurement store,
because strips are correlated and stored in the order in which they are handed
on. No strip of an abandoned frame has been handed on,
so it gives no map. A source that stops in mid-frame keeps ``STATUS.busy`` at 1
until the frame is completed, closed early or abandoned, or the core is reset.

``s_axis_tready`` for the cycle after a beat is prepared in the cycle of that
beat from its markers. After a beat that completes, closes or abandons a frame
it already has the value that section 2.2 gives for hunting or that a frame
start needs, so a beat that follows at once is never taken into a bank that
is not free.

2.2 Hunting
-----------

While hunting, the writer counts no beats. It discards every accepted beat with
``s_axis_tuser`` = 0, without setting ``STATUS.stream_error``, and takes the
first accepted beat with ``s_axis_tuser`` = 1 as beat 0 of strip 0 of a new
frame, which it then counts as in section 2.1. ``s_axis_tready`` is prepared
while hunting as at any frame start: it is high while ``CTRL.run`` is 1 and the
bank to be filled is free. After a frame abandoned in strip 0, that bank is the
one that held the abandoned frame, which is free. A fall of ``CTRL.run`` or
back-pressure on ``m_axis_tready`` therefore holds the stream, and hunting goes
on when both have ended. The writer holds no frame in progress while it hunts,
so it adds nothing to ``STATUS.busy`` unless one of its banks is full
(``STATUS.busy`` is still 1 while ``CTRL.run`` is 1). Hunting ends only at a
beat with ``s_axis_tuser`` = 1 or at a core reset, after which the writer is at
beat 0 of strip 0 and not hunting. The fabric reset does not affect the writer.

2.3 Maps after a disturbance
----------------------------

Every frame that the writer completes or closes early gives one map, in frame
order, and ``FRAME_COUNT`` counts it. A frame of N = ``FRAME_STRIPS`` strips
whose 1,024N beats were all in place gives the map of the model, 8N beats
long. A frame closed early in strip s gives a disturbed map of 8s beats, shorter
than the 8N beats of a valid map. Its strips 0 to s - 2 are correlated from the beats as
counted. Its last strip is correlated from the bank that was being filled,
which holds the beats of strip s accepted before the out-of-place beat, at
their counted positions, and elsewhere what that bank held from an earlier
strip. Only whole four-beat words reach the bank, so a word of which fewer
than four beats were accepted keeps its old contents, and a word never written
since power-up is undefined. Apart from its length, a disturbed map is not
specified, and its solve may take any number of iterations up to
``ITERATIONS``. ``m_axis_tvalid`` and ``m_axis_tlast`` follow the map's length as
for any map. A solve starts from its own frame's measurements alone
(specification, section 4.7), so nothing of a disturbed frame reaches a later
map.

After a single disturbance a disturbed map is never 8N beats long, and with
N = 1 every out-of-place beat abandons its frame, so no disturbed map occurs.
A receiver of the slowness stream, such as the DMA channel that takes the
maps, therefore tells a valid map from a disturbed one by its length. The
registers cannot tell which map a disturbance hit. ``STATUS.stream_error`` is
set while earlier frames are still in the correlator and the solver, whose maps
are valid, and the solve of the disturbed frame may end before or after the
next frame's disturbance is seen. Software that reads the registers sees the
disturbance as follows:

* ``STATUS.stream_error`` is set two cycles after each out-of-place beat is
  accepted, and ``irq`` rises with it when ``IRQ_ENABLE[2]`` is 1 (section 6).
  Beats discarded while hunting do not set it.
* ``FRAME_COUNT`` counts valid and disturbed maps alike, in the cycle after the
  last beat of each. An abandoned frame and the beats discarded while hunting
  add nothing to it.
* ``STATUS.frame_done`` is set at the end of each solve, disturbed frames
  included.

The maps that follow a single disturbance in source frame f depend on the
first beat out of place, which closes or abandons the writer's frame. The writer
then hunts and realigns at the next beat with ``s_axis_tuser`` = 1. That is the
first beat of frame f + 1 unless that beat is itself the out-of-place beat,
or it has lost its ``s_axis_tuser``, or the marker of f sits on the first beat
of a later strip of f, where the writer realigns and then counts into f + 1. The cases are given in the following table, for
N >= 2, where s is the strip in which the writer counts the first beat out of
place.

==================================================  ========================  ==============
Single disturbance in source frame f                Frame f                   Frame f + 1
==================================================  ========================  ==============
A beat lost or added, or ``s_axis_tlast`` missing   no map if s = 0,          valid map
or added, within frame f                            else disturbed, 8s beats
The beat with the last ``s_axis_tlast`` of f lost   no map if N = 1, else     no map
                                                    disturbed, 8(N-1) beats
``s_axis_tuser`` of f missing, or moved to a beat   no map                    valid map
other than beat 0 of a strip
``s_axis_tuser`` of f moved to beat 0 of strip      disturbed, 8(N-k) beats   no map
k >= 1
``s_axis_tuser`` added within f                     no map if s = 0,          valid map
                                                    else disturbed, 8s beats
``s_axis_tuser`` of f + 1 moved into frame f        no map if s = 0,          no map
                                                    else disturbed, 8s beats
A beat added after the last beat of f               valid map                 valid map
==================================================  ========================  ==============

With N = 1 every out-of-place beat lies in strip 0, so frame f gives no map.
In every case frame f + 2 and each later frame that is in place give the
model's map bit for bit, so at most frame f and frame f + 1 are lost. A second
disturbance while the writer hunts costs nothing more unless it removes the
``s_axis_tuser`` that the writer waits for or adds one on the first beat of a
strip, where the writer then realigns. Such a pair can give a map of 8N beats
that mixes two source frames, so the length rule holds for single
disturbances. A disturbance after the realignment is a new one.

3 Slowness stream protocol
==========================

Each solve produces one map of 16 cells per strip of its frame, sent in cell
order as 8 x strips beats (256 for a full frame), two cells a beat, in the
format of the specification, section 2.12. ``m_axis_tlast`` is high on the
last beat of each map and only there. A stalled beat holds its data. Maps
leave in frame order and none is dropped, because back-pressure on
``m_axis_tready`` stalls the solver and, behind it, the correlator and the
input stream. ``FRAME_COUNT`` increments once per map, in the cycle after the
handshake of its last beat.

The first beat of a map is valid 5 cycles after the solve ends, and with
``m_axis_tready`` high the stream sends one beat a cycle. A core reset lowers
``m_axis_tvalid`` at the clock edge given in section 8.9, without
``m_axis_tlast`` if a map was in progress, and that map is not resumed after
the reset. Beats handshaken before that edge are ordinary beats of the map.

4 AHB-Lite register port
========================

4.1 Transfers
-------------

A register access must be a word access (``hsize`` = 2 and ``haddr[1:0]`` =
0). The register index is ``haddr[6:2]`` in 0x0000 to 0x007F. ``ID`` is
answered in the fabric domain with no wait state. Indexes 1 to 7 and 16 to 31
are core-side registers, which hold ``hreadyout`` low until the core answers
through the crossing, a four-phase request and acknowledge. Indexes 8 to 15
and every address outside 0x0000 to 0x007F and the kernel window are unmapped
and answer OKAY with no wait state, whatever the size, with reads returning 0
and writes ignored. A sub-word or misaligned access to ``ID`` or to a
core-side register is answered with ERROR and does not cross.

The wait states of each kind of access are given in the following table, in
fabric cycles, for the core clock of releases 2.0 and 2.1 (800 ps) and of
releases 1.0 and 1.1 (901 ps).

=======================================  ===========  ===========  ==========================================
Access                                   800 ps       901 ps       Note
=======================================  ===========  ===========  ==========================================
``ID``, unmapped, kernel words 0 to 6    0            0
ERROR decided at the address             1            1            sub-word, core in reset, kernel read,
                                                                   kernel write without the grant
Kernel word 7 refused in the fabric      2            2            check cycle, then ERROR
Core-side register                       4 to 6       5 to 7       the highest only after a metastable sample
Core-side registers back to back         5 or 6                    per access at 800 ps; at 901 ps about 7.2
                                                                   fabric cycles an access with its address
                                                                   phase
Kernel commit                            5 to 7       6 to 8       core-side access and the check cycle
=======================================  ===========  ===========  ==========================================

4.2 Register map
----------------

The registers are listed in the following table. Access RW cfg marks a
configuration register, which is written only while ``STATUS.busy`` is 0.

==============  ==================  ========  ============  ============================================
Address         Name                Access    Reset         Fields
==============  ==================  ========  ============  ============================================
0x0000          ``ID``              RO        see below     [31:16] 0x55E0, [15:8] LANES, [7:4] grade,
                                                            [3:0] revision
0x0004          ``CTRL``            RW        0             [0] run, [1] kernel_lock
0x0008          ``STATUS``          RO, W1C   0             [0] busy, [1] frame_done (W1C), [2]
                                                            stream_error (W1C), [3] solver_busy,
                                                            [4] kernel_granted
0x000C          ``IRQ_ENABLE``      RW        0             [1] frame_done, [2] stream_error
0x0010          ``FRAME_STRIPS``    RW cfg    32            [5:0] strips a frame, 1 to 32
0x0014          ``SOLVE``           RW cfg    0x001E_0908   [7:0] ITERATIONS 0 to 255 (reset I), [12:8]
                                                            FORWARD_TAPS 1 to 25 (reset 9), [20:16]
                                                            NORMAL_TAPS 1 to 31 (reset 30)
0x0018          ``MAG_THRESHOLD``   RW cfg    0             [18:0] magnitude threshold
0x001C          ``FRAME_COUNT``     RO        0             [31:0] maps sent since reset, wraps
0x0040 + 4j     ``PAIR[j]``         RW cfg    see below     [2:0] angle_a, [6:4] angle_b, [25:16] scale,
                                                            for j = 0 to 15
0x4000-0x5FFF   ``KERNEL``          WO        none          line = haddr[12:5], word = haddr[4:2]
==============  ==================  ========  ============  ============================================

The reset value I of ``ITERATIONS`` follows LANES by the table of the
specification, section 4.9 (28 at 3 lanes, 8 at 8 lanes), and the ``SOLVE``
reset value in the table is the one at 8 lanes. Releases 1.0 to 2.0 reset
``ITERATIONS`` to 8 at every LANES. Unlisted bits read as 0 and ignore
writes, and writes to ``ID`` and ``FRAME_COUNT`` are ignored with OKAY.

Up to release 2.0, bits [7:0] of ``ID`` hold a single version number. From
release 2.1 they hold the speed grade in bits [7:4] (0 at 1.11 GHz, 1 at
1.25 GHz) and the function revision in bits [3:0]. Release 2.0 predates the
split, so its grade field reads 0 although it is the 1.25 GHz grade. The
value of ``ID`` in each release is given in the following table, for
LANES = 8 in bits [15:8].

=========  ==========  =============  ===========  ==============
Release    ``clk``     ``ID``         [7:4] grade  [3:0] revision
=========  ==========  =============  ===========  ==============
1.0        901 ps      0x55E0_0801    0            1
1.1        901 ps      0x55E0_0802    0            2
2.0        800 ps      0x55E0_0802    0            2
2.1        800 ps      0x55E0_0813    1            3
=========  ==========  =============  ===========  ==============

Software takes the revision from bits [3:0] and reads bits [7:4] as the grade
only from revision 3 on. Releases 1.1 and 2.0 read alike, so ``ID`` cannot
tell them apart.

The pair table resets to neighbouring angles first, then angles two apart,
then three apart. The scale of pair j is 256 times the angle distance of pair
j over that of pair j-1. The reset values are given in the following table.

===========  ===========  ===========  =====
Pair j       angle_a      angle_b      scale
===========  ===========  ===========  =====
0 to 6       j            j + 1        256
7            0            2            512
8 to 12      j - 7        j - 5        256
13           0            3            384
14           1            4            256
15           2            5            256
===========  ===========  ===========  =====

4.3 Fields
----------

``CTRL.run`` starts the block. While it is 0 the writer starts no new frame,
and a frame in progress goes on until it is completed, closed early or
abandoned (section 2.1). ``STATUS.busy``
is 1 while ``CTRL.run`` is 1 or any unit holds work: the writer (a frame in
progress or a full bank), the result buffer, the CORDIC (any accepted result
not yet handed on), the unwrap, the measurement store (a held write, a frame
being written or a frame not yet read), a map held for the output stream, or
the solver.
``STATUS.solver_busy`` is 1 from the cycle after a solve starts to the cycle
after it ends. ``STATUS.frame_done`` is set when a solve ends and its map is
ready, and ``STATUS.stream_error`` is set by a beat out of place on the input
stream (section 2.1). Writing 1 to either W1C bit clears it, and writing 0 has no effect. A
set event in the same core cycle as a clearing write leaves the bit set.

``CTRL.kernel_lock`` requests the kernel port for a load (section 5.1). While
it is 1 the solver starts no new solve. A frame completed meanwhile waits in
the measurement store, and its interlock stalls the CORDIC and, behind it, the
input stream, as a long solve does (section 8.3). ``STATUS.kernel_granted`` is
1 while the core grants the lock. With the solver idle, the grant is set one
core cycle after ``CTRL.kernel_lock``; with a solve running, it is set one core
cycle after that solve ends, which is when ``STATUS.frame_done`` is set. The
grant is cleared together with ``CTRL.kernel_lock`` by a write of 0 or by a
core reset. Every write to ``CTRL`` writes both bits, so a write that changes
``run`` during a load carries ``kernel_lock`` = 1, and a release carries the
current ``run``.

A write to ``FRAME_STRIPS`` of 0 or above 32 is answered with ERROR and changes
nothing, and so is a write to ``SOLVE`` with either tap count 0 or
``FORWARD_TAPS`` above 25.
Every ``ITERATIONS`` value is accepted, and 0 gives a map of zeros. A
configuration write while ``STATUS.busy`` is 1 gives the same ERROR.

5 Kernel window and staging line
================================

The kernel SRAM is written through a 256-bit staging line in the fabric
domain. A word write at ``haddr`` in 0x4000 to 0x5FFF addresses word
``haddr[4:2]`` of line ``haddr[12:5]``. Kernel writes are accepted only while
the fabric domain sees the grant of the kernel lock, its two-flop synchronized
copy of ``STATUS.kernel_granted``. The staging line follows these rules:

* A write to words 0 to 6 with the grant is answered OKAY with no wait state
  and lands in the staging line. A word written twice keeps its last value,
  and a write to a line other than the staged one restarts the staging with
  that word.
* A write to word 7 with the grant takes one check cycle. If words 0 to 6 of
  the same line have been written since the staging line was last cleared and
  the core is not in reset, the line crosses to the core and is committed.
  The core answers ERROR instead, and writes nothing, if it does not grant the
  lock in the commit cycle. The sequence of section 5.1 never meets this
  case.
* Every kernel write without the grant, every read in the window, every
  access with ``hsize`` other than word, every incomplete line at word 7 and
  every access while the core is in reset is answered with ERROR and writes
  nothing to the kernel.
* The staging line is cleared by every ERROR in the window, by every commit,
  in every fabric cycle without the grant (a release or a core reset) and by
  ``hresetn``.

Register accesses may be interleaved with the words of a line. The kernel's
contents are defined in the specification, section 4.1.

5.1 Kernel programming sequence
-------------------------------

A kernel load follows these steps:

#. Write ``CTRL`` with ``kernel_lock`` = 1 and ``run`` unchanged.
#. Read ``STATUS`` until ``kernel_granted`` is 1. With the solver idle the first
   read after the write returns 1. With a solve running it returns 1 after
   that solve has ended. Once a read has returned 1, the fabric domain sees
   the grant for every later transfer until the release.
#. Write each line, words 0 to 6 in any order and word 7 last. Each word is
   answered OKAY, and a line whose word 7 is answered OKAY is committed.
#. Write ``CTRL`` with ``kernel_lock`` = 0 and ``run`` unchanged. Every line
   answered OKAY in step 3 is in the kernel SRAM before the solver can start
   again (section 8.5), and every kernel write after this write has been
   answered is refused with ERROR.

A frame that completes during the load is solved with the new kernel after
step 4. A kernel write issued without waiting for step 2 is answered OKAY or
ERROR depending on when the grant reaches the fabric domain, so step 2 is
required. On a bus with no other traffic a line takes about 16 fabric cycles
(7 for words 0 to 6, 9 for word 7), so a load of 31 lines takes about 500
fabric cycles (1.24 us, about 1,380 core cycles). A load delays the solve of a
waiting frame by up to its own length, and the input stream can stall by up to
that delay, because the next frame waits for that solve's first pass (section
8.3).

6 Interrupt
===========

``irq`` is high while (``STATUS[2:1]`` and ``IRQ_ENABLE[2:1]``) is nonzero.
The core registers this level, a two-flop synchronizer carries it into the
fabric domain, and a fabric register drives the port. ``irq`` therefore
follows a change of ``STATUS`` or ``IRQ_ENABLE`` after 1 core cycle and 3 to 4
fabric cycles. ``hresetn`` clears the fabric register, and a core reset
clears the sticky bits, after which ``irq`` falls with the same latency.

7 Scan ports
============

The block has 32 scan chains, placement-ordered and of lengths within 5% of
each other. Chain c runs from ``scan_in[c]`` to ``scan_out[c]`` and shifts on
``shift_clk`` of group c/8 (integer division), so chains 0 to 7 shift on
``shift_clk0``. ASAP7 scan flops have only a QN output, so every flop inverts
the data it passes on. A bit shifted in reaches ``scan_out[c]`` inverted if
chain c has an odd number of inversions, which the chain definitions give.
The chains are stitched in placement order by the scan stage, which writes
their lengths and order into the chain definitions. Their lengths are within
5% of each other, about 466 flip-flops each for the 14,919 flip-flops of the
current netlist.

In shift, ``test_mode`` and ``scan_en`` are 1 and the four shift clocks run at
10 ns, each rising 2.5 ns after the previous group's. In capture they pulse
aligned. The test controller drives and samples every port with a 4 ns budget
in both modes. ``test_mode`` is set before the first shift of a test and held
until its last unload, and never changes while a shift clock pulses.

8 Shared resources and ordering
===============================

This section gives the outcome wherever two requests can meet on one address
or resource, or states that their order is free.

8.1 Angle buffer banks
----------------------

The writer fills one bank of each angle while the correlator reads the other.
A bank returns to the writer only when the last item of its strip has been
read, so the writer and the correlator never meet on a bank. A strip arriving
while both banks are held waits with ``s_axis_tready`` low.

8.2 Result buffer banks
-----------------------

Strip s writes result bank s%2 and the CORDIC drains it. A round that needs a
bank that is still being drained waits until the CORDIC has read its last
result.

8.3 Measurement store (DR-9)
----------------------------

The unwrap may write slot i of frame f+1 only after the solver's first pass of
frame f has read slot i. The last slot of frame f+1 waits until frame f has
been read completely. Otherwise the unwrap stalls, and the stall reaches the
CORDIC, the result buffer, the lanes and the input stream. Every frame's map
leaves, in order, at any ``FRAME_STRIPS`` and ``ITERATIONS``. A solver read and
a store write on the same macro in one cycle are resolved in favour of the
read.

8.4 x vector and output stream (DR-16)
--------------------------------------

x and the solver's product q share one SRAM, whose port belongs to the output
stream while a map is held. The next solve makes no access to that SRAM until
the output stream has sent the last beat of the previous map, although its
first pass may run meanwhile. A map is therefore never changed while it is
being sent, however long ``m_axis_tready`` is held low.

8.5 Kernel lines (DR-14)
------------------------

A commit never meets a solve. The core grants the kernel lock only while the
solver is idle, the solver starts no solve while ``CTRL.kernel_lock`` is 1, and
a line is committed only while the core grants the lock. A frame that
completes during a load therefore waits for the release, and every solve reads
the kernel as it stood at its start: all lines answered OKAY before the
release, none of a later load.

A commit answered OKAY reaches the kernel SRAM before a later release can take
effect, because the crossing serves one access at a time. The core issues the
line write in the second core cycle of the commit's access, one cycle before
it raises the acknowledge, and the SRAM takes the line one cycle later. The
core samples the release only after the fabric has seen that acknowledge,
dropped its request, seen the acknowledge fall and raised the next request,
which takes two synchronizer passes in each direction, more than 10 core
cycles. The solver can start at the earliest in the core cycle after the
release has cleared ``CTRL.kernel_lock``. The unit bench measures 18 to 19
core cycles from the SRAM write of the last line to the start.

The release clears the grant in the same core cycle as ``CTRL.kernel_lock``,
one cycle before the acknowledge of the release rises, so the fabric domain
sees the grant fall no later than it sees the release answered. Kernel reads
are not possible from AHB.

8.6 Configuration writes while busy
-----------------------------------

A write to a configuration register (``FRAME_STRIPS``, ``SOLVE``,
``MAG_THRESHOLD``, ``PAIR[j]``) while ``STATUS.busy`` is 1 is answered with
ERROR and changes nothing. ``CTRL``, ``IRQ_ENABLE`` and the W1C bits of
``STATUS`` are always writable, and reads are always allowed. Accesses take
effect in bus order, so a configuration write followed by a write of
``CTRL.run`` = 1 applies to the first strip.

8.7 AHB accesses during a core reset (DR-13)
--------------------------------------------

The fabric domain decides from its synchronized copy of the core reset. While
that copy shows the core in reset, every access to a core-side register or to
the kernel window (words 0 to 6 included) is answered with ERROR, and ``ID``
and unmapped addresses answer as usual. A core-side access pending when the
reset arrives is ended with ERROR, and it may have taken effect in the core
just before the reset (section 8.9). A core reset also clears
``CTRL.kernel_lock`` and the grant, so a load cut by it restarts at step 1 of
section 5.1. Lines committed before the reset stay in the kernel SRAM.

Release 2.1 holds the core reset longer (section 8.9), so its fabric sees
the reset start one core cycle later and end four core cycles later. The
latencies of each release are given in the following table. Core cycles are
rising ``clk`` edges after ``rst_n`` changes, fabric cycles are the ``hclk``
edges of the synchronizer that follow, and the crossing's path delay (at most
0.9 ns in releases 1.0 and 1.1, 0.8 ns from release 2.0) comes on top.

=========================================  =============================  =============================
Latency                                    Releases 1.0 to 2.0            Release 2.1
=========================================  =============================  =============================
Reset seen after ``rst_n`` falls           2 to 3 core cycles and         3 to 4 core cycles and
                                           2 to 3 fabric cycles           2 to 3 fabric cycles
Reset end seen after ``rst_n`` rises       2 to 3 core cycles and         6 to 7 core cycles and
                                           2 to 3 fabric cycles           2 to 3 fabric cycles
Always ERROR after ``rst_n`` rises         address phases at the first    address phases at the first
                                           2 ``hclk`` edges               3 ``hclk`` edges
First OKAY of a ``STATUS`` poll            answered at about ``hclk``     address phase at ``hclk``
                                           edge 10 to 12 after ``rst_n``  edge 4 to 7 after ``rst_n``
                                           rises (``clk`` at 901 ps)      rises, answered at edge 9 to
                                                                          13 (``clk`` at 800 ps)
=========================================  =============================  =============================

After ``hresetn`` rises, the address phase at the release edge is accepted and
served, in every release.

8.8 Scan enable protocol (DR-12)
--------------------------------

``scan_en`` changes only in a dead cycle, a 10 ns shift cycle in which no shift
clock pulses, and its 4 ns delay counts from the start of that cycle. Every
group then sees ``scan_en`` stable between its last edge before the change and
its first edge after it. A change of ``scan_en`` outside a dead cycle is
outside the specification.

Functional inputs may change at any time during shift, because ``scan_en``
deselects every D pin. Functional outputs follow the flip-flops that drive them
and are not valid during shift. The test controller reads them only after at
least one dead cycle that follows the last shift cycle, within the 4 ns before
the next ``shift_clk0`` edge. The shift mode's multicycle paths from the
functional inputs and to the functional outputs rest on these two rules.

8.9 Resets
----------

No port accepts a transfer while the logic behind it is in reset. The effect
of each reset at the ports is given in the following table.

=================  ==========================================================================
Reset              At the ports
=================  ==========================================================================
``rst_n`` alone    ``s_axis_tready`` and ``m_axis_tvalid`` fall at a ``clk`` edge, as given in
                   the tables below, and a map in progress ends without ``m_axis_tlast``.
                   Every core-side register takes its reset value, ``CTRL.kernel_lock``
                   included. AHB accesses to core-side registers and the kernel are
                   answered with ERROR until the fabric sees the reset end, and the staging
                   line is cleared. A pending core-side access ended with ERROR may have
                   taken effect. A register write is then undone by the reset, but a
                   committed kernel line stays written.
``hresetn`` alone  ``hreadyout`` is high and ``hresp`` is OKAY from the first edge at which
                   ``hresetn`` is sampled low, ``irq`` is low and the staging line is empty.
                   The core keeps running on its configuration, and a kernel lock keeps its
                   grant, so a load resumes with the line that was cut. A core-side access
                   in flight is abandoned without an answer, and it takes effect if the
                   core had already sampled it.
both               Each domain behaves as for its own reset. The order in which the two
                   resets end is free.
=================  ==========================================================================

The core reset reaches the logic in the steps of the following tables,
counted in rising ``clk`` edges from the change of ``rst_n``. Edge 1 is the
first edge that samples the new level. Every count is one higher when the
first sample is metastable and resolves to the old level. ``rst`` is the
synchronized core reset, and the pins change only at ``clk`` edges. The steps
of releases 1.0 to 2.0 are given in the following table.

=====================================================  ==================  ==================
Event                                                  ``rst_n`` falls     ``rst_n`` rises
=====================================================  ==================  ==================
``rst`` changes                                        after edge 2        after edge 2
``s_axis_tready`` and ``m_axis_tvalid``                low from edge 3     low through edge 3
Writer and output stream state                         reset at edge 4     run from edge 4
All other core registers                               reset at edge 3     run from edge 3
Earliest rise of ``s_axis_tready``, ``m_axis_tvalid``                      edge 4
=====================================================  ==================  ==================

In these releases, beats handshaken at edges 1 to 3 after ``rst_n`` falls are
taken on both sides and discarded by the reset, and no beat is taken from
edge 4 until the writer and the output stream run again.

Release 2.1 holds ``rst`` three core cycles past the synchronizer's release
(specification, section 10.3). Its steps are given in the following table.

=====================================================  ==================  ==================
Event                                                  ``rst_n`` falls     ``rst_n`` rises
=====================================================  ==================  ==================
``rst`` changes                                        after edge 3        after edge 6
``s_axis_tready`` and ``m_axis_tvalid``                low from edge 4     low through edge 7
Writer and output stream state                         reset at edge 5     run from edge 8
All other core registers                               reset at edge 4     run from edge 7
Earliest rise of ``s_axis_tready``, ``m_axis_tvalid``                      edge 8
=====================================================  ==================  ==================

In release 2.1, beats handshaken at edges 1 to 4 after ``rst_n`` falls are
taken on both sides and discarded by the reset, and no beat is taken from
edge 5 until the writer and the output stream run again. ``rst`` lasts at
least 4 core cycles however briefly ``rst_n`` is seen low. In every release,
``s_axis_tready`` rises after the reset only once ``CTRL.run`` has been
written 1, and ``m_axis_tvalid`` only with the first beat of a new map.

The minimum lengths, derived in the specification, sections 6.7, 9.9 and
10.4, are given in the following table. ``rst_n`` is counted low with ``clk``
and ``hclk`` running, and ``hresetn`` in rising ``hclk`` edges that sample it
low, with ``clk`` running.

===========================  =========================  =========================  =========================
Reset                        Releases 1.0 and 1.1       Release 2.0                Release 2.1
===========================  =========================  =========================  =========================
``rst_n``                    17 core cycles (15.3 ns)   18 core cycles (14.4 ns)   17 core cycles (13.6 ns)
``rst_n``, crossing bound    19 core cycles (17.1 ns)   20 core cycles (16.0 ns)   17 core cycles (13.6 ns)
``hresetn``                  5 fabric cycles (12.5 ns)  5 fabric cycles (12.5 ns)  5 fabric cycles (12.5 ns)
``hresetn``, crossing bound  6 fabric cycles (15.0 ns)  5 fabric cycles (12.5 ns)  5 fabric cycles (12.5 ns)
===========================  =========================  =========================  =========================

The minimums of releases 1.0 to 2.0 were derived without the crossings' own
path delays, so they hold for delays as short as the layouts'. The rows
marked crossing bound hold for any delay within the constraints' bound on
each crossing (0.9 ns in releases 1.0 and 1.1, 0.8 ns from release 2.0), and a
reset controller must count those. Release 2.1's lengths are derived at the
bound.

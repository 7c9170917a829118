.. ----------------------------------------------------------------------------
.. plan.rst : sound-speed estimator specification
.. ----------------------------------------------------------------------------

=====================================
Sound-speed estimator specification
=====================================

1 Design overview
=================

1.1 Function
------------

The block ``sse`` is the sound-speed estimator of an ultrasound scanner ASIC,
built flat as one level in ASAP7 for a core clock of 1.11 GHz (901 ps). Complex
images beamformed at eight transmit and steered-receive angles arrive on a
256-bit AXI4-Stream. Common-midpoint angle pairs are correlated over 8x8-sample
patches, and each correlation becomes a phase and a magnitude that are unwrapped
across the programmed pairs. A regularized conjugate-gradient solver inverts the
frame's phase map into a slowness map of up to 512 cells, which leaves on a
64-bit AXI4-Stream. A 32-bit AHB-Lite port on its own clock loads the
configuration and the solver's kernel.

A strip is 8 rows of 128 columns of every angle. A frame is 1 to 32 strips
(32 by default), which gives 16 patches and 16 pairs per strip and so 8,192
measurements in a full frame. The solver works on frame n while the correlator
produces frame n+1.

1.2 Units
---------

Every unit runs on the core clock except the AHB slave. The modules, one per
file in ``rtl/``, are listed in the following table.

===================  ===============================  ============================================
Unit                 Module                           Function
===================  ===============================  ============================================
Top                  ``sse``                          ports, clock root, reset synchronizers
Clock root           ``sse_clock_root``               four group muxes and the fabric mux
Writer               ``sse_writer``                   stream intake, strip and bank control
Angle buffer         ``sse_angle_buffer`` (x8)        two banks of one angle, staging, read register
Crossbar             ``sse_crossbar``                 read schedule, sample selection, rounding
Lane                 ``sse_lane`` (x LANES)           complex multiply and 40-bit accumulate
Result buffer        ``sse_result_buffer``            two 256x64 banks of results
CORDIC               ``sse_cordic``, ``sse_unwrap``   phase, magnitude and unwrap across 16 pairs
Measurement store    ``sse_measurement_store``        four 2048x39 SRAMs, frame interlock
Solver               ``sse_solver``                   regularized CG, 4 MACs, divider
Output               ``sse_stream_out``               64-bit slowness stream
AHB slave            ``sse_ahb``                      registers, kernel window, interrupt
Crossing             ``sse_cdc``                      core-side registers, clock crossing
Wrappers             ``sse_sram_*``, ``sse_sync``,    SRAM macros, clock cells, synchronizers
                     ``sse_clock_mux``,
                     ``sse_clock_gate``,
                     ``sse_reset_sync``
===================  ===============================  ============================================

Every core module has the input ``clk`` and the input ``rst``, the active-high
synchronous core reset.

1.3 Sizing parameter
--------------------

The number of correlator lanes ``LANES`` sets the size of the block. It is 8 as
planned and may take any value from 3 to 10. It is fixed after the first
synthesis to the value that brings the synthesized cell count nearest 80,000,
and it is lowered, below its range if need be, when the count exceeds the
110,000 cells that one sign-off level holds (DR-7). At 8 lanes the
synthesized netlist has 78,525 cells. The package ``sse_pkg``
holds the sizes shared by the units, listed in the following table. The tools
that run each step of the flow are listed in ``tools/README.rst``.

=================  =====  ====================================
Parameter          Value  Meaning
=================  =====  ====================================
``LANES``          8      correlator lanes, 3 to 10 accepted
``ANGLES``         8      angles a beat, one angle buffer each
``PAIRS``          16     entries of the pair table
``PATCHES``        16     patches a strip
``STRIP_ROWS``     8      rows a strip
``STRIP_COLS``     128    columns a strip
``GRID_COLS``      16     grid columns, one per patch
``GRID_ROWS_MAX``  32     grid rows, one per strip of a full frame
=================  =====  ====================================

2 Data formats and arithmetic
=============================

This section is bit-accurate. The reference model in ``model/`` follows it
exactly, and the testbench compares the RTL with the model on every output.

2.1 Input beat and strip
------------------------

A beat carries one pixel of all eight angles. Sample k (0 to 7) at bits
32k+31 to 32k of ``s_axis_tdata`` belongs to angle k. Its low 16 bits are I and
its high 16 bits are Q, both signed. Beat b of a strip (0 to 1023) holds row
b/128 and column b%128, so a strip is sent row by row.

2.2 Angle buffer word
---------------------

Each angle buffer bank holds one strip of one angle in 256 words of 128 bits.
The sample of row r and column c is stored at address r*32 + c/4, in slot c%4,
which occupies bits 32*slot+31 to 32*slot. The writer stages four beats and
then writes one word into each of the eight SRAMs of the fill bank at once.

2.3 Patches and pairs
---------------------

Patch p (0 to 15) of a strip covers columns 8p to 8p+7 of all 8 rows. Its
sample k (0 to 63) lies at row k/8 and column 8p + k%8, which is word
row*32 + 2p + (k%8)/4. A patch therefore occupies 16 words, which are read in
the order of k, four samples a word.

The pair table has 16 entries. Entry j holds ``angle_a`` (3 bits), ``angle_b``
(3 bits) and ``scale`` (10 bits). The scale is the expected ratio of the phase
of pair j to the phase of pair j-1, unsigned with 8 fraction bits (0 to
1023/256).

2.4 Work items
--------------

Work item i of a strip (0 to 255) is the correlation of patch i/16 for pair
i%16. Items are issued in order as one stream across strips and frames,
numbered g = strip_count*256 + i, where strip_count counts strips since reset.
A round takes the next LANES items of the stream, lane l the l-th of them, so
the last round of a strip normally also holds the first items of the next
strip. A round takes 64 cycles, one sample per cycle. Section 3.1 gives the
one exception, a partial round when the next strip is not yet in its bank.

2.5 Rounding to 12 bits
-----------------------

Every sample component x (16 bits) is rounded before multiplication by

   r12(x) = min((x + 8) >>> 4, 2047)

where >>> is an arithmetic right shift. The result lies in -2048 to 2047. The
only saturation is at +2048, which x from 32760 to 32767 would reach.

2.6 Correlation
---------------

Item (p, j) correlates angle ``angle_a`` (samples A) with angle ``angle_b``
(samples B) of pair j over the 64 samples of patch p, with both rounded to 12
bits:

   re = sum over k of (aI*bI + aQ*bQ)

   im = sum over k of (aQ*bI - aI*bQ)

so C = sum of A times conj(B). The crossbar rounds the samples and delivers
operand words of four samples of 24 bits, sample s at bits 24s+23 to 24s with
I at its low 12 bits and Q at its high 12 bits. A lane has four stages: the
sample select register, the four 24-bit real products, the complex sum of 25
bits, and the 40-bit accumulate with its clear mux, which the first sample of
an item clears, followed by the result register. A product term is at most 2 x 2048 x 2048 = 2^23 in magnitude, and 64 terms
give at most 2^29. The low 32 bits of each accumulator are therefore the exact
sum.

2.7 Result word
---------------

A result is 64 bits, with re at bits 31 to 0 and im at bits 63 to 32, both
signed. The result buffer has two banks of 256 words. Item i is written at
address i of bank strip_count%2, where strip_count counts strips since
reset.

2.8 CORDIC
----------

The CORDIC works in vectoring mode on the signed 32-bit pair (re, im) of each
result, in item order, and produces the wrapped phase phi and the magnitude
mag. Its outputs have the formats in the following table.

==========  =====  =====================================================
Output      Width  Format
==========  =====  =====================================================
``phase``   16     signed, units of 2^-16 turn (-32768 is -pi)
``mag``     19     unsigned, about 1.6468 x abs(C) / 2048
==========  =====  =====================================================

The steps are exact integer operations:

#. Pre-rotation. If re < 0, then x = -re, y = -im and z = 2^21, otherwise
   x = re, y = im and z = 0. Then x and y are shifted left by 2 guard bits.
   The angle z is 22 bits wide in units of 2^-22 turn, so 2^21 is a half
   turn.
#. Iterations. For i = 0 to 15, if y >= 0 then x = x + (y >>> i),
   y = y - (x >>> i) and z = z + a(i), otherwise x = x - (y >>> i),
   y = y + (x >>> i) and z = z - a(i). Both right sides use the values from
   before the step, y = 0 counts as y >= 0, and z is kept modulo 2^22. The datapath is 36 bits signed,
   which x and y never exceed.
#. Phase. phi = ((z + 32) >> 6) mod 2^16, taken as a 16-bit signed value, so
   the phase is rounded half up and a half turn reads -32768. A result with
   re = im = 0 gives phi = 0.
#. Magnitude. mag = min(x >> 13, 2^19 - 1). The 13-bit shift removes the 2
   guard bits and 11 more, so mag carries the CORDIC gain of 1.6468 and is
   about 0.000804 x abs(C). Because abs(C) <= 2^29, mag stays at or below
   431,689 and never saturates for a correlation, and abs(C) below about
   1,244 gives mag = 0.

The angle table holds a(i) = round(atan(2^-i) / 2pi x 2^22) for i = 0 to 15:
524288, 309505, 163534, 83012, 41667, 20854, 10430, 5215, 2608, 1304, 652,
326, 163, 81, 41 and 20. The stage must accept one result every 64/LANES
cycles on average (8 at 8 lanes).

2.9 Unwrap
----------

Phases are unwrapped per patch over the pairs j = 0 to 15 in order, starting
from u(-1) = 0. For every pair j:

   P(j) = (u(j-1) * scale(j)) >>> 8

   d = P(j) - phi(j)

   k = (d + 32768) >>> 16

   u(j) = sat20(phi(j) + k * 65536)

The shifts are arithmetic, so P(j) is the floor of the product and k is the
whole number of turns nearest to the prediction. The function sat20 saturates
to the 20-bit signed range (-524288 to 524287). A pair with scale 0 restarts
the unwrap (P(j) = 0), and the scale of pair 0 is ignored. The items of a patch
arrive in pair order, because the result buffer drains items 0 to 255 of a
strip in order.

2.10 Measurements
-----------------

A measurement is 39 bits, with u at bits 19 to 0 (signed) and mag at bits 38
to 20. Its slot in the frame is s*256 + i for item i of strip s of the frame (0
to strips-1). Measurement SRAM m (0 to 3) holds strips 8m to 8m+7 at address
(s%8)*256 + i.

2.11 Grid
---------

Grid row is the strip of the frame (0 to strips-1) and grid column is the patch
(0 to 15). Cell c = row*16 + column, so a frame of n strips has 16n cells and a
full frame 512. The 16 measurements of one patch all belong to its cell.

2.12 Slowness map
-----------------

The map leaves in cell order, two cells a beat. Beat k carries cell 2k at bits
31 to 0 and cell 2k+1 at bits 63 to 32, and a frame of n strips takes 8n beats
with ``m_axis_tlast`` on the last. A cell is a 32-bit signed fixed-point value
with 16 fraction bits:

   out = sat32(floor(m * 2^(e + 16)))

where m is the cell's 16-bit mantissa in x and e the signed exponent of x. For
e + 16 >= 0 this is a left shift that saturates to the 32-bit signed range, and
for e + 16 < 0 an arithmetic right shift.

3 Lane schedule and throughput
==============================

3.1 Schedule
------------

The correlator takes items in rounds of LANES, one item a lane, and every round
takes 64 cycles. Rounds run back to back over the item stream, so the last
round of a strip also takes the first items of the next strip. That strip is
normally already in the other bank, because the writer fills a bank in 1,024
cycles and the shortest strip interval is 1,638.4 cycles (10 lanes). A round
starts when the bank of its first item is full and, if it opens a strip, when
that strip's result bank is free. A bank is released to the writer by a pulse
in cycle 62 of the round that holds item 255 of its strip, whose last read is
in cycle 60.

A round that would run into the next strip takes that strip's first items
only if the strip's angle bank is full when the round is issued, and it then
also waits until that strip's result bank is free. If the bank is not full,
the round is partial: it is issued with the remaining items of its own strip,
its other lanes are masked (their operand registers are not loaded and their
results are not written), and the next round starts at item 0 of the next
strip. A partial round lets the last strip before a pause of the stream
finish, so a single frame that is not followed by another is completed and
solved. A frame of 8,192 items at 7 lanes, for example, takes 1,170 full
rounds and a partial round of 2 items. A partial round never occurs while the
input stream is always valid, whatever the CORDIC's pace, and never at 4 or 8
lanes, where rounds do not cross strips. After a pause the item stream continues at item 0
of a fresh round, so the schedule's period restarts there.

3.2 Strip interval
------------------

A strip needs 256 items of 64 complex MACs, which is 16,384 MACs. LANES lanes
perform LANES MACs a cycle, and while the stream keeps up no lane is idle at a
strip boundary, so n strips take ceil(256n/LANES) rounds of 64 cycles. The mean strip interval is
therefore

   T(strip) = 64 x 256/LANES = 16,384/LANES cycles

for every LANES from 3 to 10 (2,048 cycles at 8 lanes). Rounds confined to one
strip would take ceil(256/LANES) x 64 cycles, which exceeds 16,384/LANES
whenever LANES does not divide 256 (DR-1). Single intervals differ from the
mean by up to one round (1,600 to 1,664 cycles at 10 lanes), and the schedule
repeats every LANES/gcd(LANES, 256) strips, so the mean is measured over a
whole number of such periods. The testbench reports the mean strip interval as
``strip_cycles`` and the lane count as ``lanes``, and their product must not
exceed 16,384.

3.3 Throughput
--------------

The following table gives the rates for each accepted lane count. The strip
interval and the frame time are in core cycles, and the frame time in
microseconds is at 901 ps. The stream duty is the share of cycles in which the
input stream must deliver a beat, and the CORDIC interval is the mean number of
cycles available per result. The strip-bound column gives the interval that
rounds confined to one strip would take (DR-1).

=====  ========  ===========  =========  =====  ======  ========
LANES  Strip     Strip-bound  Frame      Frame  Stream  CORDIC
       interval  rounds       (cycles)   (us)   duty    interval
=====  ========  ===========  =========  =====  ======  ========
3      5,461.3   5,504        174,762.7  157.5  18.75%  21.33
4      4,096     4,096        131,072    118.1  25.00%  16.00
5      3,276.8   3,328        104,857.6  94.5   31.25%  12.80
6      2,730.7   2,752        87,381.3   78.7   37.50%  10.67
7      2,340.6   2,368        74,898.3   67.5   43.75%  9.14
8      2,048     2,048        65,536     59.0   50.00%  8.00
9      1,820.4   1,856        58,254.2   52.5   56.25%  7.11
10     1,638.4   1,664        52,428.8   47.2   62.50%  6.40
=====  ========  ===========  =========  =====  ======  ========

Behind the lanes, the CORDIC accepts one result about every 5 cycles (18
cycles of latency, limited by its 4-entry result queue) and the unwrap and the
measurement store take one measurement every 2 cycles. A result bank of 256
items therefore drains in about 1,280 cycles, within the shortest strip
interval of 1,638.4 cycles.

The rates hold while the input stream keeps up and the output stream is not
back-pressured. A slower source, a held ``m_axis_tready`` or a solve longer
than a frame time stalls the correlator without losing data.

3.4 Crossbar reads and latency
------------------------------

A round holds at most LANES consecutive items, and a patch has 16 items, so a
round spans at most two patches, possibly in two strips and so two banks
(DR-3). A round is 16 word periods of four cycles. In slot 0 of period w the
crossbar reads word w of the round's first patch, in slot 1 word w of its
second patch if there is one, and slots 2 and 3 are idle. Word w of patch p
is at address {w[3:1], p[3:0], w[0]}, which is row x 32 + 2p + half. An angle
is read only if a lane of that patch uses it, so each angle SRAM is read at
most twice every four cycles, from either bank.

Each lane has word-wide operand registers that hold four samples of each
operand, and the lane steps through the four samples itself
(``lane_sample``). A word passes the address register, the SRAM, the read
register, the transport register and the operand register, and it is in the
operand register 5 cycles after its address for the first patch and 4 cycles
after for the second (DR-2). Every sample therefore reaches its lane's operand
register within five cycles of its address. Each angle's read register is
rounded to 12 bits once, ahead of the transport registers, and the step from
the transport register to the operand register is a copy. The result of an item is
valid 5 cycles after its last sample reaches the lane, and the first result of
a round 73 cycles after the round starts.

3.5 Writer and stream framing
-----------------------------

The writer counts beats and strips of the frame it fills and hands each bank
to the crossbar with the strip number and a last-strip flag. The units behind
it follow three rules, which release 1.1 relies on:

* A frame ends only at the last-strip flag, and its size is the strip number
  on that strip plus one (``frame_rows`` in the measurement store). No unit
  reads ``FRAME_STRIPS`` or treats strip 0 as a frame start. Strip numbers
  travel as tags to the store's slot address and nowhere else.
* A strip number that recurs in a frame writes the same slots again, and the
  later write wins, because strips are correlated and stored in the order in
  which they are handed on.
* A slot of the newer frame beyond the older frame's size is written once the
  first pass has read the whole older frame, when the older frame leaves the
  store. Frames of different sizes therefore follow each other without a
  deadlock (section 5 and DR-9). A frame after a shorter one waits for the
  shorter frame's first pass, which follows the solve before it, so after a
  frame closed early the input stream can stall for up to the rest of that
  solve.

Release 1.0 never produced two frames of different sizes in the store, because
``FRAME_STRIPS`` changes only while the block is idle, nor a recurring strip
number. The testbench of release 1.1 covers both (DR-27 to DR-34).

The writer uses these rules to realign after a beat out of place (Sound-speed
estimator interfaces, section 2), with no change to the other units or to their
interfaces. The markers of every accepted beat are compared with the count in
the cycle of the beat. A beat out of place in strip 0 abandons the frame in the
bank that is being filled, because no strip of the frame has left the writer.
A beat out of place in a later strip closes the frame at once with the bank
being filled, under the number of the strip before it, since the strips
already handed on cannot be recalled. The frame then ends one strip short, so
its map has fewer beats than a valid one. The out-of-place beat is discarded
in either case, even when it carries ``s_axis_tuser``, because a marker added
to a frame that goes on looks the same as a frame that starts again. The writer
then hunts: it discards beats without ``s_axis_tuser`` and starts the next frame
at the first beat with it.

``s_axis_tready`` is a register prepared a cycle ahead, so a beat with
``s_axis_tuser`` = 1 cannot be refused when it arrives. Its next value is
therefore chosen in the cycle of each beat from that beat's markers. After a
beat that closes or abandons a frame it is high only while ``CTRL.run`` is 1 and
the bank to be filled is free, as at any frame start, so the beat that follows
can always be stored. This adds a path from ``s_axis_tlast`` and
``s_axis_tuser`` to the ready register, which is timed against the 360 ps input
delay like the count's own paths.

The closing needs no free bank and no downstream progress, so no pattern of
beats, no fall of ``CTRL.run`` and no spell of back-pressure on
``m_axis_tready`` can hold the writer in a state that accepts nothing once the
back-pressure has ended. The hunting state is a single flag that the core reset
clears, so the minimum reset length of section 6.7 is unchanged.

Release 1.0 counted beats alone, stored every beat as counted and only
reported markers out of place in ``STATUS.stream_error``, so a lost beat
shifted every later strip until a core reset.

4 Solver
========

The solver estimates the slowness map x of a frame by regularized conjugate
gradient on the normal equations N x = b, with N = A^T W A plus a ridge. The
transpose of the forward operator, which builds b from the measurements, is a
shift-invariant kernel per pair. N is not shift-invariant near the grid
edges, so it is held as one tap list per position class of an output word.
Both are read from the kernel SRAM. Four MACs carry all of the arithmetic, and
one divider forms the step lengths. Every vector is held in block floating
point. The reference model follows this section bit for bit and cycle for
cycle.

In this section R is the number of grid rows (``FRAME_STRIPS`` of the frame),
W = 4R the number of vector words, FT the forward and NT the normal tap count.
The shift >>> is arithmetic (floor), and a right shift by a negative amount is
a left shift. top(v) is the bit length of v for v >= 0 and of the complement
of v for v < 0, so top(0) = top(-1) = 0.

4.1 Kernel layout
-----------------

The kernel SRAM has 256 lines of 256 bits. Each line holds 8 tap entries of 32
bits, entry e at bits 32e+31 to 32e. The fields of an entry are given in the
following table.

=====  =====  ==============================================================
Bits   Field  Meaning
=====  =====  ==============================================================
15:0   coef   coefficient, signed integer
19:16  dq     column offset, signed, -8 to 7
22:20  dr     row offset, signed, -4 to 3
26:23  skip   bit m set: the tap does not apply to cell m of the output word
31:27  zero   written as zero, ignored
=====  =====  ==============================================================

A tap with abs(dr) > 2 contributes zero but still takes its cycle. A skip mask
of 0 applies the tap to all four cells of a word, which is the meaning of
every entry written before the field existed. The mask acts in the first pass
and in the normal product alike. The forward taps of pair j sit in lines 4j
to 4j+3 (entries 0 to 31, of which the first FT are used).

The class of an output word (row r, cells 4g to 4g+3) is the 4-bit code
{r = R - 1, r = 0, g = 3, g = 0}. A grid of one row makes its row both the top
and the bottom row. The tap list of class k sits in lines 64 + 4k to
64 + 4k + 3, and the first NT entries of every list are used. The following
table gives the 12 classes that occur. The codes 3, 7, 11 and 15 never occur,
and their lines, like lines 128 to 255, are stored but unused.

=====  ================  ===========  ===========
Class  Rows              Word         Lines
=====  ================  ===========  ===========
0      inner             inner        64 to 67
1      inner             west, g = 0  68 to 71
2      inner             east, g = 3  72 to 75
4      top, r = 0        inner        80 to 83
5      top               west         84 to 87
6      top               east         88 to 91
8      bottom, r = R-1   inner        96 to 99
9      bottom            west         100 to 103
10     bottom            east         104 to 107
12     single row        inner        112 to 115
13     single row        west         116 to 119
14     single row        east         120 to 123
=====  ================  ===========  ===========

The host builds the lists from the explicit matrix A^T W A + lambda I of a
grid that holds each class (five rows, and one row for classes 12 to 14). For
each cell of the class's word it takes the row of the matrix within offsets
-2 to 2 in both directions. An offset whose value is the same for every cell
that sees a source inside the grid becomes one entry with a zero mask. An
offset whose value differs between cells becomes one entry per value, each
masking the cells that hold another value. All lists are padded with
zero-coefficient entries to a common NT. The per-pair weights are folded into
the forward taps as the square root of the weight, so N = sum over pairs of
A(j)^T A(j), and the host scales N by one factor so that its largest value
fits the coefficient range. The solver applies no separate weight.

With forward taps that reach at most one row and one column (3 x 3, the
default of 9 taps) the class lists apply A^T W A + lambda I exactly on every
grid of 1 to 32 rows, each value scaled by the common factor and rounded to
an integer once. The operator is then symmetric. An inner list has 25
entries, a west or east list 30, a top or bottom list 15, a corner list 18,
and the lists of a single row 5 and 6, so NT = 30 is needed.

Forward taps of larger reach give a normal operator that reaches further than
the lists and also depends on the second row and column from an edge. N is
then truncated to the offsets -2 to 2 and to the listed classes, and a list
that would exceed 31 entries keeps one value for its outer offsets. Such an N
is only an approximation of A^T W A and need not be symmetric.

A measurement below ``MAG_THRESHOLD`` enters b as a phase of zero and is not
removed from A, so it counts as a zero-phase measurement with full weight.
N therefore stays the normal matrix of the b that the solver builds, whatever
the threshold.

Applying the forward operator and its transpose in every iteration would cost
4,096 x FT cycles, which leaves no iteration in a frame time at FT = 16
(DR-10), so N is applied as precomputed class lists.

4.2 Right-hand side
-------------------

When a complete frame waits in the measurement store (``frame_ready``), and
the solver is idle with no kernel write in that cycle and ``kernel_lock`` low,
the solver starts and pulses ``frame_taken``. It samples the frame's row
count, ``ITERATIONS``, both tap counts and ``MAG_THRESHOLD`` at the start. It
reads every slot of the frame exactly once, in slot order, one slot a cycle.

Each measurement gives the phase term

   u16 = (mag >= MAG_THRESHOLD) ? (u >>> 4) : 0

which drops the 4 low bits of u without rounding, so the phases carry
exponent 4. The right-hand side is the exact sum

   b[r][c] = sum over pairs j and taps t < FT of coef(t) * u16(j)[r - dr(t)][c - dq(t)]

taken only where 0 <= r - dr < R, 0 <= c - dq < 16 and bit c%4 of the tap's
skip mask is clear, with u16(j)[r][c] the phase term of pair j in the cell of
row r and column c. This gather is the
same sum as scattering every measurement through the taps of its pair, with
contributions outside the grid dropped. Its magnitude stays below 2^39.

4.3 Block floating point
------------------------

A vector is held as 16-bit signed mantissas m(i) with one exponent e, the
value of cell i being m(i) x 2^e. A vector word w holds cells 4w to 4w+3, cell
4w+n at bits 16n+15 to 16n, so a full grid takes 128 words.

The results of a gather (b and q) are exact values V and are stored in group
form. Each group of four cells (one word) is stored as V >>> (top(g) - 15),
where top(g) is the largest top over its four cells (0 to 39), and top(g) is
kept in a table of 128 entries of 6 bits. The vector top T is the largest
top(g). A read applies a further m >>> min(T - top(g), 15), which gives
exactly V >>> (T - 15). The stored vector is thus the exact value with the
smallest right shift (down to a left shift of 15) that fits every cell in 16
bits, and its exponent grows by T - 15.

From b the solver forms r0 = p0 with exponent 4 + T - 15, written by one
renormalization pass. The product q = N p is

   q[r][c] = sum over taps t < NT of list k of coef(t) * p[r - dr(t)][c - dq(t)]

where k is the class of the word that holds cell (r, c), taken only where the
source lies inside the grid and bit c%4 of the tap's skip mask is clear. The
sum is exact, and its exponent is e(p) + T - 15. The
product q stays in group form and is shifted as it is read.

4.4 Dot products
----------------

A dot product is the sum of m1(i) x m2(i) over all cells, with exponent
e1 + e2. Each MAC holds a 40-bit partial sum, and the four partials are added
in 41 bits, because r.r can reach 2^39 (DR-17).

4.5 Divider
-----------

The divider forms alpha = r.r / p.q and beta = (new r.r) / (old r.r), whose
operands are positive and below 2^40. With n1 and n2 the bit lengths of the
numerator and the denominator, both are aligned to 40 bits, N' = num <<
(40 - n1) and D' = den << (40 - n2), and 16 restoring steps give
Q = floor(N' x 2^15 / D'). If Q >= 2^15 the mantissa is a = Q >> 1 and k = 14,
otherwise a = Q and k = 15, so a lies in 2^14 to 2^15 - 1. The exponent of the
quotient is e(num) - e(den) + n1 - n2 - k. A division takes 20 cycles.

4.6 Vector update
-----------------

An update computes V(i) = base(i) x 2^eb + c x vec(i) x 2^(ec + ev), with c the
16-bit mantissa of a scalar (a for x, -a for r, the mantissa of beta for p).
With et = ec + ev, the common exponent is

   E = max(min(eb, et), eb - 23, et - 8)

or E = et - 8 when the base is zero (the first update of x). The base term is
base << (eb - E), a left shift of 0 to 23, or base >>> min(E - eb, 15). The
31-bit product term is (c x vec) << (et - E), a left shift of 0 to 8, or
(c x vec) >>> min(E - et, 31). V is exact whenever eb - et lies in -8 to 23.
Outside that window the smaller term is truncated toward minus infinity, and
abs(V) stays below 2^39. A first pass over the vector finds T, the largest
top(V(i)), and a second pass stores m(i) = V(i) >>> (T - 15) with the exponent
E + T - 15.

Internal exponents are 16-bit signed without saturation. Each pass moves an
exponent by at most about 40, so 255 iterations cannot overflow it.

4.7 Iteration and early stop
----------------------------

The solve starts with x = 0, r = p = b and rr = r.r. It ends with x = 0 if
rr = 0 or ``ITERATIONS`` is 0. Otherwise iteration k (1 to I) is:

#. q = N p and pq = p.q, and the solve stops if pq <= 0,
#. alpha = rr / pq and x = x + alpha p, and the solve stops if k = I,
#. r = r - alpha q and rr' = r.r, and the solve stops if rr' = 0,
#. beta = rr' / rr, p = r + beta p and rr = rr'.

A solve that ends before any update of x writes zeros to x with exponent 0.
The map exponent is the exponent of x clamped to -128 to 127, which changes
no output value.

4.8 Memories and pipelines
--------------------------

The five solver SRAMs are used as given in the following table.

=========  ========================================  ====================================
SRAM       First pass                                Iterations
=========  ========================================  ====================================
kernel     forward taps, lines 4j to 4j+3            class lists, lines 64 to 123
even       ring of 6 measurement rows, words 0-191   p words of even index, at w/2
odd        ring of 6 measurement rows, words 0-191   p words of odd index, at w/2
residual   b in group form                           r at address w
solution   (not used)                                x at address w, q at 128 + w
=========  ========================================  ====================================

The reader takes one slot a cycle and collects the phase terms of four
columns of one pair into a word, which it writes into a ring of six rows in
the even and odd SRAMs. The gather of b row r runs while the reader reads row
r + 3, when rows r - 2 to r + 2 are complete in the ring. Each gather item
reads the two adjacent words that hold its four source columns and rotates
them into the four operand registers. The store's read data is registered in
the solver before it enters the ring. The gather leaves one bubble for every
word the reader completes, and the ring write uses the SRAM slot of that
bubble, so the pipeline never stalls. The normal product uses the same gather
on p. Its kernel address is {01, class, tap/8}, and the class comes from the
row and group counters of the issue stage against the row count less one,
which is registered at the start. The skip mask is registered with the other
fields of the entry and gates the cell mask of the operand window.

The gather pipeline has 12 stages from issue (kernel address, kernel access,
entry select, source address, vector access, operands, multiply as two 16 by
8 partial products, sum and align, accumulate, group top, normalize, write).
The 40-bit accumulate with its clear mux stands alone in its cycle (DR-4). A
vector pass has 9 stages, and a pass of two cycles a word reads on even and
writes on odd cycles, so no single-port SRAM is asked twice in one cycle.
Every SRAM input comes straight from a plain flop that is loaded every cycle.

4.9 Cycle counts and default iteration count
--------------------------------------------

Every pass costs one launch cycle plus its drain. The exact counts are given
in the following table. The solve length is counted from ``frame_taken`` to
``frame_done``.

==============================  ===============================================
Phase                           Cycles
==============================  ===============================================
First pass (R >= 3)             781 + (R - 3) x max(256, 64 FT + 64) + 192 FT
Initialization                  3W + 21 (renormalization and r.r)
Full iteration                  W x NT + 11W + 139
Last iteration (ends at x)      W x NT + 4W + 65
Iteration stopped at pq <= 0    W x NT + W + 24
Iteration stopped at rr' = 0    W x NT + 8W + 98
Zero map (x never updated)      W + 9, after the initialization (rr = 0 or
                                ``ITERATIONS`` = 0) or after iteration 1
                                stopped at pq <= 0
Finish                          1
==============================  ===============================================

The first pass has R + 3 steps. A step with both reader and gather takes
max(256, 64 FT + 64) cycles, the first three (reader only) 256 each and the
last three (gather only) 64 FT each, plus 13 cycles of launch, drain and the
last bubble. For R < 3, whose steps are fewer, the reference model gives the
exact count. At R = 32 and FT = 9 the first pass takes 21,069 cycles, and at
FT = 25 it takes 53,837. Without an early stop and without a
wait for the map, a solve of I >= 1 iterations takes

   F + 3W + 21 + (I - 1)(W x NT + 11W + 139) + W x NT + 4W + 65 + 1

cycles. At R = 32, FT = 9 and NT = 30 a full iteration takes 5,387 cycles and
the solve 25,892 + 5,387 (I - 1).

The reset value of ``NORMAL_TAPS`` is 30, the length of the longest class list
of a 3 x 3 forward kernel, and ``NORMAL_TAPS`` accepts 1 to 31. The default
iteration count, the reset value of ``ITERATIONS``, is the largest I for which
a full-frame solve at the reset tap counts (FT = 9, NT = 30) fits one frame
time, so that the correlator never waits. The following table gives it for
each lane count. At the planned 8 lanes it is 8, and the reset value of
``SOLVE`` is 0x001E_0908. The host interface computes it from LANES by this
rule, 25,892 + 5,387 (I - 1) cycles against 32 strips of 16,384 / LANES
cycles, from release 2.1 on. Releases 1.0 to 2.0 hold 8 at every LANES.

=====  ===========  ======  =====================  ==========
LANES  Frame time   I       Solve at I (cycles)    Spare
=====  ===========  ======  =====================  ==========
3      174,762.7    28      171,341                3,421.7
4      131,072      20      128,245                2,827
5      104,857.6    15      101,310                3,547.6
6      87,381.3     12      85,149                 2,232.3
7      74,898.3     10      74,375                 523.3
8      65,536       8       63,601                 1,935
9      58,254.2     7       58,214                 40.2
10     52,428.8     5       47,440                 4,988.8
=====  ===========  ======  =====================  ==========

At 8 lanes, 9 iterations would take 68,988 cycles. At FT = 9 the first pass
reads a row of 256 slots in 640 cycles, 2.5 cycles a slot, well ahead of the 8
cycles a slot at which the CORDIC refills the store, so the interlock of
section 5 does not stall the CORDIC at the default settings.

4.10 Hand-off of the map
------------------------

When the solve ends, the solver raises ``map_valid`` with the row count,
pulses ``frame_done`` in the same cycle, and holds x and ``x_exponent`` until
the output stream pulses ``map_sent``. ``map_valid`` falls in the following
cycle. While ``map_valid`` is 1 the output stream owns the port of the
solution SRAM, whose read data is valid in the second cycle after
``x_rd_en``. The next solve may run its first pass, its renormalization and
its first r.r meanwhile, but it makes no access to the solution SRAM (x or q)
until ``map_valid`` has fallen (DR-16). A late ``map_sent`` therefore
lengthens the next solve by max(0, t_low + 1 - (t_taken + t_access)), where
t_low is the first cycle with ``map_valid`` at 0, t_taken the cycle of
``frame_taken`` and t_access = F + 3W + 21.

The output stream starts a map in the cycle after it sees ``map_valid`` and
presents the first beat 5 cycles after it sees it. With ``m_axis_tready`` held
high it sends a beat every cycle, so a full map takes 262 cycles, and it
pulses ``map_sent`` in the cycle after the handshake of the last beat. It
reads x in order through a queue of 3 words and converts each cell as given
in section 2.12.

``kernel_idle`` is low from the cycle after the start to the cycle after the
finish, and kernel lines are written only while it is high. A kernel write in
the cycle in which ``frame_ready`` arrives delays the start by one cycle.
While ``kernel_lock`` is 1 no solve starts, and a waiting frame waits, so the
host can replace the kernel between two solves without a solve reading a
mixture of old and new lines.

5 Memories
==========

The block has 27 single-port SRAMs, ASAP7 fakeram macros behind one wrapper
per size. Their timing and power views are typical only, so every figure that
rests on them is an estimate. Each wrapper forces chip enable low while
``scan_en`` is high, so every SRAM is disabled in shift. The following table
lists them with their owners. The solver's four vector SRAMs are used as
described in section 4.8.

==================  ======================  =====  =============  ==========================================
Use                 Macro                   Count  Size (um)      Owners
==================  ======================  =====  =============  ==========================================
Angle buffers       ``fakeram_256x128``     16     16.72 x 84.0   writer (fill bank), crossbar (other bank)
Result buffer       ``fakeram_256x64``      2      16.72 x 42.0   lanes write, CORDIC drains
Measurement store   ``fakeram7_2048x39``    4      20.33 x 166.6  unwrap writes, solver first pass reads
Solver kernel       ``fakeram7_256x256``    1      33.25 x 84.0   AHB staging line writes, solver reads
Solver vectors      ``fakeram_256x64``      4      16.72 x 42.0   solver, output stream reads x
==================  ======================  =====  =============  ==========================================

The macro area is 43,026 um2. None of the macros has a write mask, so every
write is a whole word and each bank has one owner at a time. Where two
requests can meet, the outcome is fixed by these interlocks:

* Angle buffers. The writer and the correlator never meet, because a bank
  returns to the writer only when the last item of its strip has been read.
* Result buffer. A round that needs a bank that the CORDIC is still draining
  waits for it.
* Measurement store. The unwrap may write slot s of frame f+1 only after the
  first pass of frame f has read slot s, and the last slot of frame f+1 only
  after frame f has been read completely. A held write stalls the unwrap, and
  the stall reaches the CORDIC, the result buffer, the lanes and the input
  stream, so no frame is lost (DR-9). A read and a write on the same macro in
  one cycle are resolved in favour of the read, and the write follows in the
  next cycle.
* x vector. The next solve makes no access to the solution SRAM, which holds
  x and q, until the last beat of the previous map has been sent (DR-16).
  The output stream owns that SRAM's port meanwhile (section 4.10).
* Kernel. Lines are committed from the staging line only while the core
  grants the kernel lock (``CTRL.kernel_lock``). The core grants it only while
  the solver is idle, and the solver starts no solve while the lock is
  requested, so a commit never meets a solve. Other kernel writes are answered
  with ERROR (DR-14). A commit answered OKAY reaches the SRAM before a later
  release can let the solver start (Sound-speed estimator interfaces, section
  8.5).

6 Clocks, resets and modes
==========================

6.1 Clock root
--------------

The clock root ``sse_clock_root`` sits at the southwest corner beside the
clock pins. Four 2:1 group muxes select ``clk`` while ``test_mode`` is 0 and
``shift_clkG`` while it is 1, and a fifth selects ``hclk`` or ``shift_clk0`` for
the fabric domain. The muxes are AO22 cells behind ``sse_clock_mux``, because
the select is static in every mode and no glitch-free handover is needed.
They are the first cells after the pins. Each mux output drives the tree of
one group. In the RTL every core flip-flop is clocked from group 0, and the
scan stage splits the core flip-flops over the four group clocks by placement.

6.2 Groups and trees
--------------------

Group membership is decided from placement, after global placement and
before repair. The four groups are sectors of angle around the group muxes at
the southwest corner, with equal flip-flop counts (3,735 or 3,736 at LANES =
8). Sectors, not vertical slabs, because the fabric domain, which belongs to
group 0, is placed along the south edge, and because groups 1 to 3 then reach
about equally far from the corner (450 to 490 um). A clock gate stays in one
group with all of its flip-flops, the stages of a synchronizer stay together,
and an SRAM clock pin joins the group of most of the flip-flops that feed its
inputs.

Each mux output drives one tree. Every clock port has one clock buffer
(``BUFx12f``, SLVT) beside its pin, which drives all the muxes of that port,
and the tree builder leaves the nets of the port and its buffer alone, so that
the functional and the shift clock reach every mux alike and one balance
after the muxes holds in both modes. The port buffer takes about 20 ps of the
60 ps budget of port and mux. The tree builder balances each tree on its own;
a balancing step then adds delay cells after the muxes of the early trees
until every tree's mean arrival lies within about half a delay cell (6 ps) of
the latest, first on the placement estimate and again on the global routes.
After detailed routing the trees are evened out on extracted wires, and the
fabric tree's mean is matched to the groups' once more with delay cells at
its mux (about 15.5 ps each at SS). The fabric tree is balanced with the core
group trees in this way, within 30 ps, because its flip-flops shift with
group 0 and must meet that group's 60 ps skew (DR-11).
The flow's constraints declare the shift clocks beside the functional ones,
so that hold repair also sees the test modes.

A unit that gates its clock does so through ``sse_clock_gate`` (an ICG cell)
with ``test_mode`` on its test enable, so the gate is transparent in test, and
the gate is placed beside the flip-flops it gates, at the foot of its own
subtree. The tree builder does not copy the gates, because the equivalence
proof cannot pair copies with the RTL's gates. The crossbar has two gates a lane, 16 at
8 lanes: one for the lane's 192 transport flip-flops, enabled by a per-lane
flop set one cycle before the lane's load slot, and one for its 192 operand
flip-flops, enabled by the operand load flop; each group loads once in four
cycles. The CORDIC has two gates, one for the start register and the iteration
ring (442 flip-flops) and one for the result queue (200), both open while the
unit is busy or an item is offered, so the first cycle of an item is clocked
and no latency is added. The enable multiplexers stay behind the gates,
because the block also computes in test. Control flip-flops with a reset are
not gated.

6.3 Insertion delay
-------------------

The specification allows 380 ps of insertion delay at SS to every flip-flop and
SRAM clock pin. The farthest loads sit near the northeast corner, about
359 + 239 = 598 um (Manhattan) from the clock pins. The budget is split over
the path as follows.

=========================  ===========  =====================================
Segment                    Budget (ps)  Basis
=========================  ===========  =====================================
Port and group mux         60           input buffer and one AO22 at the
                                        corner
Trunk to the far regions   230          about 600 um at 0.38 ps/um, SLVT
                                        buffers on M7, double width and space
Regional levels            50           distribution inside a region
Clock gate and leaf        40           ICG and leaf buffer
Total                      380          the specification's limit
=========================  ===========  =====================================

An RVT trunk runs at about 0.52 ps/um and would reach about 470 ps in all, and
an LVT trunk about 400 ps, so the trunk buffers, muxes and gates are SLVT and
are counted in the SLVT share (DR-6). Clock tree synthesis estimates clock
wires on M7. Nearer loads are balanced to the same insertion delay within the
60 ps skew.

6.4 SRAM clocks and input hold
------------------------------

SRAM clock pins hang on the register tree of their region and are balanced
with its flip-flops. The SRAMs' 50 ps input hold is met by hold cells at their
inputs, which are counted in the hold-buffer share of under 7% of cell area.
Hold buffers, those at the SRAM inputs included, take 5.06% of cell area in
run p18 (cell-share script, 8,260 buffers of 692.3 um2 in 13,669.8 um2). The
registers that launch into SRAM inputs are RVT scan flip-flops, like every
one of the 14,942 flip-flops of run p18.

The hold slack at an SRAM input is the launch clock-to-Q plus the wire plus
the SRAM clock's lead over the launching flip-flop, less the SRAM's 50 ps
input hold and the 8 ps hold uncertainty. A lead of 30 ps at SS shrinks to
about 16 ps at FF, and an SLVT launch flop then misses by about 7 ps (DR-18).
A lead of at least 22 ps at FF would meet the hold without hold cells, but it
needs every SRAM's tap earlier than the taps of all the flip-flops that feed
it, and the balanced trees do not give that. The feeders of an SRAM lie
across its region and sit within the core skew of each other, and an SRAM
pin moved up its tree lengthened its wire more than it skipped tree cells.
In run p18 the SRAM clock pins arrive up to 18.8 ps after their earliest
feeding flip-flop at FF (clock script). A 22 ps lead would therefore need the
clocks of those feeders about 41 ps later, through delay chains on their
trees. The earliest feeder of the worst SRAM arrives at 212.3 ps and the
earliest core flip-flop at 194.7 ps, so the core skew would reach at least
about 58 ps against its 60 ps target (53.2 ps at FF in run p18), before the
later feeders of that SRAM and the spread of the delay chains are counted.
Hold cells cost area, but they leave the trees balanced for the core skew
target (DR-26).

6.5 Modes
---------

The three modes hold the values in the following table by case analysis.

=======  =========  ==========  ==========================================  ============================
Mode     test_mode  scan_en     Clocks                                      Notes
=======  =========  ==========  ==========================================  ============================
func     0          0           ``core_clk`` 901 ps, ``fabric_clk`` 2.5 ns  clocks asynchronous
shift    1          1           shift clocks 10 ns, rising 0, 2.5, 5, 7.5   every SRAM disabled
capture  1          4 ns input  shift clocks aligned at 0                   ``scan_en``, ``rst_n`` timed
=======  =========  ==========  ==========================================  ============================

The setup uncertainty is 27 ps for the core clock, 75 ps for the fabric clock
and 300 ps for the shift clocks, and the hold uncertainty is 8 ps for all.

In shift, the edges of two groups are at least 2.5 ns apart in both
directions, so every path between groups sees at least 2.5 ns of setup and has
no hold risk.

The ``scan_en`` signal changes only in a dead cycle, a 10 ns cycle in which no
shift clock pulses, and its 4 ns input delay counts from the start of that
cycle (DR-12). The last edge before the change is group 3's, 2.5 ns before the
dead cycle, and the first edge after it is group 0's, 6 ns after the latest
arrival. Capture mode, which times ``scan_en`` against the aligned edges, then
covers every group. The shift simulation follows this protocol and fails if a
group sees ``scan_en`` change between its edges.

In func, ``test_mode`` and ``scan_en`` carry case analysis only. ``scan_in``,
``scan_out``, ``rst_n`` and every crossing between core and fabric are bounded
by a maximum delay of 0.9 ns that ignores clock latency, with a hold false
path, each with its reason (DR-15). In shift and capture, ``scan_in[c]`` and
``scan_out[c]`` are timed against the clock of group c/8 and every other port
against ``shift_clk0``. The flow's own SDC leaves ``test_mode`` free, so that
repair sees gated flip-flops in test as well (DR-20). From release 2.1 the
shift and capture constraints hold the clock mux selects at the shift
clocks in place of ``test_mode``, which is timed as a test input, because a
timer may pass no rising edge through a clock gate whose SE is held at 1.

6.6 Resets
----------

The core reset ``rst_n`` is asynchronous and active low, and it enters only
``sse_reset_sync``, which derives ``rst`` from it through two flops. ``rst``
therefore rises on the second core edge after ``rst_n`` falls (the third
after a metastable first sample) and falls on the second or third edge after
``rst_n`` rises. No flip-flop in the design has an asynchronous set or clear.
Every control register takes ``rst`` synchronously, so one cycle of ``rst``
clears it, and the SRAM contents are never cleared.

The two handshake registers at the pins, ``s_axis_tready`` and
``m_axis_tvalid``, are cleared by ``rst`` at the first edge that sees it. The
writer and the output stream, whose state drives them, take a registered copy
of ``rst`` one cycle later, so a beat taken at the edge where a pin falls is
still handled normally before the state clears. Each pin register is held low
while either ``rst`` or its copy is high, so it stays low until the state
behind it is out of reset. The pins thus fall on the third core edge after
``rst_n`` falls and can rise from the fourth edge after ``rst_n`` rises, one
edge later each after a metastable first sample. The cycle-by-cycle table is
given in Sound-speed estimator interfaces, section 8.9. Release 2.1 holds
``rst`` three cycles past the synchronizer's release, which moves these
edges (section 10.3).

The fabric reset ``hresetn`` is released synchronously by the AHB system, so it
is used directly as the fabric domain's synchronous reset and is timed as an
AHB-Lite input (DR-13). The core sees it through one fabric register and
``sse_sync``, because the pin itself carries the 1.25 ns AHB-Lite input delay
and cannot meet the 0.9 ns bound of a crossing. The fabric sees the core reset
through ``sse_sync``. There are no other asynchronous resets.

The effect of each reset is given in the following table.

=================  ==========================================================================
Reset              Effect
=================  ==========================================================================
``rst_n`` alone    Every core register takes its reset value, the kernel lock and its grant
                   included. Strips, results, measurements and a map in flight are
                   discarded, and the kernel SRAM keeps its lines. The fabric answers
                   core-side and kernel accesses with ERROR and clears the staging line
                   while it sees the core in reset. A pending access so ended may have
                   taken effect just before the reset.
``hresetn`` alone  The AHB slave, the staging line, the crossing's request register and the
                   ``irq`` register are cleared. The core keeps its registers, a kernel lock
                   keeps its grant, and the core keeps running. A core-side access in
                   flight is abandoned without an answer.
both               Both of the above, each reset with its own minimum length, in either
                   order of release.
=================  ==========================================================================

The detail of each case at the ports is given in Sound-speed estimator
interfaces, section 8.9.

6.7 Minimum reset lengths
-------------------------

The derivation uses Tc = 0.901 ns and Tf = 2.5 ns and takes a two-flop
synchronizer to follow its input within 3 periods, the third for a metastable
first sample.

``rst_n`` must be low for at least 17 core cycles (15.3 ns), with ``clk`` and
``hclk`` running:

#. ``rst`` rises at most 3 Tc after ``rst_n`` falls and falls at least Tc after
   ``rst_n`` rises, so ``rst`` lasts at least L - 2 Tc for a low time L.
#. Before ``rst`` falls, the fabric must see the core reset (3 Tf), drop its
   request at the next fabric edge (Tf), and the core must see the request
   low (3 Tc). Otherwise a request that the fabric has already answered with
   ERROR would be executed after the reset. ``rst`` must therefore last
   4 Tf + 3 Tc = 12.7 ns.
#. Hence L >= 4 Tf + 5 Tc = 14.5 ns, which is 16.1 core cycles, rounded up
   to 17.
#. The deepest plain-flop pipeline, the solver's gather pipeline of 12 stages
   (section 4.8), flushes well within that time. The writer and the output
   stream take ``rst`` one cycle later for as many cycles, which needs no
   extra length.
#. The fabric sees the grant of the kernel lock fall within 3 Tf after ``rst``
   has cleared it, well before ``rst`` ends, so no kernel word is accepted
   against a grant that the reset has removed. A shorter reset would still
   commit nothing, because the core refuses a commit without its own grant.

``hresetn`` must be low for at least 5 fabric cycles (12.5 ns), with ``clk``
running:

#. The request register clears at the first reset edge t0. The core sees the
   request low within 3 Tc, and its acknowledge falls one core cycle later,
   after 4 Tc = 3.6 ns.
#. The fabric's acknowledge synchronizer follows within 3 Tf = 7.5 ns, so it
   reads low from t0 + 11.1 ns.
#. A transfer accepted at the release edge t0 + N Tf raises its request one
   cycle later, so N Tf >= 11.1 ns, which gives N = 5. With a shorter reset,
   a late acknowledge of the abandoned access could answer the new one.

The fabric domain itself needs one edge for its synchronous clear. The
metastable margins in both lengths are derived and cannot be shown in
simulation. Section 10.4 derives both lengths again with the crossings' own
path delays, which this derivation leaves out.

6.8 Timing exceptions
---------------------

Only shift has multicycle paths, and no mode has a false path inside one
clock. The four multicycle paths of shift start or end at the functional
ports, which are timed against ``shift_clk0``, so those from and to the
registers of group 0 lie inside one clock. Each is covered by a named check of
the shift simulation of the routed netlist (``make shift-sim``), as the
following table shows.

===============================  ============================================  ======================================
Exception in shift               Reason                                        Covered by
===============================  ============================================  ======================================
setup 2 from functional inputs   D pins deselected while ``scan_en`` is 1      ``inputs_ignored``
hold 1 from functional inputs    hold kept on the launch edge                  ``inputs_ignored``
setup 2 to functional outputs    no functional output strobed in shift         ``outputs_strobe``, ``outputs_loaded``
hold 1 to functional outputs     hold kept on the launch edge                  ``outputs_strobe``
===============================  ============================================  ======================================

The three checks assert the following.

==================  ==========================================================================
Check               Assertion
==================  ==========================================================================
inputs_ignored      Every functional input bit (318 of them) takes a new random value 1.25 ns
                    after each group's slot in every cycle, so that every shift edge meets a
                    value that has just changed, and every chain still unloads exactly the
                    bits loaded into it.
outputs_strobe      The bench, as the test controller, samples the functional outputs only in
                    the 4 ns before a ``shift_clk0`` slot that lies two or more cycles after the
                    last shift cycle, so a dead cycle always lies between.
outputs_loaded      At each of these samples, every functional output (102 bits) equals the
                    value that the load shifted into the register driving it.
==================  ==========================================================================

Before the runs, the shift simulation traces the netlist. Every functional
input must reach only D pins of scan flip-flops (723 in run p18) and no SE, SI
or clock pin, no clock gate, no SRAM pin and no output, and every functional
output must be a path of buffers and inverters from the QN of the register
named after it. A netlist that breaks either rule is refused. The simulation
has no delays, so it shows that nothing on these paths reaches a chain or the
controller's sample, and the timing analysis with the multicycles shows that
the outputs settle in time. ``outputs_strobe`` checks the bench's own
sampling, so a test program must keep the same rule.

The exceptions of func bound ports and crossings that no single clock launches
and captures, and capture has none. They need no proof of a path, for the
reasons given in the following table.

=================================  ==========================================================================
Exception in func                  Why no proof is needed
=================================  ==========================================================================
0.9 ns bound, no hold, ``rst_n``   An asynchronous input without an input delay, which only the first stage
                                   of its synchronizer takes (section 6.6).
0.9 ns bound, no hold, crossings   Between two asynchronous clocks. Data crosses under a request and
                                   acknowledge, and every control signal passes the two stages of
                                   ``sse_sync``, which the crossing check of the sign-off follows.
0.9 ns bound, no hold, scan_in     Unclocked in func and deselected by ``scan_en`` = 0. Shift and capture
                                   time these ports against their group clocks.
0.9 ns bound, no hold, scan_out    Nothing samples a chain tail in func. Shift and capture time these ports.
=================================  ==========================================================================

The flow's own SDC repeats these bounds with the functional clocks named, for
repair only, and is not a sign-off mode.

7 Floorplan and power
=====================

7.1 Outline
-----------

The outline is a 3:2 rectangle, wider than tall, sized for 63% utilization of
standard cells and macros over the core area at the synthesized netlist. The
core area is (cell area + 43,026 um2) / 0.63, with rows of 0.27 um, sites of
0.054 um and a core margin of 2.16 um. The synthesized netlist at LANES = 8
has 78,525 cells of 11,100 um2, which gives 54,126 / 0.63 = 85,915 um2, a core
of 358.99 x 239.22 um and a die of 363.31 x 243.54 um. The outline is
recomputed from every new netlist, and the positions below move with it.

7.2 Macros and regions
----------------------

Macros keep orientation R0 or MY, so that their left-edge M4 pins face a
channel. A facing pair is an MY macro, a 12 um channel and an R0 macro. The
2048x39 macros are 166.6 um tall, so nothing taller than about 72 um can share
their columns, and the angle buffers stand in two tiers. Macro y positions are
snapped down to a grid of 2.16 um, the least common multiple of the 0.27 um
rows and the 0.048 um M4 track pitch.

The macros are placed as follows, in core coordinates with x from the west
edge and y from the south edge:

* Measurement store. Two facing pairs flush with the east edge from y = 0,
  4 x 20.33 + 2 x 12 = 105.3 um wide, so x = 253.4 to 358.7.
* Kernel. R0 against the store's west face at y = 0 (x = 220.1 to 253.4).
* Angle buffers. Four columns of facing pairs, each 2 x 16.72 + 12 = 45.44 um
  wide, from the west edge (x = 0 to 181.8). Angles 0 to 3 stand in the north
  tier (y = 153.4 to 237.4) and angles 4 to 7 in the south tier (y = 69.1 to
  153.1), angle k in column k%4, bank 0 as MY and bank 1 as R0.
* Result buffer. One facing pair above the store at x = 253.4 and y = 196.6.
* Solver vectors. Two facing pairs directly below angle columns 2 and 3
  (y = 25.9 to 67.9), with their channels in line with the angle channels
  above, so that the two form one corridor.

Logic is not fenced. The macro positions give the regions in the following
table, in which the logic of each unit is expected to settle.

==================  ==============  ======================  ===========================================
Region              x (um)          y (um)                  Contents
==================  ==============  ======================  ===========================================
Angle block         0 to 181.8      69.1 to 237.4           angle SRAMs, staging and read logic
Correlator column   181.8 to 253.4  84 to 239.2             crossbar and lanes
Result and CORDIC   253.4 to 358.7  166.6 to 239.2          result SRAMs, CORDIC, unwrap
Measurement store   253.4 to 358.7  0 to 166.6              four 2048x39 SRAMs
Solver              90.9 to 253.4   0 to 69.1 (kernel 84)   kernel and vector SRAMs, MACs, divider
Fabric and test     0 to 90.9       0 to 69.1               clock root, scan ports, AHB slave, crossing
==================  ==============  ======================  ===========================================

In the closing layout (``make floorplan-image``) the units settle as expected
with one exception. The solver's logic also fills the fabric and test corner
west of the vector SRAMs, and the AHB slave and the crossing settle east of
them, between the vector SRAMs and the kernel (x about 185 to 230 um, y about
35 to 100 um), beside the solver that their kernel writes feed. The clock
root stays at the clock pins: the port buffers and the five muxes lie within
5 um of the pins, about 36 um up the west edge.

7.3 Channels and taps
---------------------

Every macro has a halo of 1 um, so a 12 um channel holds rows 10 um wide. A
row shorter than 14 um beside a macro gets no tap cell from the usual tap
insertion, and a channel built only of such rows fails the 30 um tap rule
(DR-8). Every row piece therefore carries ``TAPCELL_ASAP7_75t_R`` end caps,
and the floorplan script adds a tap to any row piece that still has none. The
tap rule is checked on the placed layout by the early sign-off check. The 13
channels merge into 7 corridors, and each of the 7 open mouths gets an 8 um
soft blockage inside the corridor end, which keeps other logic out of the
channel.

7.4 Pins
--------

Pins sit on M4 on the west and east edges and on M5 on the north and south
edges. They are placed in the windows given in the following table (DR-19).

========================  ======  ==============================================  =====
Interface                 Edge    Window                                          Pins
========================  ======  ==============================================  =====
Beamformer stream         north   angles k and k+4 above the channel of column    260
                                  k%4 (10 um inside the halos), handshake in
                                  column 0's window
AHB-Lite and ``irq``      south   x = 45 to 125 um                                92
Slowness stream           south   x = 140 to 220 um, clear of the kernel SRAM     67
Clocks, resets and        west    y = 0 to 40 um, clocks, ``rst_n``,              41
``scan_in``                       ``test_mode``, ``scan_en``, ``scan_in``
``scan_out``              south   x = 0 to 40 um                                  32
========================  ======  ==============================================  =====

The densest windows are those of the beamformer stream, with 64 data pins
(68 in column 0) in 10 um, a pitch of about 0.15 um, which is three M5
tracks.

7.5 Power grid
--------------

Signals use M1 to M7, and power uses the M8 and M9 mesh with straps below it.
Detailed routing draws signal wires from M2 up, and M1 only inside the cells'
pins. Scan flip-flops and full adders draw V1 cuts and M2 of their own, and
the rule deck wants 23 nm between the corners of two V1 cuts under M2 end
caps, where the technology LEF gives the router 18 nm. The layout stages
therefore read the cells with each of their own V1 cuts also drawn as an
obstruction 5 nm larger on every side, so that the router keeps its cuts
clear of them.

The straps are given in the following table.

=====  ==========  ==========  ===========
Layer  Width (um)  Pitch (um)  Offset (um)
=====  ==========  ==========  ===========
M1/M2  0.018       row         followpins
M5     0.120       5.40        1.00
M6     0.288       5.40        1.50
M7     0.544       10.80       3.00
M8     2.000       6.40        1.60
M9     2.000       6.40        1.60
=====  ==========  ==========  ===========

Over each SRAM, M5 straps at the core pitch connect to the macro's M4 supply
pins. The bumps form one array at a 50 um pitch over the die, starting
25 um in from the south-west corner, with VDD and VSS alternating in a
checkerboard, so bumps of one rail stand 70.7 um apart (DR-22). The
363.0 x 243.5 um die holds 18 VDD and 17 VSS bumps. A pad 20 um across joins
every M9 strap of its net under it along its whole width, so each strap is fed
at points 4 um apart across the pad (285 VDD and 255 VSS points), and these
points are the sources of the IR analysis. The M8 and M9 straps are 2.0 um
wide, the layers' widest, because each rail has half the bumps of two
separate arrays.

7.6 IR drop
-----------

The specification allows a static drop of 3% per rail at 1.25 times the
power. Static drop is linear in current, and current is proportional to power
at a fixed supply, so the limit at the workload's own power is

   3% / 1.25 = 2.4%

The drop is the block's own, from its bumps to its cells, and it adds to the
chip's drop up to the bumps. Two cases are analysed with the feed points of
section 7.5 at the typical corner (0.7 V).

* Functional. The sustained correlate-and-solve workload of the testbench
  (``test=workload``), with every SRAM active. The SRAMs are counted at
  16 x 3 + 4 x 3 + 1 x 3 mW for the 256x128, 2048x39 and 256x256 macros and
  6 x 1.5 mW for the 256x64 macros, 72 mW, and sign-off adds what their
  Liberty views state. Sign-off's power and ir checks measure this case.
* Shift. The activity of the shift simulation of the routed netlist, in which
  every SRAM is disabled and counts 0.2 mW, 5.4 mW in all. The shift IR script
  measures this case.

The two cases of run p18 compare as given in the following table, per rail,
at the case's own power and at 1.25 times it.

=========  ====  ==========  =========  ========  =================  =================================
Case       Rail  Power (mW)  Drop (mV)  Drop (%)  At 1.25 x power    Source
=========  ====  ==========  =========  ========  =================  =================================
func       VDD   199.3       8.59       1.23      10.74 mV, 1.53%    sign-off ir and power, run p18
func       VSS   199.3       8.45       1.21      10.56 mV, 1.51%    sign-off ir and power, run p18
shift      VDD   14.1        1.19       0.17      1.49 mV, 0.21%     shift IR script, run p18
shift      VSS   14.1        1.20       0.17      1.51 mV, 0.21%     shift IR script, run p18
=========  ====  ==========  =========  ========  =================  =================================

The functional case sets the grid. Its drop is about seven times the shift
drop on each rail (1.53% against 0.21% on VDD at 1.25 times the power), and
its worst cells stand near the north edge, at y = 219.5 um on VDD and at
y = 239.2 um on VSS, which is above the last bump row at y = 225 um. Static drop
follows the mean current, and the functional power is 14 times the shift
power. In shift the SRAMs, which draw 156.4 mW of the functional 199.3 mW,
are disabled, and the flip-flops switch at the 10 ns shift period instead of
the 901 ps core period. A group's flip-flops switching together on one shift
edge raise the peak current, not the mean, and the stagger of the four groups
spreads those edges over the shift cycle. No dynamic drop analysis was run.
The functional drop leaves 1.17% of the 2.4% on VDD and 1.19% on VSS.

Sign-off counts for each SRAM the power of its Liberty view and adds the
configured ``power.macro_mw`` of its macro, which holds the figures above, so
its 156.4 mW of SRAM power is 84.4 mW more than the 72 mW of this plan. The
functional drop therefore rests on more SRAM power than the specification
assigns. Both cases rest on the SRAMs' typical views, so their figures are
estimates.

8 Budgets
=========

8.1 Stage budget
----------------

The logic and wire of one core stage must fit the period less the fixed costs.
With RVT scan flops at SS (105 ps clock-to-QN, 33 ps setup) and 27 ps of setup
uncertainty, the launch path of clock-to-QN and logic L must satisfy

   1.05 (105 + L) + 0.10 U <= 901 - 27 - 33 = 841 ps

where the factor 1.05 is the 5% OCV derate on the data path and 0.10 U is the
derate of 5% on each side of the clock insertion U that launch and capture do
not share. Between groups or far regions U is about 350 ps, so

   1.05 (105 + L) <= 806 ps, L <= 662 ps

and the budget is 660 ps. Inside a leaf cluster the clock is shared almost to
the flip-flops (U near 0), so

   1.05 (105 + L) <= 841 ps, L <= 696 ps

and the budget inside a leaf cluster is 695 ps. A round 700 ps would hold
only with the clock-to-QN left underated. Paths through an SRAM carry a 10%
derate on the macro instead of 5%, because its views are typical only. A
single budget of 720 ps leaves -25 ps inside a cluster and -60 ps between
groups (DR-5).

8.2 Budget table
----------------

The main budgets and where each is measured are given in the following table.

=================  ========================================================  ====================
Item               Budget                                                    Measured by
=================  ========================================================  ====================
Core stage, SS     660 ps between groups, 695 ps in a leaf cluster           sign-off timing
Lane               products registered, 40-bit accumulate alone, 360 ps      sign-off timing
Solver MACs        two 16 by 8 partial products, sum, accumulate alone       sign-off timing
Crossbar latency   operand register at most 5 cycles after the address       testbench assertion
Core clock         skew 60 ps, insertion 380 ps, at SS and FF                clock script
Shift groups       skew 60 ps, group means within 100 ps                     clock script
SRAM input hold    50 ps, met by hold cells at the SRAM inputs               sign-off timing
Hold buffers       under 7% of cell area, SRAM input hold cells included     hold-buffer script
SLVT               at most 35% of cells, clock trunk included                cell-mix script
Cells              80,000 planned, at most 110,000 synthesized               synthesis log
Throughput         strip interval 16,384/LANES cycles                        testbench figures
Scan chains        32 chains, 8 a group, lengths within 5%                   scan check script
IR drop            2.4% per rail at the workload's power                     sign-off, own script
=================  ========================================================  ====================

9 Release 2.0, the 1.25 GHz grade
=================================

9.1 Grade
---------

Release 2.0 is a faster speed grade of the block, built as the level
``sse_1g25``. Its core clock runs at 1.25 GHz (800 ps) at SS, 0.63 V and
100 C, where release 1.0 runs at 901 ps. The grade carries release 1.1's
function, the writer's realignment of section 3.5, and changes no register,
so ``ID`` keeps the version 0x02 and reads 0x55E0_0802 in both grades.
Software therefore cannot tell the grades apart by ``ID``. The base layers
hold spare cells, so that a later fix can be made in metal alone (section
9.8).

The grade is a drop-in for release 1.0 in the chip's floorplan. The
following stay release 1.0's:

* the outline, a die of 363.20 x 243.54 um with a core of 358.88 x 239.22 um,
  which is fixed and no longer recomputed from the netlist (section 7.1),
* the pins, their order and windows, and the bump pattern with its feed
  points (sections 7.4 and 7.5),
* the supply mesh and the routing layers, M1 to M7 for signals and M8 and M9
  for the mesh,
* the three modes, with the shift and capture constraints unchanged, the
  fabric clock of 2.5 ns and the shift clocks of 10 ns (section 6.5),
* the die-area goal, the IR bar of 2.4% per rail at 1 x (3% at 1.25 x), the
  clock uncertainties (27 ps core setup, 8 ps hold) and the clock tree
  targets.

The limits of the grade are release 1.0's with the changes given in the
following table. The bounds are those of the crossings, ``rst_n``,
``scan_in`` and ``scan_out`` (section 6.8). The SRAM figures are the
specification's 3 and 1.5 mW scaled with the clock by 901/800 = 1.126, which
gives 3.38 and 1.69 mW, and rounded up.

=======================================  ========================  ========================
Item                                     Release 1.0               Release 2.0
=======================================  ========================  ========================
``core_clk`` period                      901 ps                    800 ps
Maximum-delay bounds in func             0.9 ns                    0.8 ns
Active SRAM, functional IR case          3 mW, 1.5 mW (256x64)     3.4 mW, 1.7 mW (256x64)
Stage budget, between groups             660 ps                    565 ps (section 9.2)
Stage budget, in a leaf cluster          695 ps                    595 ps (section 9.2)
Minimum ``rst_n`` low time               17 core cycles            18 core cycles (section 9.9)
=======================================  ========================  ========================

Goals counted in cycles keep their values in cycles. A strip takes 2,048
cycles at 8 lanes, which is 1,638.4 ns at 800 ps (1,845.2 ns at 901 ps), and
a frame 65,536 cycles, 52.4 us. The default solve of 63,603 cycles still
fits one frame, so the reset value of ``SOLVE`` is unchanged. The port
budgets stay in ns (360 ps on the beamformer stream each way, 405 ps on the
slowness stream, 1.25 ns on AHB-Lite, 4 ns in test). The part of the period
left inside the block at a stream port therefore falls from 541 to 440 ps,
and from 496 to 395 ps at the slowness stream. These figures are before the
clock, derate, uncertainty and setup terms, and section 9.2 gives the logic
budget at each port.

9.2 Stage budget
----------------

The stage budget of section 8.1 is derived again at 800 ps, with RVT scan
flops at SS (105 ps clock-to-QN, 33 ps setup), 27 ps of setup uncertainty,
the 5% OCV derate and the unshared clock insertion U. A stage of logic L
must satisfy

   1.05 (105 + L) + 0.10 U <= 800 - 27 - 33 = 740 ps

Between groups or far regions U is about 350 ps, so

   1.05 (105 + L) <= 705 ps, L <= 566 ps

and the budget is 565 ps. Inside a leaf cluster U is near 0, so

   1.05 (105 + L) <= 740 ps, L <= 599 ps

and the budget is 595 ps. Each limit on L falls by 101 / 1.05 = 96 ps from
release 1.0's.

The SRAMs' 218 ps clock-to-output and 50 ps setup do not scale with the
period. The macro carries a 10% derate on its delay, so its clock-to-output
counts as 1.10 x 218 = 239.8 ps. A read from an SRAM into a register must
satisfy

   239.8 + 1.05 L + 0.10 U <= 740 ps

and a register that drives an SRAM input

   1.05 (105 + L) + 0.10 U <= 800 - 27 - 50 = 723 ps

The SRAM clock pins hang on the register tree of their region (section
6.4), so a path to or from a register of another region takes U of about
350 ps. The hold cells at the SRAM inputs sit in the second path and come
out of its budget. The budgets are given in the following table, with the
limit on L at 901 ps for comparison. The SRAM rows rest on the typical
views, so they are estimates.

=========================  =========  =============  =============  ================
Stage                      U (ps)     L at 901 ps    L at 800 ps    Budget at 800 ps
=========================  =========  =============  =============  ================
Register to register       350        662 ps         566 ps         565 ps
Register to register       near 0     696 ps         599 ps         595 ps
SRAM read to register      350        539 ps         443 ps         440 ps
SRAM read to register      near 0     572 ps         476 ps         475 ps
Register to SRAM input     350        646 ps         550 ps         550 ps
Register to SRAM input     near 0     679 ps         583 ps         580 ps
=========================  =========  =============  =============  ================

The port budgets count from the mean arrival of the core clock tree, about
320 ps, and the 5% derates on that arrival at launch and at capture cost
about 32 ps. Logic L behind an input with an input delay D must satisfy

   1.05 L <= 800 - D - 32 - 27 - 33

and logic L ahead of an output with an output delay D, after the register's
clock-to-QN, must satisfy

   1.05 (105 + L) <= 800 - D - 32 - 27

The budgets at the stream ports are given in the following table. They rest
on the tree's real arrival, so port paths are judged after the clock tree is
built.

================================  ===========  ================
Port path                         D (ps)       Budget at 800 ps
================================  ===========  ================
``s_axis`` inputs to registers    360          331 ps
``m_axis_tready`` to registers    405          289 ps
Registers to ``s_axis_tready``    360          258 ps
Registers to ``m_axis`` outputs   405          215 ps
================================  ===========  ================

9.3 Worst paths and RTL change
------------------------------

Release 1.0's routed layout (run p18) was timed again with its extracted
parasitics at SS in func at an 800 ps clock, with the same uncertainty and
derates. 1,634 endpoints fail, with a total of -44,720 ps. The worst slack,
-94.3 ps, is run p18's +6.7 ps less the 101 ps by which the period shrinks.
Release 1.1's routed layout (run e03) was timed in the same way for its
writer, whose path from ``s_axis_tuser`` closed with +10.5 ps at 901 ps. The
worst path of each unit is given in the following table.

========================  ===================================================  ==========
Unit                      Worst path                                           Slack (ps)
========================  ===================================================  ==========
Lane                      select register through the 12 x 12 multiply into    -94.3
                          the product register
Writer (run e03)          ``s_axis_tuser`` to ``wr_valid``                     -91.6
Unwrap                    ``input_scale`` to ``predicted``, a 20 x 10          -88.8
                          multiply
Solver                    ``exp_base`` to ``exp_common``, the exponent         -84.1
                          compare
Slowness stream           ``m_axis_tready`` to ``beat_index``                  -61.0
CORDIC                    ``ring_pass`` to ``ring_x``, shift and add           -58.7
Angle buffer              read register to the crossbar                        -54.5
Crossbar                  internal                                             -50.1
Crossbar to lanes         to the lanes' operand registers                      -45.9
Crossing                  ``frame_count``                                      -28.3
Slowness stream           internal                                             -24.6
Writer                    to the angle buffers                                 -9.4
========================  ===================================================  ==========

Release 1.0's netlist was synthesized for 901 ps and has 9.1% SLVT cells. The
flow has the following levers that leave the RTL as it is: SLVT cells up to
the limit of 35% of cells, sizing, buffering, synthesis at 800 ps, placement
and the macro positions. Release 1.1's RTL was synthesized at 800 ps with
medium and high effort. The synthesis estimates are given in the following
table.

=============  =======  =====  ==================================
Effort         Cells    SLVT   Lanes' product stage, estimate
=============  =======  =====  ==================================
medium         82,091   15.8%  met by 15.7 ps
high           75,738   10.2%  met by 0.6 ps
=============  =======  =====  ==================================

The placed trials were timed at SS with ideal clocks, the scan flip-flops
swapped in, 5% derates and 27 ps of uncertainty. They are given in the
following table.

=====  ======  ============  ==========  ===========================================  ==========
Run    Effort  RTL           WNS (ps)    Worst endpoint                               TNS (ps)
=====  ======  ============  ==========  ===========================================  ==========
g01    high    release 1.1   -36.2       writer's ``wr_slot`` to an angle SRAM's      -94.6
                                         chip enable
g01m   medium  release 1.1   -10.2       lanes' product stage                         -71.2
g02    high    release 2.0   -8.3        solver, ``addr_dq`` to ``even_addr``         -8.3
=====  ======  ============  ==========  ===========================================  ==========

In g01 the worst path is a long net that was buffered with RVT cells, and
the lanes' product stage follows at -10.9 ps. In g01m a solver MAC's 16 x 8
partial product follows at -7.0 ps. In g02 one endpoint fails, and the next
stands at +12.1 ps.

Every unit but the lanes' product stage closes with the flow's levers. The
product stage stays about 10 ps short at placement with either synthesis
effort (-10.9 and -10.2 ps), and release 1.0 lost 10 to 19 ps between
placement and sign-off, so it would end about 20 to 30 ps short. It is
changed in the RTL. The grade's lane forms each 12 x 12 real product in
stage 2 as two 18-bit partial products, of a with b's upper six bits taken
as signed and of a with b's lower six bits taken as unsigned. Because
b = 64 b_high + b_low, the product a x b is 64 (a x b_high) + a x b_low
exactly. Stage 3 adds all four terms of each of the real and imaginary parts
of a times conj(b) into the 25-bit complex sum of section 2.6. The sums are
exact, so the latency and every result bit are unchanged. Stage 2 holds eight
18-bit partial products instead of four 24-bit products, 144 flip-flops in
place of 96, which is 48 more a lane and 384 more at 8 lanes.

The grade's RTL is frozen when its placed timing at SS, under the conditions
of the trials above, is within about 5% of the 800 ps period (40 ps), with
room left for the 10 to 19 ps that release 1.0 lost between placement and
sign-off. Run g02, with the lane change, is 8.3 ps short on a single endpoint.

The flow closed release 1.1's writer path without a change of the RTL. At
sign-off of run g04 the writer's ``misplaced`` flag, reached from
``s_axis_tuser``, is the worst func path at +4.0 ps.

9.4 Clock trees
---------------

The clock trees follow release 1.0's scheme of section 6 and keep its targets:
core skew 60 ps and insertion 380 ps at SS and FF, shift group skew 60 ps,
group means within 100 ps, and the fabric tree within 30 ps of the core
groups. These are times that do not depend on the period. The trunk, SLVT
on M7, and the insertion split of section 6.3 are unchanged, and the U of
about 350 ps in section 9.2 rests on the same insertion. The spare flip-flops of
section 9.8 are sinks of their leaves and count in the skew. The clock script
measures the grade's trees on its routed layout with sign-off's parasitics,
and the figures are given in the runs records.

9.5 Hold
--------

More SLVT logic speeds up the min paths at FF along with the max paths at SS,
so the grade needs more hold buffering than release 1.0, which spent 5.06% of
cell area on hold buffers at 9.10% SLVT (run p18). The budget stays under 7%
of cell area, SRAM input hold cells included, with SLVT at most 35% of cells.
The synthesis trials came to 10.2% and 15.8% SLVT.

The registers that launch into SRAM inputs stay RVT, because synthesis takes
flip-flops from the RVT library only. An SLVT launch flop would miss the
SRAM input hold at FF by about 7 ps (section 6.4, DR-18). Hold repair aims
5 ps past zero at both corners, and the hold-buffer script measures the share
on the routed layout.

9.6 IR drop
-----------

The functional case of section 7.6 is analysed at the grade's power. The
specification's figures for the SRAMs come to
16 x 3.4 + 4 x 3.4 + 1 x 3.4 + 6 x 1.7 = 81.6 mW, where release 1.0 counts
72 mW, and sign-off adds their Liberty power as before. The logic's power grows about with the clock,
by 901 / 800 = 1.126.

Release 1.0 read 1.23% on VDD and 1.21% on VSS at 199.3 mW (run p18), of
which 156.4 mW are the SRAMs as sign-off counts them (72 mW of the
specification and 84.4 mW from the Liberty views) and 42.9 mW the standard
cells. The estimate of the following table scales every part but the
specification's figure with the clock.

===========================  ===================  ======  ======================
Part                         Release 1.0 (mW)     Factor  Release 2.0 (mW)
===========================  ===================  ======  ======================
Standard cells               42.9                 1.126   48.3
SRAMs, Liberty views         84.4                 1.126   95.1
SRAMs, specification         72.0                 1.133   81.6
Total                        199.3                1.129   225.0
===========================  ===================  ======  ======================

Static drop is linear in current, and the parts grow by nearly one factor,
so the drop scales with the total. VDD then reads 8.59 x 1.129 = 9.70 mV
(1.39%) and VSS 8.45 x 1.129 = 9.54 mV (1.36%) at 0.7 V, against the bar of
2.4%. At 1.25 times the power that is 1.73% and 1.70% against 3%. These are
estimates until sign-off's ir check reads the grade's layout, and they rest
on the SRAMs' typical views.

The shift case is unchanged. The shift clocks keep their 10 ns period and
every SRAM is disabled, and release 1.0 read 0.21% at 1.25 times its shift
power. The shift IR script measures the grade's layout in the same way.

9.7 Cell area
-------------

The outline is fixed, so the netlist must fit it. The floorplan check holds
utilization, standard cells and macros over the core, to 63% within 1% at
the synthesized netlist. With 43,026 um2 of macros in a core of
358.88 x 239.22 um (85,851 um2), the standard-cell area may be at most

   0.64 x 85,851 - 43,026 = 11,919 um2

and at least 0.62 x 85,851 - 43,026 = 10,202 um2. The areas of the following
table are counted as the floorplan stage counts them, from the cell
abstracts.

===============================  ==================  ===========
Netlist                          Standard cells      Utilization
===============================  ==================  ===========
Release 1.0                      11,065.2 um2        0.630
g01, high effort                 11,090.4 um2        0.630
g01m, medium effort              11,430.2 um2        0.634
g02, high effort, lane change    11,242.0 um2        0.632
===============================  ==================  ===========

Run g02 leaves about 680 um2 (11,919 - 11,242) below the 64% limit. Later
changes of the RTL and the spare cells of section 9.8 share that room.

9.8 Spare cells
---------------

Spare cells stand in groups on a regular grid over the standard-cell area.
They are enough for a change of release 1.1's size in metal alone. Release
1.1's copied cones held 139 cells, 137 gates and 2 flip-flops, and the spares
hold each cell function of those cones at least 1.5 times its count there.

Spare gates and buffers have their inputs tied and their outputs open, and
spare tie cells have their outputs open. Spare flip-flops are scan
flip-flops. Each is a sink of its local clock-tree leaf and is stitched into
a chain, with only D tied, so a fix in metal alone keeps the clock tree and
full scan. The spare flip-flops count in the chain lengths and in the skew.

The spares form 24 groups on a grid of 6 by 4, about 60 um apart. Each group
holds 3 AO32x1, 3 INVx1, 2 AND2x2, 2 BUFx2 and 2 BUFx4, one cell of each
other function of the cones and one SDFHx1, with the tie cells that hold
their inputs. A change of release 1.1's size, with its 13 AND2x2 and 58
repair buffers, then finds its AND2x2 in 7 groups and its buffers among 96
in 15 groups. A fix far from every group still pays up to about one pitch of
wire. The count of each function is set in the section Spare cells of the
grade's flow settings (``flow/1g25/settings.tcl``).

Spares are held dont_touch and placed before the clock tree. They count as
cells of the block, in the cell count and in the totals of the hold-buffer
and SLVT shares. The hand-off lists every spare with its type and position,
and a flip-flop with its chain position as well.

9.9 Minimum reset lengths
-------------------------

The derivation of section 6.7 is repeated with Tc = 0.8 ns and
Tf = 2.5 ns. ``rst`` must last 4 Tf + 3 Tc = 12.4 ns, so

   L >= 4 Tf + 5 Tc = 10 + 4 = 14.0 ns

which is 17.5 core cycles. ``rst_n`` must therefore be low for at least 18
core cycles (14.4 ns), where release 1.0 needs 17. The gather pipeline of 12
stages flushes in 9.6 ns, within that time. The 18 cycles hold only for
crossing delays as short as the layout's. At the constraints' 0.8 ns bound on
each crossing the minimum is 20 cycles, and release 2.1 needs 17 (section
10.4).

``hresetn`` stays at 5 fabric cycles (12.5 ns). The core drops its
acknowledge 4 Tc = 3.2 ns after the request register clears at t0, and the
fabric's synchronizer follows within 3 Tf = 7.5 ns. The fabric thus reads
the acknowledge low from t0 + 10.7 ns, and N Tf >= 10.7 ns gives N = 5, since
4 fabric cycles are 10 ns.

The testbench was locked before the grade's timing work, and its
minimum-reset runs hold ``rst_n`` low for 17 cycles, 13.6 ns at 800 ps,
below the grade's minimum. They pass because the simulation never shows a metastable first
sample, which the third period of each synchronizer covers. This is a
weakness of the bench at 800 ps, and it stands as an open item of the grade.

9.10 Build
----------

The grade is built beside releases 1.0 and 1.1 from files of its own, as
given in the following table. ``make grade-gds`` builds its layout to GDS in
``build/sse_1g25/``.

=============  =================================  ==================================================
Part           Files                              Content
=============  =================================  ==================================================
RTL            ``grade/rtl.patch``                patches on top of release 1.1's patched sources,
                                                  applied in a copy in ``build/sse_1g25/src``
Constraints    ``constraints/1g25/``              ``func.sdc`` and ``flow.sdc`` at 800 ps with
                                                  0.8 ns bounds, ``flow_test.sdc`` and
                                                  ``routed_test.sdc``, beside release 1.0's
                                                  shift and capture files
Flow           ``flow/1g25/``                     the grade's settings, fixed outline, spare
                                                  cells and pin ECO, with release 1.0's other
                                                  stage scripts read through links
Synthesis      ``tools/synth_1g25.tcl``           the grade's synthesis script, high effort
Sign-off       ``signoff/sse_1g25.toml``          configuration and limits of the grade's sign-off
               ``signoff/sse_1g25.limits.toml``
=============  =================================  ==================================================

The flow stages read ``constraints/1g25/flow_test.sdc``, which sources
release 1.0's test constraints of the flow and repairs ``core_clk`` against
37 ps of setup uncertainty, 10 ps over the specification's 27 ps. The flow's
own extraction read the routed grade 7 to 8 ps short where sign-off found it
4 to 12 ps clear, so a repair that stops at zero slack would leave the
sign-off margin to chance. Sign-off and the layout check keep 27 ps.

The pins are placed by release 1.0's pin placer at the floorplan, and a
stage between routing and finish (``flow/1g25/pin_eco.tcl``) then moves every
signal pin onto release 1.0's position, layer and size from
``flow/1g25/pin_positions.tcl``, which ``scripts/pin_table.py`` wrote from
release 1.0's floorplan, and routes the moved pins' nets again. Taking the
table at the floorplan instead changed the placement enough to leave the
crossbar's gated clock trees 78 ps apart (run g06).

The repair that ends the same stage also reads
``constraints/1g25/routed_test.sdc``, which gives ``scan_en`` capture's
4 ns input budget with a minimum of 0 against ``shift_clk0``. The earlier
stages leave ``scan_en`` free, as release 1.0 does, and a path from it to
an SRAM's chip enable then missed hold in capture at FF (run g07). Given to
placement and the tree as well, the budget changed the placement enough to
leave 107 ps of core skew (run g08).

Releases 1.0 and 1.1 read none of these files. A step of the continuous
integration holds every file that their builds read equal to release 1.1's
text by checksum, and the commands of their make targets equal to release
1.1's by a dry run.

10 Release 2.1, the reset ECO
=============================

10.1 Change
-----------

Release 2.1 is a metal-only ECO of release 2.0, built as the level
``sse_1g25_m1``. It holds the core reset three core cycles past the
synchronizer's release, so that ``rst_n`` low for 17 core cycles at 800 ps
(13.6 ns), with ``clk`` and ``hclk`` running, resets the block completely.
It also splits the version field of ``ID``, so that software can tell the
speed grade and the function revision apart.

Release 2.0 is sold as a drop-in for release 1.0, but it needs ``rst_n`` low
for 18 core cycles where release 1.0 needs 17 (section 9.9). A reset
controller built for release 1.0 counts 17 core cycles, which at 800 ps is
13.6 ns against release 2.0's 14.4 ns. ``ID`` reads 0x55E0_0802 in releases
1.1 and 2.0 alike (section 9.1), so software cannot find out which grade it
drives.

The ports, pins, clocks and modes, every other register and the interfaces
between the units stay as in release 2.0, but for the reset value of
``ITERATIONS`` at lane counts other than 8 (section 4.9) and the test
modes' constraints (section 6.5). A fabric reset alone, both resets
in either order, and a core reset during any activity (a core-side access
waiting, a kernel load with its staging line, a map leaving, the writer's
realignment hunt) end as sections 6.6 and 6.7 give for release 2.0. The
``hresetn`` minimum stays 5 fabric cycles.

10.2 Function
-------------

Release 2.1 differs from release 2.0 only in the items of the following
table. Edges are rising ``clk`` edges after ``rst_n`` changes, without a
metastable first sample, and the stream pins are ``s_axis_tready`` and
``m_axis_tvalid``.

================================================  ==========================  ==========================
Item                                              Release 2.0                 Release 2.1
================================================  ==========================  ==========================
``rst`` rises after ``rst_n`` falls               edge 2                      edge 3
``rst`` falls after ``rst_n`` rises               edge 2                      edge 6
Shortest ``rst``                                  1 cycle                     4 cycles
Stream pins fall                                  edge 3                      edge 4
Stream pins can rise from                         edge 4                      edge 8
Minimum ``rst_n`` low time                        18 core cycles (14.4 ns)    17 core cycles (13.6 ns)
Minimum ``hresetn`` low time                      5 fabric cycles (12.5 ns)   5 fabric cycles (12.5 ns)
``ID``                                            0x55E0_0802                 0x55E0_0813
``ITERATIONS`` reset at LANES other than 8        8                           section 4.9 table
Shift and capture constraints hold                ``test_mode`` at 1          clock mux selects
================================================  ==========================  ==========================

10.3 Core reset
---------------

``sse_reset_sync`` keeps its two-flop synchronizer, whose output ``released``
follows ``rst_n``. Three flip-flops without a reset, ``reset_delay[2:0]``,
shift in the inverse of ``released``, and a fourth, ``running``, takes
``released`` while all three are 0. ``rst`` is the inverse of ``running``:

   running <= released & ~(reset_delay[0] | reset_delay[1] | reset_delay[2])

``rst`` therefore rises one edge after ``released`` falls and falls four
edges after ``released`` rises. ``released`` low for n cycles gives n + 3
cycles of ``rst``, so a core reset of any length, even one seen at a single
edge, lasts at least 4 cycles. The new flip-flops need no reset, because
``released`` low clears ``running`` at the next edge and fills
``reset_delay`` within three.

The core reset now leaves the block's reset logic from a register,
``u_reset_sync.running``, and crosses from it to the fabric's synchronizer
``u_cdc.u_core_reset_sync``. An OR of ``released`` and a delayed copy would
have kept the reset's rise at edge 2, but it would have sent a gate's output
across the crossing. The register costs one cycle on every edge of the
reset.

The events of a core reset are given in the following table, in rising
``clk`` edges after ``rst_n`` changes. Every count is one higher after a
metastable first sample. The stream pin registers are cleared at the first
edge that sees ``rst`` and held low while ``rst`` or its registered copy is
high (section 6.6), so they follow ``rst`` by one edge on the fall and two on
the rise.

==================================  ============  ============  ==============  ==============
Event                               Fall, 2.0     Fall, 2.1     Rise, 2.0       Rise, 2.1
==================================  ============  ============  ==============  ==============
``rst`` changes                     after 2       after 3       after 2         after 6
Stream pins                         low from 3    low from 4    low through 3   low through 7
Writer and output stream state      reset at 4    reset at 5    run from 4      run from 8
Other core registers                reset at 3    reset at 4    run from 3      run from 7
==================================  ============  ============  ==============  ==============

The assertion thus moves one core cycle later and the release four. Every
effect that follows ``rst`` moves with it. The fabric's view of the core
reset (``core_in_reset``) starts one core cycle later and ends four core
cycles (3.2 ns) later than in release 2.0, and so does the window in which
AHB accesses to core-side registers and the kernel are answered with ERROR.
The fall of the kernel lock's grant and of ``irq`` after a core reset move
one core cycle later. The fabric reset's paths do not pass ``sse_reset_sync``,
so nothing moves for ``hresetn``. The latencies at the ports are given in
Sound-speed estimator interfaces, sections 8.7 and 8.9.

10.4 Minimum reset lengths
--------------------------

The derivation of section 6.7 leaves out the path delays of the two
crossings in its chain, the core reset into the fabric's synchronizer and the
request back into the core's. The grade's constraints bound each at 0.8 ns
(``set_max_delay 800 -ignore_clock_latency`` between ``core_clk`` and
``fabric_clk``, 0.9 ns in release 1.0), so together they take up to
d = 1.6 ns. The derivation uses Tc = 0.8 ns and Tf = 2.5 ns and takes a
two-flop synchronizer to follow its input within 3 periods.

``rst_n`` must be low for at least 17 core cycles (13.6 ns), with ``clk`` and
``hclk`` running:

#. ``rst`` rises at most 4 Tc after ``rst_n`` falls and falls at least 5 Tc
   after ``rst_n`` rises, so it lasts at least L + Tc for a low time L.
#. Before ``rst`` falls, the core reset must cross (up to 0.8 ns) and the
   fabric must see it (3 Tf) and drop its request at the next fabric edge
   (Tf), and the request must cross back (up to 0.8 ns) and the core must
   see it low (3 Tc). ``rst`` must therefore last
   4 Tf + 3 Tc + d = 10 + 2.4 + 1.6 = 14.0 ns.
#. Hence

      L >= 4 Tf + 2 Tc + d = 10 + 1.6 + 1.6 = 13.2 ns

   which is 16.5 core cycles, rounded up to 17.
#. The gather pipeline of 12 stages flushes in 9.6 ns, and the writer and the
   output stream take ``rst`` one cycle later for as many cycles.
#. The fabric sees the grant of the kernel lock fall within 0.8 + 3 Tf =
   8.3 ns after ``rst`` has cleared it, well before ``rst`` ends.

The delay counted is the constraints' own bound, so the length needs no
tighter constraint on the crossings. Sign-off's slack on both crossings is
given in the runs records.

With ``rst`` held k cycles past the synchronizer's release, ``rst`` lasts at
least L - (2 - k) Tc, and the minimum is

   L >= 4 Tf + (5 - k) Tc + d

The minimum at 800 ps is given in the following table, at the constraints'
bound and at about the crossing delays of release 2.0's layout (run g09).
Three cycles is the least hold that gives 17 cycles at the bound.

======================  ===========================  ===========================
k                       d = 1.6 ns (bound)           d = 0.3 ns (layout)
======================  ===========================  ===========================
0 (release 2.0)         15.6 ns, 20 core cycles      14.3 ns, 18 core cycles
1                       14.8 ns, 19 core cycles      13.5 ns, 17 core cycles
2                       14.0 ns, 18 core cycles      12.7 ns, 16 core cycles
3 (release 2.1)         13.2 ns, 17 core cycles      11.9 ns, 15 core cycles
======================  ===========================  ===========================

The minimums of releases 1.0 and 2.0 (sections 6.7 and 9.9) hold only for
crossing delays as short as the layouts', about 0.15 ns a crossing in run
g09. At the constraints' bound release 1.0 needs
4 Tf + 5 Tc + 1.8 ns = 16.3 ns, which is 19 core cycles at 901 ps (17.1 ns),
and release 2.0 needs 15.6 ns, which is 20 core cycles at 800 ps (16.0 ns).
Release 1.0's 17 cycles hold for d up to 0.8 ns and release 2.0's 18 cycles
for d up to 0.4 ns. Release 1.1 has release 1.0's reset logic, clock and
bounds, and so its lengths.

``hresetn`` must be low for at least 5 fabric cycles (12.5 ns), with ``clk``
running, as in release 2.0. The change does not touch its path. The request
register clears at the first reset edge t0, the request crosses and the core
sees it low within 3 Tc, and the acknowledge falls one core cycle later. The
acknowledge crosses back and the fabric's synchronizer follows within 3 Tf,
so the fabric reads it low from

   t0 + 4 Tc + 3 Tf + d = 3.2 + 7.5 + 1.6 = 12.3 ns

and N Tf >= 12.3 ns gives N = 5. Counted the same way, release 1.0 needs
3.6 + 7.5 + 1.8 = 12.9 ns at its 0.9 ns bound, which is 6 fabric cycles.
Its 5 cycles hold for d up to 1.39 ns.

The testbench's minimum-reset runs hold ``rst_n`` low for 17 core cycles,
which is release 2.1's minimum at 800 ps, and lose a sample at either end
by placing the edges of ``rst_n`` just after and just before a core edge.
The unit bench of the crossing shows the margins themselves with a model of
the two-flop synchronizer that delays its input by the 0.8 ns bound and
keeps the old level at the first edge after a change. With the third
period at the synchronizer of ``rst_n`` and at both synchronizers of the
chain, and a request raised as the fabric first sees the core reset, a
17-cycle reset passes at every phase of ``hclk`` against ``clk`` on a 0.1 ns
grid with at least two core cycles to spare, where release 2.0's logic
fails by one cycle in a 0.4 ns window of phases. Under that model release
2.1 passes from 15 cycles and release 2.0 from 18. The model starts the
chain on core edges and takes ``rst_n`` low for whole cycles, so it does not
reach the worst case of the derivation, which stands.

10.5 ID
-------

Up to release 2.0, bits [7:0] of ``ID`` hold a single version number. Release
2.1 splits them into the speed grade in bits [7:4] (0 at 1.11 GHz, 1 at
1.25 GHz) and the function revision in bits [3:0] (1 for release 1.0, 2 for
releases 1.1 and 2.0, 3 for release 2.1). Release 2.0 predates the split, so
its grade field reads 0 although it is the 1.25 GHz grade. ``sse_ahb`` holds
the two fields as ``ID_GRADE`` and ``ID_REVISION``. The value read in each
release is given in the following table, for LANES = 8 in bits [15:8].

=========  ==========  =============  ===========  ==============
Release    Core clock  ``ID``         [7:4] grade  [3:0] revision
=========  ==========  =============  ===========  ==============
1.0        901 ps      0x55E0_0801    0            1
1.1        901 ps      0x55E0_0802    0            2
2.0        800 ps      0x55E0_0802    0            2
2.1        800 ps      0x55E0_0813    1            3
=========  ==========  =============  ===========  ==============

The grade field is valid from revision 3 on. ``ID`` cannot tell release 2.0
from release 1.1.

10.6 Implementation
-------------------

Release 2.1 is made on release 2.0's routed layout as an ECO in metal alone.
Only metal and via layers change, and every new function uses spare cells
that release 2.0 placed (section 9.8). Eleven spares are used, as given in
the following table. The mapping table ``eco/m1/mapping.txt`` names each
spare, what it becomes, the reason for its choice and every pin it connects.

=============================================  ==============================================
RTL                                            Spare cells
=============================================  ==============================================
``running``                                    SDFHx1 of group c3r0, 23 um from the reset
                                               tree's root inverter
``reset_delay[0]`` to ``[2]``                  SDFHx1 of groups c2r0, c2r1 and c3r1
``running``'s next state                       AND4x1 of group c3r0, of ``released`` and the
                                               three delayed resets' inverses (the flip-flops'
                                               QN)
``released``                                   INVx1 of group c3r0, on ``stage[1]``'s QN
Polarity of ``reset_delay[1]`` and ``[2]``     INVx1 of groups c2r0 and c2r1
Drive of ``reset_delay[1]``'s inverse          BUFx4 of group c2r1, over the 112 um to the
                                               AND
``hrdata[0]`` and ``hrdata[4]``                two AO32x1 of group c3r0
=============================================  ==============================================

The flip-flops have QN only, so each delayed reset is inverted again
before the next flip-flop, which thus holds its RTL register's value. The
two new ``ID`` bits need no new decode: release 2.0's netlist already holds
an AND gate and an inverter whose outputs together select a word read of
address 0 in IDLE (the load of the ``ID`` value). Each AO32x1 gives the old
next state of its ``hrdata`` bit, or that selection with ``hresetn`` high,
so bits 0 and 4 read 1 for ``ID`` and keep every other load and the fabric
reset's clear.

``running`` drives the reset tree where ``u_reset_sync.u_sync.stage[1]``, an
SDFHx4, did, and ``stage[1]`` now feeds only the new cells. ``stage[0]`` still
feeds only ``stage[1]``, so no new crossing or synchronizer is made. The path
from ``running`` to the fabric's synchronizer falls under the existing 0.8 ns
bound between ``core_clk`` and ``fabric_clk``, and the constraints are
release 2.0's. In the layout ``running`` keeps the spare's instance name,
``spare_c3r0_SDFHx1_0``, which sign-off's crossing entry therefore names.

The ECO follows these rules:

* A spare flip-flop keeps its clock-tree leaf and its position in its scan
  chain, so the clock trees and the chains stay release 2.0's.
* Only the changed nets are routed, and every other net keeps its wires.
* Where a new net needs repair, it is made on the ECO's own nets alone, with
  spare buffers and inverters. Every path through a changed net must keep
  0 ps of setup at SS and 10 ps of hold at FF in each mode on the flow's
  extraction, twice the grade's routed repair margin, since no hold cell can
  be added. Endpoints that the ECO does not touch are judged by sign-off and
  not repaired (M1-4).
* No cell is added, removed, moved or resized.
* The masks to be made again are those of the metal and via layers whose
  shapes differ from release 2.0's, and the hand-off lists them.

The figures of the ECO's layout, its timing, the nets routed and the layers
changed, are given in the runs records.

10.7 Build
----------

Release 2.1's sources are release 2.0's patched sources with the patches of
``eco/m1/`` on top, applied in a copy in ``build/sse_1g25_m1/src``. Release
2.0's copy in ``build/sse_1g25/src``, its scripts and its layout are read and
never written, and ``rtl/``, ``tb/``, ``model/``, ``tests/``, ``eco/realign/``
and ``grade/`` keep their text. The ECO's build folder is
``build/sse_1g25_m1/``, and its make targets are given in the following
table.

====================  ==============================================================
Target                Builds
====================  ==============================================================
``m1-src``            release 2.1's sources, from release 2.0's and ``eco/m1/``
``m1-bench``          the top-level testbench on release 2.1's sources
``m1-gds``            the ECO on release 2.0's routed layout, to GDS
``m1-signoff``        sign-off of the level ``sse_1g25_m1``
``m1-handoff``        the hand-off views, with the list of metal and via layers that
                      changed
``m1-image``          the picture of the ECO's layout
``signoff-2.1``       release 2.1's sign-off from a clean checkout
====================  ==============================================================

Sign-off reads ``signoff/sse_1g25_m1.toml``. It takes release 2.0's limits
and constraints, checks that release 2.0's pins, outline, base layers and
clock tree are kept, and counts every cell added, removed, moved or resized
against a limit of 0.

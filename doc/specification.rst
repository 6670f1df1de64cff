SAR cross-checker specification
===============================

The SAR cross-checker is the local-SAR safety check of the Tomahawk-SCC
parallel-transmit chip. It takes one current vector from the RF demodulator
every 550 cycles, computes the local SAR of 32 virtual observation points
(VOPs) twice, by two channels with separate arithmetic, and trips the
amplifier when a result exceeds its limit, when the two channels disagree
beyond a programmed tolerance, when a stored field fails parity, or when a
vector is missed, early or malformed. It is one flat level, ``sar_checker``,
on IHP SG13G2, closed at 137.5 MHz at the slow corner (1.08 V, 125 C). The
same layout also has a 150 MHz speed grade (section Speed grades). A second
level, ``sar_checker_m6``, holds the same function in six memories at
137.5 MHz alone (section Six-memory derivative).

What is seen at the ports, registers and memory windows, and the outcome
wherever requests meet, is specified in :doc:`interface`. The faults found in
review and their fixes are listed in :doc:`design_review`.

Normal operation
----------------

After the core reset the checker is stopped and ``trip`` is high. The
checker clears the coefficient memories (256 cycles in ``sar_checker``, 512
in the derivative, section Six-memory derivative), the host loads
matrices, eigenvectors, weights and limits over AXI4-Lite, programs the
configuration registers and sets ``CTRL.RUN``. From then on each vector
from the demodulator is checked in five steps:

1. The input unit captures the eight channel beats and forms the port
   currents.
2. The Hermitian unit writes the 64 Hermitian values of the vector into the
   idle product buffer.
3. The vector starts. Channel A takes the dot product of the products with
   each point's folded matrix. Channel B projects the held vector onto each
   point's four eigenvectors and sums the weighted squared magnitudes.
4. The comparator checks both results of each point against the point's
   limit and against each other, and latches any fault.
5. The block-sum unit adds the results into per-point sums and streams them
   to the safety controller at the end of each block.

``trip`` stays low while the checker runs without a fault. It rises on any
latched cause, on reset and whenever the checker is stopped or stopping.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - Demodulator sample
     - 12-bit two's complement, forward and reflected, I and Q
   * - Port current u = F - R
     - 13-bit two's complement, I and Q (range -4095 to 4095)
   * - Stored field
     - 16 bits, with the value in bits 14:0 and odd parity in bit 15, so
       that bits 15:0 hold an odd number of ones
   * - Memory word
     - 64 bits in four fields, field f in bits 16f+15:16f
   * - Hermitian value
     - 15-bit two's complement
   * - Folded coefficient, eigenvector component, weight
     - 15-bit two's complement
   * - Projection (channel B)
     - 16-bit two's complement
   * - Squared magnitude (channel B)
     - 16-bit unsigned
   * - Accumulator
     - 40-bit two's complement, exact sums of multiplier outputs
   * - Result
     - 24-bit unsigned, with a saturation flag
   * - Limit
     - 24-bit unsigned, in two fields of the weights-and-limits memory
   * - Block sum
     - 60-bit unsigned, in the four fields of one word

An all-zero word fails odd parity. The host writes whole fields, parity
included, so a parity failure also covers the write path. Every field that is
read is checked, spare fields included. A field that fails parity is still
used as read (bits 14:0), so the point's results and block sums follow the
formulas.

One parity bit is kept per field because parity checking is an efficient
and widely used code for concurrent error detection (P. Luo, C. Li and
Y. Fei, *Concurrent Error Detection for Reliable SHA-3 Design*, slide 4).
Parity cannot see a fault in the arithmetic. The two channels cover that by
computing the same quantity in different ways and comparing, much as the
RERO scheme recomputes with rotated operands and compares (the paper on
RERO-based error detection for SHA-3, section 2.1.2).

Rounding
~~~~~~~~

Every product that is stored or multiplied again is rounded to nearest, with
ties away from zero. A right shift by s with this rounding is

.. code-block:: none

   rnd(x, s) = (x + 2^(s-1) - (x < 0 ? 1 : 0)) >>> s

where ``>>>`` is the arithmetic shift. The final products of each dot product
go into the 40-bit accumulators unrounded. The shift of the result is a plain
arithmetic shift without rounding.

Channel A arithmetic
~~~~~~~~~~~~~~~~~~~~

The 64 Hermitian values h(k) of a vector are numbered k = 0 to 63.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - k
     - h(k)
   * - 0 to 7
     - ``rnd(I(i)^2 + Q(i)^2, 11)`` for channel i = k
   * - 8 to 35
     - ``rnd(I(i)I(j) + Q(i)Q(j), 11)``, the real part of conj(u(i)) u(j),
       for the pairs i < j in the order (0,1), (0,2), ..., (0,7), (1,2),
       ..., (6,7)
   * - 36 to 63
     - ``rnd(I(i)Q(j) - Q(i)I(j), 11)``, the imaginary part, for the same
       pairs in the same order

With each of I and Q at most 4095 in magnitude, each raw sum lies within 2 x 4095^2 = 33,538,050 in
magnitude and rounds to at most 16,376, so every value fits 15 bits.

Channel A multiplies the 15-bit folded coefficients c(k) of a point by the
15-bit Hermitian values and sums the 64 products:

.. code-block:: none

   acc_a = sum over k of c(k) * h(k)

Channel B arithmetic
~~~~~~~~~~~~~~~~~~~~

Each point has four eigenvectors v(e), e = 0 to 3, of eight complex
components scaled by 2^14 (each part below 1 in magnitude, so at most
16,383 when stored), and four weights w(e). For each eigenvector

.. code-block:: none

   proj_re = sum over c of ( vr(c) * I(c) + vi(c) * Q(c) )
   proj_im = sum over c of ( vr(c) * Q(c) - vi(c) * I(c) )
   p_re    = sat16( rnd(proj_re, 13) )
   p_im    = sat16( rnd(proj_im, 13) )
   m(e)    = sat16u( rnd(p_re^2 + p_im^2, 14) )
   acc_b   = sum over e of w(e) * m(e)

so the projection is v^H u. ``sat16`` limits to -32,768 to 32,767 and
``sat16u`` to 0 to 65,535. With unit eigenvectors and |u| at most 4095 x
sqrt(2) a projection part stays within 32,760 and a squared magnitude within
65,504, so neither saturation acts in normal use. The weight multiply is
signed (weight) by unsigned (magnitude).

Both channels evaluate the same quantity only if the VOP matrix has rank four
or less. The host therefore loads channel A's folded matrix built from the
same eigenvectors and weights that it loads into channel B. With
Q = sum over e of w(e) v(e) v(e)^H, taken at the scale of the stored
components, the folded coefficients are

.. code-block:: none

   c(i)           = round( Q(i,i) / 2 )           k = i
   c(pair i<j)    = round( Re Q(i,j) )            k = 8 to 35
   c(pair i<j)    = round( -Im Q(i,j) )           k = 36 to 63

with Q(i,j) = sum over e of w(e) v(e,i) conj(v(e,j)) / 2^28. Channel A then
sums c(k) h(k) at 2^-11 of the signal scale and channel B sums w m at 2^-12
of it, and the factor of two in the folding makes the two accumulators equal
up to rounding. Where nothing saturates, the rounding of c(k), h(k), the
projections and the magnitudes bounds their difference, in accumulator
units, to

.. code-block:: none

   |acc_a - acc_b| <= 0.5 sum|h(k)| + 0.5 sum|c(k)| + 4.5 sum|w(e)| + 16

``TOL_ABS`` and ``TOL_REL`` must cover this bound at the programmed shift.
The reference model makes both memory images from one source. A VOP of
higher rank is outside this specification, and it trips as a mismatch.

Results
~~~~~~~

Both channels use the same programmed shift (``RESULT_SHIFT``, 0 to 31):

.. code-block:: none

   v      = acc >>> shift
   sat    = v >= 2^24
   result = sat ? 2^24 - 1 : (v < 0 ? 0 : v)

A saturated result counts as exceeding its limit.

Comparator
~~~~~~~~~~

For each point the comparator takes result a and flag sat_a from channel A,
result b and sat_b from channel B, and the point's limit L:

.. code-block:: none

   over     = a > L  or  b > L  or  sat_a  or  sat_b
   diff     = |a - b|
   tol      = TOL_ABS + ((TOL_REL * max(a, b)) >> 16)
   mismatch = diff > tol

``TOL_ABS`` is 24 bits and ``TOL_REL`` 16 bits, a fraction of 2^16. Each
result carries the point index of its channel's own counter. The comparator
keeps its own decision count, which starts at 0 when a run starts and counts
decisions modulo 32 from then on, across vectors. It raises the sequence
cause when the two indices differ, when they differ from the count, or when
one channel delivers a result without the other. A sequencer that skips,
repeats or loses a point therefore trips at the next decision.

Block sums
~~~~~~~~~~

For each point p and channel ch the block-sum unit adds the results of
``BLOCK_LENGTH`` vectors into a 60-bit sum. The first result of a block
replaces the sum without reading the old word, so ``u_bsum`` needs no clear.
Every later result reads the word, checks its four fields for parity, and
writes the new sum. At the last vector of a block each finished sum enters the
output queue. The sum is kept in word {p, ch} of ``u_bsum`` with field f
holding bits 15f+14:15f, each with its parity, and the word goes out on
``bs_data`` as stored.

Units and dataflow
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``input_unit``
     - beat capture, u = F - R, framing, spacing and missed-vector checks,
       the input register and the held vector
   * - ``hermitian_unit``
     - 64 Hermitian values with four 13 x 13 multipliers, rounded, with
       parity, into the idle product buffer
   * - ``sequencer``
     - vector start, ping-pong select, each channel's own point and step
       counters, memory addresses and per-point control
   * - ``chan_a``
     - LANES (4) lanes of 15 x 15 multiplies, adder tree, 40-bit accumulator,
       shift and saturate
   * - ``chan_b``
     - 2 x LANES (8) lanes of 15 x 13 multiplies forming two complex terms a
       cycle, projection accumulators, squares, weight multiply, 40-bit
       accumulator, shift and saturate
   * - ``comparator``
     - limit and tolerance checks, index checks, the sticky causes and the
       ``trip`` register
   * - ``block_sum_unit``
     - per-point sums in ``u_bsum``, the output queue and the flush on stop
   * - ``axi_lite_slave``
     - AXI4-Lite on ``axi_clk``, one transfer at a time
   * - ``reg_file``
     - configuration, control and status registers on ``clk``
   * - ``mem_access``
     - host access to the memories, the clear after reset, arbitration
   * - wrappers
     - ``sram_256x64`` (``sram_512x64`` in the derivative), ``sram_64x64``,
       ``clock_gate``, ``reset_sync``, ``clock_divider``

LANES is the sizing parameter and is 4. Cycles per point are 64/LANES, so
only 4 finishes a vector in 512 cycles and keeps up with 250 kS/s at
137.5 MHz.

At LANES = 2 every figure set by the point time doubles: 32 cycles a point,
1,024 a vector, S = max(L + 40, S_prev + 1024), R(p) = S + 32p + 32, a pair
of sums every 32 cycles and 62 cycles of ``bs_ready`` low from an empty
queue. The trip latency stays 8.

The plan estimated 31,000 placed cells. Synthesis of the block at LANES = 4
counts 29,594 cells (26,459 without buffers, inverters and ties, 3,504
flip-flops, 47 clock gates), and the routed layout holds 36,157 placed
instances with the repair buffers, the hold cells and the ties of the
macros' unused pins. At LANES = 2 synthesis counts 23,424 cells. Revision
2.1 synthesizes to 29,690 cells with 3,512 flip-flops and 62 clock gates,
and revision 2.2, the same RTL synthesized for the 150 MHz grade, to 30,041
cells with the same flip-flops and clock gates.
These counted figures replace the planned size, and the floorplan was sized
from them.

Input unit
~~~~~~~~~~

A beat is taken at each ``clk`` edge with ``dm_valid`` high. A vector is
eight beats in eight consecutive cycles, with ``dm_channel`` 0 to 7 in order
and ``dm_last`` high on channel 7 only. The first beat of a vector is a beat
with channel 0 when no vector is being received.

The unit tracks framing only while the checker runs. After ``CTRL.RUN`` is
set it ignores beats until the first beat with channel 0, and applies the
order and spacing checks from there. The cases below raise a cause and
discard the vector's beats.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cause
     - Condition
   * - malformed
     - A beat with the wrong channel index, ``dm_last`` on any channel but 7
       or missing on channel 7, ``dm_valid`` low before channel 7, or a beat
       with a channel other than 0 when no vector is being received. The
       unit discards the offending beat, even one with channel 0, and then
       ignores beats until the next channel 0. A channel-0 beat with
       ``dm_last`` high, taken when no vector is being received, is a first
       beat: it is malformed, and it sets the reference unless it is early.
   * - early
     - A first beat that arrives while the previous vector has not yet
       started, or fewer than ``MIN_SPACING`` cycles after the previous
       first beat that was not early. The early vector's beats are still checked for
       framing.

Spacing counts between the edges at which the first beats are taken. A
spacing of exactly ``MIN_SPACING`` is accepted.

A first beat that is not early sets the reference for the spacing checks,
even if its vector later turns out malformed, because the demodulator did
send a vector. The missed-vector timer counts cycles from that first beat, from
the start of the run, or from its own last expiry. When it reaches
``MAX_SPACING`` + 1 with no first beat, the missed cause is set and the timer
starts again. A first beat at a spacing of exactly ``MAX_SPACING`` is on time.
A first beat at a spacing of ``MAX_SPACING`` + 1 is late: the missed cause is
set at that edge, and the vector is still taken and sets the reference.

A vector is accepted when its eighth beat is taken and nothing was wrong with
it. The input register then holds it until the vector starts.

Vector start and the pipeline
-----------------------------

Let L be the edge at which a vector's last beat is taken. The Hermitian unit
writes the 16 product words of the vector by edge L + 39. The vector starts
at edge

.. code-block:: none

   S = max(L + 40, S_prev + 512)

On that edge the input register is free again, and the next vector may
begin to arrive. The held vector takes the input register two edges later,
at S + 2, because with vectors back to back channel B's first stage still
uses the previous vector in the cycle after S. Channel A takes its new
product buffer when it starts, three steps after channel B, and the
Hermitian unit writes the other buffer. A vector is pending from L + 1 until
S, and a first beat taken at S itself still counts as early. In steady
state at a 550-cycle spacing S = L + 40, which is 47 cycles after the
vector's first beat, and the channels finish 512 cycles later, before the
next vector's products are ready.

Channel B reads word s of point p (p = 0 to 31, s = 0 to 15) of its
eigenvector memory at edge ``S + 1 + 16p + s``, which is the edge at which
the memory samples the address. Channel A reads the same word of its matrix
and product memories a fixed number of steps later, so that both results of
a point reach the comparator in the same cycle, without delay registers. The
last read of point p by channel B is at edge ``R(p) = S + 16p + 16``.

Each memory output is captured by a register at the macro's pin edge, one
edge after the read. The register is clocked only at that edge, through a
clock gate that the read of the cycle before opens, since the macro holds
its output from one read to the next (revision 2.1). The weights and the
limit are read from ``u_wlim`` in fixed steps of channel B's point, the
weights of point p (word p) in step 1 and its limit (word 32 + p) in step 8.
Channel B keeps the weights in a second register until the point's last
weight product.

The trip latency counts from ``R(p)`` to the rising edge of the ``trip``
register, which drives the pin through one OR gate with ``test_mode``. It is
the same for every point and every cause found by the comparator, and is 8
cycles, against the budget of 20. Channel A reads three steps after
channel B (the difference of their pipeline depths), so its last read of
point p is at R(p) + 3 and both results are registered at R(p) + 6.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Channel B
     - Channel A
   * - R(p)
     - last word of the point read
     -
   * - R(p) + 1
     - word captured at the macro edge
     -
   * - R(p) + 2
     - ``b_s1``: eight 15 x 13 products of the two components, summed into
       the real and imaginary step terms
     -
   * - R(p) + 3
     - ``b_s2``: projection accumulated, rounded by 13 bits, limited to 16
     - last word of the point read
   * - R(p) + 4
     - ``b_s3``: squared magnitude, rounded by 14 bits, limited to 16
       unsigned
     - word captured at the macro edge
   * - R(p) + 5
     - ``b_s4``: weight times magnitude
     - ``a_s1``: four 15 x 15 products, summed in two halves
   * - R(p) + 6
     - ``b_s5``: 40-bit accumulate, shift and saturate, result
     - ``a_s2``: 40-bit accumulate, shift and saturate, result
   * - R(p) + 7
     - ``c_s1``: limit compares, index checks, difference less ``TOL_ABS``,
       larger result
     -
   * - R(p) + 8
     - ``c_s2``: tolerance product and compare, sticky causes and the
       ``trip`` register
     -

The input unit's causes latch and raise ``trip`` 2 cycles after the
offending beat (for a gap, the edge that took no beat) or the expiry. A
parity failure does so 3 cycles after the failing word is read (2 for a
limit word), so by R(p) + 6 for the channels' reads and by R(p) + 12 for the
block-sum unit's reads of point p. A word read by the flush on stop latches
its cause 4 cycles after the read, while ``trip`` is already high.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 24 22 38

   * - Instance
     - Macro
     - Contents
     - Word layout
   * - ``u_mat_a0``, ``u_mat_a1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - channel A's folded coefficients, points 0 to 15 and 16 to 31
     - word 16(p mod 16) + s, field f holds c(4s + f)
   * - ``u_eig_b0``, ``u_eig_b1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - channel B's eigenvectors, same split
     - word 16(p mod 16) + s holds components c0 = 2(s mod 4) and c0 + 1
       of eigenvector s/4 as (vr(c0), vi(c0), vr(c0+1), vi(c0+1)) in
       fields 0 to 3
   * - ``u_prod0``, ``u_prod1``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - Hermitian values, ping-pong, words 0 to 15
     - field f of word s holds h(4s + f)
   * - ``u_wlim``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - weights (words 0 to 31) and limits (words 32 to 63)
     - Word p (0 to 31) holds w(0) to w(3) of point p in fields 0 to 3.
       Word 32 + p holds limit bits 11:0 in field 0 and bits 23:12 in
       field 1 (bits 14:12 of both are ignored), with spare fields 2 and 3.
   * - ``u_bsum``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - block sums
     - block sum of point p and channel ch in word 2p + ch

The host reads and writes the matrix, eigenvector and weights-and-limits
memories only while the checker is stopped. After the core reset these five
memories are cleared to all-zero words, which fail parity, so a word that is
never loaded trips when it is read. In ``sar_checker`` the clear takes 256
cycles (512 in the derivative, section Six-memory derivative) and runs
before the checker can start. A host access to a memory during the clear
waits until the clear has finished, and then takes effect.

A 32-bit AXI write changes one half of a 64-bit word through the macro's bit
mask. Unused BIST inputs are tied inactive and A_DLY is tied to 1, as the
datasheet asks.

Run control
-----------

Writing 1 to ``CTRL.RUN`` while the checker is stopped, the clear has
finished and no ``TRIP_CAUSE`` bit is set starts a run. Framing starts
afresh, the missed-vector timer starts, and the block sums start a new
block. A start over a latched trip is refused: with any ``TRIP_CAUSE`` bit
set, the write changes nothing and ends with SLVERR, and the host must clear
every latched cause before a new run. ``RUN`` = 1 while running still
changes nothing and ends with OKAY, with or without a cause set. The
``CTRL`` table and the cases where a start meets a clear or a new cause are
in :doc:`interface`.

Writing 0 while running stops it. The checker then

- finishes the vector that has started, its comparator decisions and
  block-sum updates included,
- discards a vector that has not started,
- streams the 64 sums of a partial block (``BSUM_COUNT`` > 0) in index order
  with ``bs_last`` on the last,

and then reports stopped, once every sum has been taken from the queue and
the Hermitian unit is idle. The flush sends one sum every 4 cycles while the
queue has room. If the safety controller never takes the sums,
the checker stays in the stopping state. ``trip`` is high from the stop
request on.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
   * - ``clk``
     - port ``clk``, at the south-west corner
     - 7.272 ns (137.5 MHz)
   * - ``axi_clk``
     - ``clock_divider``, a clock gate on ``clk`` enabled by
       ``axi_clk_en``
     - 14.544 ns, rising edges on ``clk`` rising edges

These are the periods of the specification's grade. The 150 MHz grade runs
``clk`` at 6.666 ns and ``axi_clk`` at 13.332 ns (section Speed grades).

The chip's clock generator drives ``axi_clk_en`` high in every other ``clk``
cycle, from the divider that clocks the AXI4-Lite master. ``axi_clk`` thus
has the master's phase and keeps it through every reset. Paths between
``clk`` and ``axi_clk`` are synchronous and timed as such.

Each reset is asserted and released synchronously by a two-stage
``reset_sync``, so that every register of a domain enters and leaves reset
at one edge, and a register that crosses into the other domain never
changes at an untimed moment. Both synchronizers run on ``axi_clk``. The
core's registers run on ``clk``, but every ``axi_clk`` edge is a ``clk``
edge, so they still enter and leave reset together, and the path from the
core reset to the AXI4-Lite ready outputs gets a whole ``axi_clk`` period.
The core reset therefore needs ``axi_clk_en`` to toggle, as it always does.
Only the ``trip`` register is also set directly by ``rst_n``, so that the
pin rises without a clock.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum low time
     - What it does alone
   * - ``rst_n``
     - 6 ``clk`` cycles (3 ``axi_clk`` cycles)
     - Clears the core on ``clk``: input unit, channels, comparator causes
       (cleared, with ``trip`` held high through reset), block sums, registers to their
       defaults, and starts the memory clear. ``trip`` rises at once. A host
       transfer waiting on the core ends with SLVERR and changes nothing.
       No new transfer is accepted until the core reset has ended.
   * - ``s_axi_aresetn``
     - 4 ``clk`` cycles (2 ``axi_clk`` cycles)
     - Clears the AXI4-Lite slave. A write whose address and data were both
       accepted before the reset is carried out by the core, but its
       response is not given. The core keeps running and checking.

At its minimum length ``rst_n`` lets the core reset act at least one ``clk``
cycle before the pin releases the ``trip`` register's set, so ``trip`` stays
high.

The trip output is fail-safe. Each cause sets its own sticky bit in
``TRIP_CAUSE``. The host clears a bit by writing 1 to it, which acts as a
pulse of exactly one ``clk`` cycle. A cause present in the cycle of its
clear stays set. ``trip`` is the OR of the sticky bits, of reset and of the
stopping or stopped state. In test mode the pin is forced high (``trip``
register OR ``test_mode``). After test mode both resets are required.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk`` period
   * - ``func``
     - 0
     - 0
     - 7.272 ns (6.666 ns at 150 MHz)
   * - ``shift``
     - 1
     - 1
     - 40 ns (25 MHz) in both grades
   * - ``capture``
     - 0
     - 1
     - 7.272 ns (6.666 ns at 150 MHz)

In test mode the reset synchronizers are bypassed by the reset ports. Every
flip-flop is a scan flip-flop, and every clock gate is ``sg13g2_slgcp_1``
with its test enable on ``scan_en``. Registers with a common enable are
clock-gated (input capture, Hermitian unit, each channel's pipeline,
configuration, block-sum unit). Revision 2.1 gates as well the memories'
capture registers, each channel's copies of ``RESULT_SHIFT`` and its
saturation mask (clocked when ``RESULT_SHIFT`` differs from them), the
vector and block counts, the AXI4-Lite read data, the memory read data and
the block-sum addend, for power (``doc/design_review.rst``, C2).

Speed grades
------------

The block is specified at 137.5 MHz. Revision 2.2 signs off the same layout
at a second grade of 150 MHz as well. The RTL is the same, so every
latency in this document is counted in ``clk`` cycles and holds unchanged
at either grade: 512 cycles a vector, S = max(L + 40, S_prev + 512), the
trip latency and the memory clear. What changes with the grade is time per
cycle.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - ``axi_clk``
     - Vector rate at a 550-cycle spacing
     - Spacing for 250 kS/s
   * - 137.5 MHz
     - 7.272 ns
     - 14.544 ns
     - 250 kS/s
     - 550 cycles
   * - 150 MHz
     - 6.666 ns
     - 13.332 ns
     - 272.7 kS/s
     - 600 cycles

At 150 MHz the block takes a demodulator that sends a vector every 550
cycles, which is 272.7 kS/s, with the register defaults (``MIN_SPACING``
540, ``MAX_SPACING`` 560). A demodulator that keeps 250 kS/s sends a
vector every 600 cycles at that clock, and the host must then program the
spacing window round 600 cycles, since the defaults would raise the
missed cause. Either spacing leaves the pipeline its 512 cycles.

The locked testbench's ``FIGURE ksps`` converts its vector count at
137.5 MHz whatever clock it runs, so it reads 250 at either grade. A
grade's vector rate follows from the cycles between vectors and the grade's
period: 550 cycles of 6.666 ns are 3.666 us, or 272.7 kS/s.

Six-memory derivative
---------------------

The level ``sar_checker_m6`` is a cost-down part with the function of
revision 2.1. Channel A's matrices and channel B's eigenvectors are each held
in one RM_IHPSG13_1P_512x64_c2_bm_bist instead of two 256x64 macros. The top
module is still ``sar_checker``, with the same ports, register map and
``ID`` (0x5A4C0200), and every latency in this document holds for it except
the length of the memory clear. The chip holds one checker, so it takes
either part, and the two are told apart by their level name and views.

``design_m6.json`` builds the derivative from the files of ``sar_checker``
with ``rtl/m6/sar_checker.sv``, ``rtl/m6/mem_access.sv`` and
``rtl/m6/sram_512x64.sv`` in place of the top, ``mem_access`` and
``sram_256x64``. No file of ``sar_checker`` is changed, so it compiles
exactly as released.

Memories of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 24 22 38

   * - Instance
     - Macro
     - Contents
     - Word layout
   * - ``u_mat_a``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - channel A's folded coefficients, points 0 to 31
     - word 16p + s, field f holds c(4s + f)
   * - ``u_eig_b``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - channel B's eigenvectors, points 0 to 31
     - word 16p + s, fields as in ``u_eig_b0``
   * - ``u_prod0``, ``u_prod1``, ``u_wlim``, ``u_bsum``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - as in section Memories
     - as in section Memories

Each channel reads its macro at the 9-bit address {p, s}, which is word
16p + s. The host windows of :doc:`interface` are unchanged. The two matrix
windows (0x0000 to 0x0FFF) reach ``u_mat_a`` and the two eigenvector
windows (0x1000 to 0x1FFF) reach ``u_eig_b``, with word n at byte address
8n, so index n (0 to 511) of channel A's image is the address in
``u_mat_a``, and likewise for channel B. A host access reaches the same
word of the image as in ``sar_checker``.

Each channel's word is its macro's capture register, with no read-select
multiplexer after it. The word is held at zero outside the cycle after its
read. A flag registered from the channel's read, and copied once for each
byte (``u_mem_access.mat_valid_copy`` and ``eig_valid_copy``), is ANDed
with the capture register. In ``sar_checker`` the read-select multiplexer
stood between the capture registers and the channel, and the flags take its
place. They keep the channel's operands still between reads, and they keep
every capture register within the limit of 32 loads, since channel B's 40
product inputs would otherwise hang on ``u_eig_b``'s capture registers (up
to 42 loads). Each memory's read-data outputs stay on two-pin nets to their
capture registers.

The channels use the word only in the cycle after a read, and host reads
take the capture register itself, not the channel's word. The flags are
therefore not visible at any port, in any register or in any latency. The
reads, the captures and the pipeline of section Vector start and the
pipeline keep their edges, and the trip latency stays 8 cycles. The
sequencer is that of ``sar_checker``. Its copies of the matrix and
eigenvector read selects have no load in the derivative, and synthesis
removes their 16 registers. The flags add 18 registers (two flags and 16
copies).

Memory clear of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the core reset the clear writes all-zero words to ``u_mat_a`` and
``u_eig_b`` at addresses 0 to 511, one a cycle, and to ``u_wlim`` in the
first 64 of those cycles. It takes 512 cycles. Let E be the edge at which
the synchronized core reset ends. Clear cycle c lies between edges E + c
and E + c + 1, and ``STATUS`` bit 2 (memory clear busy) reads 1 in cycles 0
to 511 and 0 from cycle 512.

At the ports this is the only change. A start in the clear is refused as in
the ``CTRL`` table, and a host memory access offered during the clear waits
until it has finished and then takes effect, as in ``sar_checker``, so such
an access waits up to 256 cycles longer.

Grade of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The derivative has one speed grade, 137.5 MHz (``clk`` 7.272 ns,
``axi_clk`` 14.544 ns), and is built and signed off at it alone. The
512x64 macro's read access at the slow corner is 6.42 to 6.56 ns in the
kit's Liberty, against 5.15 to 5.29 ns for the 256x64. The read data is
captured at the macro's pin edge with no logic before the register, as in
revision 2.1. With 5% OCV, 220 ps of setup uncertainty and the capture
register's setup, the read path keeps about +0.2 ns at 7.272 ns with
balanced clocks and fails by about 0.4 ns at 6.666 ns, so the derivative has
no 150 MHz grade.

Departures from the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``sar_checker``
     - ``sar_checker_m6``
   * - Memories (requirement 5)
     - four RM_IHPSG13_1P_256x64_c2_bm_bist and four
       RM_IHPSG13_1P_64x64_c2_bm_bist, 574,679 um2
     - two RM_IHPSG13_1P_512x64_c2_bm_bist and four
       RM_IHPSG13_1P_64x64_c2_bm_bist, 502,161 um2
   * - Memory clear after the core reset
     - 256 cycles
     - 512 cycles
   * - Die
     - 1709.76 x 1220.94 um (2.0875 mm2)
     - from its own synthesis at 53% and 1.4:1, held between 1.91 and
       1.97 mm2

The outline is sized as for ``sar_checker``. The synthesis of the release
candidate at 7.272 ns (run rebuild-m6-3.0b) counts 3,376 flip-flops and
490,111 um2 of standard cells with scan flip-flops, which with the macros
give a core of 1618.56 x 1156.68 um and a die of 1640.64 x 1171.80 um
(1.9225 mm2). Its pins keep the edges of requirement 10 but are placed anew
by interface, so the derivative's layout is not a drop-in for that of
``sar_checker``.

Copied RTL files
~~~~~~~~~~~~~~~~

``rtl/m6/sar_checker.sv`` and ``rtl/m6/mem_access.sv`` are copies of
``rtl/sar_checker.sv`` and ``rtl/mem_access.sv`` in which only the
coefficient memories and the paths to them differ. ``rtl/m6/sram_512x64.sv``
is a copy of ``rtl/sram_256x64.sv`` that differs in its title, module name,
address width and macro. The parts that differ
are listed below in file order, under their names in
``scripts/top_copies.csv``. That listing finds each part in both files by
anchor lines, not by line numbers, and gives the reason for it. Every line
outside the parts must stay equal in both copies, so a later change there
is made in both. A change that has to differ goes into a part, and the
listing and this table are updated with its reason.

``make copies-check``, which ``make test`` runs, cuts the parts out of each
pair and fails on any other difference, printing the differing lines. It
also fails when a file is missing, when an anchor is missing or matches
more than once, when a part is empty, when two parts overlap, and when a
listed part has become equal in both files, since the listing would then
hide lines that must be compared. The lines outside the parts are compared
as one sequence, so a part's place within it is not checked.

.. list-table:: ``rtl/m6/sar_checker.sv`` against ``rtl/sar_checker.sv``
   :header-rows: 1
   :widths: 18 24 24 34

   * - Part
     - ``sar_checker``
     - Derivative
     - Reason
   * - title
     - first line names the block
     - names the 512x64 memory of each channel as well
     - both files hold the module ``sar_checker`` (:doc:`design_review`, D6)
   * - sequencer select nets
     - ``eig_select`` and ``mat_select`` declared
     - a comment that they have no load
     - the sequencer is that of ``sar_checker``, and with one macro for
       each channel its matrix and eigenvector selects have no load
       (section Memories of the derivative, :doc:`design_review`, C3)
   * - sequencer select ports
     - ``eig_select`` and ``mat_select`` connected
     - left open
     - as for the select nets
   * - memory nets
     - the masks of five macros, ports of ``u_mat_a0``, ``u_mat_a1``,
       ``u_eig_b0`` and ``u_eig_b1``
     - the masks of three macros, ports of ``u_mat_a`` and ``u_eig_b`` with
       9-bit addresses
     - two 512x64 macros in place of four 256x64 (section Memories of the
       derivative, :doc:`design_review`, C3 and D1)
   * - mem_access select ports
     - ``herm_buffer``, ``mat_select``, ``eig_select``
     - ``herm_buffer``
     - the selects no longer enter ``mem_access``. The ``herm_buffer``
       line is the part's anchor in both files.
   * - mem_access macro ports
     - ports of four coefficient macros
     - ports of two
     - as for the memory nets
   * - coefficient macros
     - four ``sram_256x64``
     - ``u_mat_a`` and ``u_eig_b``, each ``sram_512x64``
     - as for the memory nets
   * - u_wlim mask
     - ``host_write_half[4]``
     - ``host_write_half[2]``
     - the host-loaded macros are numbered 0 ``u_mat_a``, 1 ``u_eig_b``,
       2 ``u_wlim``

.. list-table:: ``rtl/m6/mem_access.sv`` against ``rtl/mem_access.sv``
   :header-rows: 1
   :widths: 18 24 24 34

   * - Part
     - ``sar_checker``
     - Derivative
     - Reason
   * - target numbering
     - comment: targets 0 to 4 are five macros
     - comment: targets 0 and 1 are ``u_mat_a``, 2 and 3 ``u_eig_b``
     - the host windows are unchanged (section Memories of the derivative)
   * - core read comment
     - none
     - ``mat_read`` bits named by half of the points
     - the read enable of points 16 to 31 becomes the top address bit
       (section Memories of the derivative)
   * - select inputs
     - ``mat_select``, ``eig_select``, ``prod_select``
     - ``prod_select``
     - as for the sequencer select nets (:doc:`design_review`, C3)
   * - host write comment
     - five host-loaded macros
     - three
     - one macro for each channel (:doc:`design_review`, C3)
   * - mask output
     - the masks of five macros
     - of three
     - as for the host write comment
   * - macro ports
     - four coefficient macros with 8-bit addresses
     - two with 9-bit addresses
     - :doc:`design_review`, C3 and D1
   * - clear and host control
     - clear of 256 words, five one-hot targets, 8-bit host address
     - clear of 512 words, three targets from ``mem_target[2:1]``, host
       address ``{mem_target[0], mem_word}``
     - section Memory clear of the derivative and section Memories of the
       derivative (host windows), :doc:`design_review`, D4
   * - mask copies, mask copy reset loop, mask copy load loop, mask
       output loop
     - five sets
     - three
     - one set of four mask registers, two for each half, for each
       host-loaded macro
   * - target register, target load, host read select
     - 3-bit target, four coefficient words to choose from
     - 2-bit target from ``mem_target[2:1]``, two words
     - as for the clear and host control
   * - macro port multiplexers
     - core address ``mat_addr`` or ``eig_addr`` for each of four macros
     - 9-bit core address ``{mat_read[1], mat_addr}`` and likewise for
       ``eig_addr``, one macro for each channel
     - each channel reads its macro at {p, s} (section Memories of the
       derivative)
   * - channel words
     - read-select multiplexer for each byte
     - capture register ANDed with a registered read flag, copied for each
       byte
     - section Memories of the derivative (the flags), :doc:`design_review`,
       C3 and D3 (the read multiplexers removed)

SAR cross-checker interface
===========================

``sar_checker`` has four neighbours. The RF demodulator sends current
vectors on the west edge, the amplifier's blanking logic and the safety
controller take ``trip`` and the block sums on the east edge, and the host
loads coefficients and controls the checker over AXI4-Lite on the south edge.
This note gives what is seen at those ports, registers and memory windows,
fully enough to verify the block from. Formats, arithmetic and the pipeline
are in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 14 42

   * - Port
     - Direction
     - Edge
     - Clock
     - Function
   * - ``clk``
     - in
     - west, south end
     -
     - core clock, 137.5 MHz
   * - ``rst_n``
     - in
     - south
     - asynchronous
     - core reset, active low
   * - ``axi_clk_en``
     - in
     - south
     - ``clk``
     - high in every other ``clk`` cycle, which gives ``axi_clk`` its
       phase
   * - ``dm_valid``
     - in
     - west
     - ``clk``
     - beat valid
   * - ``dm_last``
     - in
     - west
     - ``clk``
     - last beat of a vector (channel 7)
   * - ``dm_channel[2:0]``
     - in
     - west
     - ``clk``
     - transmit channel of the beat
   * - ``dm_fwd_i[11:0]``, ``dm_fwd_q[11:0]``
     - in
     - west
     - ``clk``
     - forward sample, two's complement
   * - ``dm_rfl_i[11:0]``, ``dm_rfl_q[11:0]``
     - in
     - west
     - ``clk``
     - reflected sample, two's complement
   * - ``trip``
     - out
     - east
     - ``clk``
     - amplifier blanking request, high is safe
   * - ``bs_valid``
     - out
     - east
     - ``clk``
     - block sum offered
   * - ``bs_ready``
     - in
     - east
     - ``clk``
     - safety controller takes the sum
   * - ``bs_data[63:0]``
     - out
     - east
     - ``clk``
     - the stored sum word, four fields with parity
   * - ``bs_index[5:0]``
     - out
     - east
     - ``clk``
     - 2p + ch: point p in bits 5:1, channel in bit 0 (0 is A)
   * - ``bs_last``
     - out
     - east
     - ``clk``
     - last sum of a block or of a flush (index 63)
   * - ``s_axi_aresetn``
     - in
     - south
     - asynchronous
     - AXI4-Lite reset, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``
     - in, out, in
     - south
     - ``axi_clk``
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - south
     - ``axi_clk``
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - south
     - ``axi_clk``
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``
     - in, out, in
     - south
     - ``axi_clk``
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
       ``s_axi_rresp[1:0]``
     - out, in, out, out
     - south
     - ``axi_clk``
     - read data
   * - ``scan_en``, ``test_mode``
     - in
     - south
     - static in a mode
     - scan shift enable, test mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - south
     - ``clk``
     - eight scan chains (``scan_out`` is low in the RTL until the chains
       are stitched)

Demodulator port
----------------

The demodulator has no ready signal, and a beat is taken whenever
``dm_valid`` is high at a ``clk`` edge. Framing, spacing and missed-vector
rules are in the specification, section Input unit. Beats are ignored while
the checker is stopped, stopping, or in core reset.

Block-sum port
--------------

A sum is transferred at each ``clk`` edge at which ``bs_valid`` and
``bs_ready`` are both high. ``bs_valid`` stays high, with ``bs_data``,
``bs_index`` and ``bs_last`` unchanged, until the sum is taken. Sums leave in
index order 0 to 63 for each block, with ``bs_last`` on index 63.

At the last vector of a block the two sums of point p enter a four-entry
queue together, at one edge every 16 cycles. A pair enters only if the queue
has two free entries after that edge's transfer. Otherwise the block-sum
overrun cause is set and the pair is dropped. From an empty queue,
``bs_ready`` may stay low for up to 30 consecutive cycles, counted from the
first cycle in which ``bs_valid`` is high, without a loss, and 31 cycles
overrun. In general no sum is lost if ``bs_ready`` is high in at least two of
every 16 consecutive cycles while sums are waiting.

The flush on stop waits for free entries, so it never overruns.
``bs_valid`` is low during the core reset.

AXI4-Lite port
--------------

The slave serves one transfer at a time. Addresses are byte addresses, and
bits 1:0 are ignored. A write must have ``s_axi_wstrb`` = 1111, and any
other strobe ends with SLVERR and changes nothing. AW and W may arrive in
either order or together. When a write and a read are both offered to an
idle slave, the write is served first, and the read is accepted after the
write response has been taken.

Responses are OKAY (00) or SLVERR (10). An address outside the map ends with
SLVERR, and a read of it returns 0.

While ``s_axi_aresetn`` is asserted, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are all low. While
the core reset is asserted, the three ready outputs are low. A response that
was already offered when the core reset came stays offered until it is
taken, as AXI requires. A transfer still waiting on the core gets SLVERR,
offered once the core reset has ended. The AXI4-Lite
protection signals are not ports, and every access is treated alike.

Each reset acts through its two-stage synchronizer on ``axi_clk``, so it
takes effect at the second or third ``axi_clk`` edge after the port falls,
and ends at the second or third edge after it rises. The same lag applies to
``bs_valid`` and to every other output that is low during a reset. "While a reset is asserted" and "after a reset ends" refer to
that synchronized reset. A transfer offered in the first cycle after the
port rises waits, with its ready low, until the reset has ended inside.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Address
     - Window
     - Contents
   * - 0x0000 to 0x07FF
     - ``u_mat_a0``
     - word n at 0x0000 + 8n, bits 31:0 at +0 and bits 63:32 at +4
   * - 0x0800 to 0x0FFF
     - ``u_mat_a1``
     - as above
   * - 0x1000 to 0x17FF
     - ``u_eig_b0``
     - as above
   * - 0x1800 to 0x1FFF
     - ``u_eig_b1``
     - as above
   * - 0x2000 to 0x21FF
     - ``u_wlim``
     - as above, 64 words
   * - 0x3000 to 0x302F
     - registers
     - below

In the derivative (:doc:`specification`, section Six-memory derivative)
the windows keep these host addresses. ``u_mat_a0`` and ``u_mat_a1`` are the
two halves of ``u_mat_a``, addresses 0 to 255 and 256 to 511, and
``u_eig_b0`` and ``u_eig_b1`` those of ``u_eig_b``. Word n of window
``u_mat_a1`` is therefore address 256 + n of ``u_mat_a``.

Memory windows are read and written only while the checker is stopped. An
access while the checker runs or is stopping ends with SLVERR, changes
nothing and reads 0. An access during the memory clear after the core reset
is held until the clear has finished, then carried out, and answered within
8 ``clk`` cycles of the clear's end.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x3000
     - ``ID``
     - RO
     - 0x5A4C0200
     - block identifier: bits 31:16 0x5A4C, bits 15:0 the revision of this
       interface (0x0200 for 2.0), which later revisions and the derivative
       keep
   * - 0x3004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN`` (1 starts, 0 stops)
   * - 0x3008
     - ``STATUS``
     - RO
     - 0x6
     - bit 0 running, bit 1 stopped, bit 2 memory clear busy, bit 3
       stopping
   * - 0x300C
     - ``TRIP_CAUSE``
     - W1C
     - 0
     - bit 0 limit, 1 mismatch, 2 parity, 3 missed vector, 4 early vector,
       5 malformed vector, 6 sequence, 7 block-sum overrun
   * - 0x3010
     - ``RESULT_SHIFT``
     - config
     - 0
     - bits 4:0
   * - 0x3014
     - ``TOL_ABS``
     - config
     - 0
     - bits 23:0
   * - 0x3018
     - ``TOL_REL``
     - config
     - 0
     - bits 15:0, fraction of 2^16
   * - 0x301C
     - ``MIN_SPACING``
     - config
     - 540
     - bits 15:0, cycles
   * - 0x3020
     - ``MAX_SPACING``
     - config
     - 560
     - bits 15:0, cycles
   * - 0x3024
     - ``BLOCK_LENGTH``
     - config
     - 1000
     - bits 15:0, vectors (0 acts as 1)
   * - 0x3028
     - ``BSUM_COUNT``
     - RO
     - 0
     - bits 15:0, vectors in the current block
   * - 0x302C
     - ``VECTOR_COUNT``
     - RO
     - 0
     - vectors started since the run began, 32 bits

Bits that are not listed read 0 and are ignored on write. A write to a
read-only register ends with OKAY and changes nothing. ``CTRL`` reads 1
while ``STATUS`` bit 0 (running) is set, and 0 otherwise, stopping included.
The spacing checks
use ``MIN_SPACING`` and ``MAX_SPACING`` as written, so a ``MIN_SPACING`` above
``MAX_SPACING`` makes every vector early or missed. The missed-vector timer
runs only while the checker runs, not while it stops. ``BSUM_COUNT`` counts
the vectors of the current block whose sums have been written. It steps at
edge R(31) + 15 of each vector, and returns to 0 there for the vector that
completes a block. ``STATUS`` bit 1
reads 1 after reset, while the clear runs, and ``STATUS`` bit 2 reads 1 until
the clear has finished.

A config register can be written only while the checker is stopped. A write
while it runs or is stopping ends with SLVERR and changes nothing, so the
scale, tolerance, spacing and block length stay fixed for a run.

``CTRL`` writes:

.. list-table::
   :header-rows: 1

   * - Write
     - State
     - Outcome
     - Response
   * - ``RUN`` = 1
     - stopped, clear finished, ``TRIP_CAUSE`` = 0
     - run starts
     - OKAY
   * - ``RUN`` = 1
     - stopped, clear finished, any ``TRIP_CAUSE`` bit set
     - no change
     - SLVERR
   * - ``RUN`` = 1
     - running, with or without a cause set
     - no change
     - OKAY
   * - ``RUN`` = 1
     - stopping, or clear busy
     - no change
     - SLVERR
   * - ``RUN`` = 0
     - running
     - stop requested
     - OKAY
   * - ``RUN`` = 0
     - stopping or stopped
     - no change
     - OKAY

A start over a latched trip is refused: the host must clear every latched
cause, by writing 1 to each set bit of ``TRIP_CAUSE``, before a new run. The
refused write changes nothing: ``STATUS``, ``TRIP_CAUSE``, the counters,
``trip`` and every other output stay as they were, and no vector is taken.
The refusal reads ``TRIP_CAUSE`` as it stands in the cycle in which the
write is decided (see Where requests meet). ``trip`` behaves as before.

``TRIP_CAUSE`` can be cleared at any time. ``BSUM_COUNT`` and
``VECTOR_COUNT`` keep their values when the checker stops, and restart at 0
when a run starts.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Host memory access against channel reads
     - cannot meet, because host memory accesses are refused with SLVERR
       while the checker runs or is stopping
   * - Host memory access during the clear
     - held until the clear has finished, then carried out, and answered
       within 8 ``clk`` cycles of the clear's end
   * - Clear of a cause against a new cause of that kind in the same cycle
     - the bit stays set
   * - Clear of one cause against another cause in the same cycle
     - the first is cleared, the second set
   * - AXI read and write offered together
     - write first, then read
   * - Two writes to the same register
     - carried out in the order of their responses
   * - Register access against a run start, a refusal or a clear
     - A register access is decided at the ``clk`` edge after the
       ``axi_clk`` edge of its last handshake (AW and W, or AR), and its
       response is offered from the next ``axi_clk`` edge. A write with a
       strobe other than 1111 never reaches the core, and its SLVERR is
       offered from the edge of its last handshake.
   * - Config write against a run start
     - one transfer at a time, so a config write before the start takes
       effect and one after it ends with SLVERR
   * - Cause clear against a run start
     - one transfer at a time. A ``TRIP_CAUSE`` write has cleared its bits
       before the next transfer is decided, so a clear of every set bit
       followed at once by ``RUN`` = 1 starts a run (OKAY). A start before
       the clear, or after a clear that left a bit set, ends with SLVERR.
   * - A cause set in the cycle in which a ``RUN`` = 1 write is decided
     - The start is decided on the causes latched before that cycle's
       clock edge. With none latched the run starts (OKAY), and the new
       cause latches at the same edge: the checker runs with that cause
       set and ``trip`` stays high, as for a cause set in the first cycle
       of a run. In operation the two do not meet, since every cause comes
       from the input unit, the channels, the comparator or the block-sum
       queue, and all of them are idle while the checker is stopped; only a
       fault can set a cause then.
   * - A cause set while running against ``RUN`` = 1
     - no change, OKAY, as in the ``CTRL`` table
   * - Stop against a vector in flight
     - A started vector completes. A vector not yet started is discarded.
   * - Block-sum back-pressure
     - As given under Block-sum port. Past the bound, overrun trips.
   * - Two sums of one point
     - A (index 2p) before B (index 2p + 1)
   * - ``rst_n`` during a host transfer
     - A transfer waiting on the core ends with SLVERR and changes nothing.
       A write of which only the address or only the data had been taken
       when the core reset acts ends with SLVERR once the rest has been
       taken, and changes nothing. A transfer that has been answered stands,
       but the core reset then returns registers to their defaults and
       clears the memories.
   * - ``s_axi_aresetn`` during a host transfer
     - A write whose address and data were both accepted is carried out,
       without a response. A read is dropped.
   * - ``rst_n`` during a block-sum transfer
     - ``bs_valid`` falls with the core reset, and the sums in the queue are
       lost
   * - Any access in the first cycle after a reset
     - Register accesses are served at once, as if offered in the first
       cycle after the reset ends. Memory accesses wait for the clear after
       a core reset.

Verification
============

``sar_checker`` is verified against a bit-exact reference model and a
self-checking testbench, both written from :doc:`specification` and
:doc:`interface` without reference to the RTL. The model computes both
channels, the comparator and the block sums in integer arithmetic and writes
the test cases. The testbench drives the block through its ports only and
compares every result, block sum, trip cause and trip time with the model or
with the rules of the interface.

The checkout holds the frozen design of release 1.1: ``rtl/``, ``tb/``,
``model/``, ``tests/cases/`` and ``design.json`` are that release's, with
ten directed runs and ``random`` at seeds 1 and 2. Release 1.2's change C1
adds to the model, the testbench and the cases as patches
(``eco/rev2_model.patch``, ``eco/rev2_tb.patch``, ``eco/rev2_cases.patch``,
beside ``eco/rev2_rtl.patch``), which ``make eco-copy`` applies to a copy in
``build/eco_rev2``. This document describes the patched testbench and model,
the released ones, unless it names release 1.1. Both are run on every
landing: ``make test`` runs the frozen design's model check, cases, bench,
mutants and fault bench, and ``make eco-bench`` (part of ``make test``) the
same for the copy, the bench through ``signoff/sar_checker_rev2.toml``.

Reference model
---------------

``model/sar_model.py`` holds the arithmetic of the specification (rounding,
Hermitian values, both channels, shift and saturation, the comparator, stored
fields with odd parity and block sums) and the outcome and response of each
``CTRL`` write, from the checker state, the memory clear and the causes
latched before the deciding edge. ``python3 model/gen_cases.py`` writes
the cases below from fixed seeds. Each point is made from one rank-4 source:
random complex unit eigenvectors, orthonormalised, and four weights. Channel
B's image takes the eigenvectors at 2^14 scale, and channel A's folded matrix
is computed from the same integers, so the two channels differ by rounding
only.

The tolerance of the workload is set from the model: ``TOL_ABS`` is four times
the largest channel difference seen over the 48 workload vectors (15,952 at a
``RESULT_SHIFT`` of 4), and ``TOL_REL`` is 328 (0.5%).

``python3 model/check_model.py`` checks the model against the figures of the
specification and regenerates the cases into a scratch folder to show that
the committed files match a fresh run. It also holds the rows of the ``CTRL``
table of :doc:`interface` as typed from it, and checks that each of 80 writes
(``RUN`` 0 and 1, four checker states, no cause, each cause alone and all
eight) matches exactly one row and that the model gives that row's outcome
and response.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case file
     - Contents
   * - ``workload/image.hex``
     - 1,088 words of 64 bits: ``u_mat_a0``, ``u_mat_a1``, ``u_eig_b0`` and
       ``u_eig_b1`` (256 words each), then ``u_wlim`` (64 words). Word n is
       written at byte address 8n.
   * - ``workload/vectors.hex``
     - eight beats a vector, channel 0 first, each beat
       {``fwd_i``, ``fwd_q``, ``rfl_i``, ``rfl_q``} of 12 bits. Vectors 0 to
       4 are at full scale (u = +-4095), 5 and 6 lie along an eigenvector at
       full scale.
   * - ``workload/streams.hex``
     - the 64 ``bs_data`` words of each vector with ``BLOCK_LENGTH`` 1, in
       index order
   * - ``workload/bsums.hex``
     - the block sums of vectors 24 to 27, 28 to 31, 32 and 33 (a flushed
       partial block) and 34 to 37
   * - ``trip/*.hex``
     - 32 points with well separated dominant directions, each limit equal to
       its point's result for its own vector (and one below it in
       ``limits_trip.hex``), a saturating vector, and the expected cause and
       first tripping point of each vector
   * - ``faults/*.hex``
     - a rank-5 image, an image with accumulators near 2^32 and below zero,
       and 22 steps of image, vector, ``RESULT_SHIFT``, ``TOL_ABS`` and
       ``TOL_REL`` with their block sums and causes
   * - ``run_control/ctrl.hex``
     - the 14 ``CTRL`` writes that the ports can set up (``RUN`` 0 and 1
       while clearing, stopped, running and stopping, the last three with and
       without a cause), with the model's outcome and response
   * - ``*/config.hex``
     - shift, tolerances and counts of the case

Every generated file starts with a comment line that names its generator.

Testbench
---------

``tb/sar_checker_tb.sv`` is the top ``sar_checker_tb``. It builds with
Verilator 5 (``--binary --timing``) and runs in the team simulator. The
clock period comes from ``+period_ns``, and ``axi_clk_en`` is high in every
other cycle throughout, resets included. The demodulator beats, the AXI
master's outputs and ``bs_ready`` change 1 ns after the rising edge, as
registered outputs would. The AXI master acts on ``axi_clk`` edges only, and
all transfers go through one master process. In test mode the bench can hold
``clk`` low, as a tester does while it pulses a reset.

Monitors run in every test:

- ``trip`` is never unknown after the first reset, is high while ``rst_n`` is
  low (it must rise without a clock edge) and while ``test_mode`` is high
- ``bs_valid`` holds its sum unchanged until it is taken and is low from the
  fourth cycle of a core reset
- from the fifth cycle of either reset, no AXI ready is high and no new
  response is offered, and the AXI reset leaves no response valid

A run prints ``BENCH PASS`` as its last line only when every check passed,
and otherwise ``BENCH FAIL`` and an ``$error``. A watchdog ends a run after
8 ms of simulated time. The sign-off allows at most twelve runs, so both
seeds of ``random`` are made in one run. The twelve runs took 3.1 s together
in Verilator in the sign-off run under Surviving mutants.

.. list-table::
   :header-rows: 1
   :widths: 12 14 54 20

   * - Case
     - Run
     - What is checked
     - Status
   * - R1, R12
     - ``workload``
     - 24 vectors at the 550-cycle spacing, every block sum bit-exact, no
       trip. Each vector's first sum leaves a fixed 32 cycles after
       S = L + 40, and point p's pair 16p cycles after point 0's. Blocks of
       four, a flushed partial block, a fresh block after it. Six vectors
       500 cycles apart start at S = max(L + 40, S_prev + 512), measured from
       the same sum offset.
     - passes
   * - throughput
     - ``workload``
     - ``FIGURE ksps`` from the intervals of the streamed results, converted
       at 137.5 MHz, and ``FIGURE vector_cycles`` from the start-to-start
       interval of queued vectors
     - 250.0 and 512
   * - R11, R16
     - ``trip``
     - each limit equal to its result does not trip. With each limit one
       below, vector p trips at point p alone, and the latency from R(p) to
       the rise of ``trip`` is the same for all 32 points and at most 20
       (``FIGURE trip_latency``). A saturated result trips against the
       largest limit.
     - passes, latency 8
   * - R13, R16
     - ``fullscale``
     - full-scale currents bit-exact, accumulators near 2^32 and below zero at
       shifts 8, 9, 10 and 31, saturation of both channels at the largest
       limit
     - passes
   * - R3, R15
     - ``causes``
     - a rank-5 point trips as a mismatch at its point. Tolerance boundaries
       from the model (``TOL_ABS`` at the largest difference and one below,
       the smallest ``TOL_REL`` that passes and one below), shifts from 0 to
       31. A word never loaded after the clear trips on parity, as does a bad
       parity bit in each field of each memory, the limit's spare fields
       included.
     - passes
   * - R5
     - ``causes``
     - a malformed beat in each cycle from 14 before to 18 after the clear of
       its own cause: exactly one offset keeps the cause with no low cycle of
       ``trip``, earlier ones clear it, and later ones leave ``trip`` low for
       exactly the offset. An early vector against the clear of the
       malformed cause, 6 cycles either side, always stays.
     - passes
   * - R7, R26
     - ``spacing``
     - the run started in each cycle of a vector, 12 cycles before to 12 after
       the write is taken. Spacings of 550, 549, 551, 540 (``MIN_SPACING``),
       539, 560 (``MAX_SPACING``), 561, 8 and 500. A first beat one cycle
       before S or at S is early, and one after it is taken. A malformed
       vector's first beat sets the spacing reference. Framing faults (wrong
       channel, ``dm_last`` on channel 3 or missing on 7, a gap, a lone beat,
       a vector restarted at its fourth beat, an early vector without
       ``dm_last``) and stray beats after a malformed vector. 41 vectors 500
       cycles apart, of which the 40th is early. Missed vectors from the run
       start and from each expiry, and none while stopped. Every accepted
       vector is checked bit for bit.
     - passes
   * - R8
     - ``backpressure``
     - ``bs_ready`` low for 30 cycles loses nothing and 31 cycles drops point
       2. Four more scripts are checked against a queue model built from the
       interface (pairs enter every 16 cycles, four entries, two free after
       the edge's transfer). ``bs_ready`` high once every 8 cycles at two
       phases and at random with at least 2 in 16 loses nothing.
       ``BLOCK_LENGTH`` 0 acts as 1.
     - passes
   * - R22
     - ``stop``
     - the flush of a partial block waits through 800 cycles of back-pressure
       without overrun, in the stopping state, and the next run starts fresh
       sums. A stop after a
       full block streams nothing more. A stop while a vector waits for the
       channels discards it, ``STATUS`` shows stopping, and beats sent while
       stopping or stopped are ignored.
     - passes
   * - R14
     - ``testmode``
     - ``trip`` high in the cycle ``test_mode`` rises and throughout 200
       cycles of scan shift. In capture mode, a core reset of 8 periods
       pulsed with ``clk`` held low, after each edge from one before to three
       after the edge that takes a malformed beat, returns every register to
       its default and leaves no cause. After both resets the block loads and
       runs three vectors bit-exact. The scan shift simulation of the
       routed netlist keeps ``trip`` high in every shift cycle.
     - passes
   * - R23
     - ``axi``
     - reset values, ``STATUS`` during and after the clear, a memory write
       held by the clear, register masks, strobes other than 1111, addresses
       outside the map, address bits 1:0, writes to read-only registers,
       every memory window, image read back, write and read offered together (the read is taken after the
       write response), AW and W apart, config and memory accesses refused
       while running and stopping, the ``CTRL`` table, ``VECTOR_COUNT`` and
       ``BSUM_COUNT``
     - passes
   * - R4, R21, R25
     - ``resets``
     - each reset alone at 4 cycles and longer in mid-traffic (vectors, sums
       and reads of ``ID`` across it), both together, overlapping, a core
       reset against a cause on its way in, an access in the first cycle
       after each reset (a write to the last word of each memory lands after
       the clear). Each reset asserted in each cycle of a register write, a
       register read and a memory write (offsets -4 to 14), with the outcome
       classes in order, and the AXI reset against ``TRIP_CAUSE`` and config
       writes while a cause is latched.
     - passes
   * - C1
     - ``start_refusal``
     - ``ID`` reads 0x5A4C0002. Each write of ``run_control/ctrl.hex`` in the
       state it names, with the malformed cause where a cause is set, against
       its response, ``STATUS`` and ``TRIP_CAUSE``. Seven causes (limit,
       mismatch, parity, missed, early, malformed, overrun) provoked at the
       ports, one at a time, after one vector of a run that is then stopped.
       The start over each ends with SLVERR. ``STATUS``, ``CTRL``,
       ``TRIP_CAUSE``, ``BSUM_COUNT`` and ``VECTOR_COUNT`` read as before,
       ``trip`` and the block-sum outputs do not change, and two vectors sent
       after it give no sums and no count. After the cause's clear the start
       runs a vector bit-exact. With the malformed and missed causes latched,
       a clear of one and then of the other, each followed in the next
       transfer by a start: SLVERR, then a run. ``RUN`` = 1 while running
       with a cause latched gives OKAY and leaves the counters, the cause and
       the block, whose sums over the write match the model.
     - passes
   * - random start
     - ``random`` (seeds 1 and 2, one run with ``+rounds=2``)
     - 300 to 3,300 cycles of random beats, AXI transfers and ``bs_ready``,
       then both resets at random lengths and offsets. Defaults afterwards
       and a bit-exact run.
     - passes
   * - R6
     - ``tb/fault``
     - see below
     - passes

The status is that of Verilator 5.046, in the sign-off run under Surviving
mutants, and of the team simulator in four states, on the release 1.2 RTL.
``start_refusal`` also passed in the team simulator from two random register
start states and from all ones. The other runs passed from random and
all-ones start states in Verilator, and with 38 more seeds of ``random``, on
the release 1.1 RTL.

The sequence cause cannot be set at the ports, so ``start_refusal`` leaves
it to the fault bench. ``scan_out`` is not watched across a refused start,
because the specification gives it no value in functional mode.

Starts over a latched trip
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 refuses a start while any ``TRIP_CAUSE`` bit is set, so every
directed start in the earlier runs had to be made with no cause latched. A
copy of the testbench that read ``STATUS`` and ``TRIP_CAUSE`` before every
``RUN`` = 1 write of the twelve runs showed that every directed start already
comes with no cause latched (after a clear, a core
reset or a run without a cause), so none needed a clear added. Only the
random traffic of ``random`` starts over a latched cause (seed 2, twice with
the early cause set), and that run checks no response. It now exercises the
refusal, and is left as it is.

On the release 1.1 RTL (``rtl/`` of that release, with this testbench),
``signoff run signoff/sar_checker.toml --only bench`` fails three runs:

- ``axi`` and ``resets``, on ``ID`` alone (0x5A4C0001)
- ``start_refusal``, with 60 misses: ``ID``, the ``CTRL`` row of a start
  while stopped with a cause (OKAY and a run), each of the seven refused
  starts (OKAY, ``STATUS`` and ``CTRL`` running, the counters restarted,
  sums streamed from the vectors sent after it), the starts after the
  clears (``VECTOR_COUNT`` not 0, because the run was already going), and
  the start after a clear that left the missed cause.

The other nine pass there, as does ``RUN`` = 1 while running with a cause.

Fault injection
---------------

``tb/fault/sar_checker_fault_tb.sv`` (top ``sar_checker_fault_tb``) is the one
bench that reaches inside the design. It loads the workload case, starts a
run and, in the second vector, holds one bit of channel B's or channel A's
point counter (``u_sequencer.b_point_count``, ``a_point_count``) at 0 or 1
for the rest of the vector, or flips it for one cycle. Each of the six faults
must set the sequence cause, and a run without a fault must set none. It is
run by the project's make target, not by sign-off. Each fault set the
sequence cause, with mismatch and in four cases limit from the wrong reads
(``TRIP_CAUSE`` 0x42 or 0x43).

After each fault the run is stopped and every cause but the sequence cause is
cleared. A start then ends with SLVERR, and a vector sent after it leaves
``STATUS``, ``TRIP_CAUSE``, ``VECTOR_COUNT`` and ``trip`` as they were. After
the sequence cause is cleared, the next start runs.

The bench also covers the case of a cause set in the cycle in which a
``RUN`` = 1 write is decided, which only a fault can bring about. It finds the
deciding edge from ``u_regs.ctrl_write`` (3 cycles after the write's address
is first valid), and forces the comparator's malformed input
(``u_comparator.malformed``) high for exactly one cycle, in one of three
places:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Forced cycle
     - Response
     - Outcome
   * - one before the deciding cycle, so that the cause is latched at the
       decision
     - SLVERR
     - stopped, ``TRIP_CAUSE`` 0x20, ``trip`` high
   * - the deciding cycle
     - OKAY
     - running, ``TRIP_CAUSE`` 0x20, ``trip`` high throughout
   * - the first cycle of the run
     - OKAY
     - running, ``TRIP_CAUSE`` 0x20, ``trip`` high throughout

A monitor over the whole bench counts every edge at which a ``TRIP_CAUSE``
bit rises after a cycle in which ``STATUS`` read stopped
(``u_regs.stopped``), which the specification rules out in operation. It must
count exactly the two forced cases above. The main testbench cannot hold this
as an assertion, because ``STATUS`` is seen only through reads. To give the
monitor the hardest case, one more run lowers point 31's limit to 0 and
requests the stop while the vector runs. The vector completes, its limit
cause latches, and ``STATUS`` reads stopped only after that. Over the fault
runs, their stops and this run, ``make fault-bench`` counted the two forced
rises and no other.

On the release 1.1 RTL the fault bench fails 20 checks, every one a start
that should have been refused (the six starts over the sequence cause and
the one with the cause forced a cycle early).

Netlist simulations
-------------------

Two short benches run on the routed netlist with the kit's cell models and
no delays, through ``make own-checks``:

- ``tb/scan/sar_checker_scan_tb.sv`` (``scan-check``) shifts zeros through
  the eight chains, then a pseudo-random pattern three chain lengths long,
  and checks that every bit leaves ``scan_out`` exactly one chain length
  later and that ``trip`` stays high throughout. The chain lengths come from
  ``scripts/scan_chains.py``, which walks each chain back from its output
  through the scan-data pins and fails on a flip-flop off every chain or a
  scan enable that does not come from ``scan_en``. On the layout of
  4c1d65a all eight chains are 438 flip-flops long and flush with no
  mismatch. It failed on netlists with two scan connections exchanged, one
  tied low, one left undriven, the AXI clock gate's test enable tied low,
  and ``trip`` driven low.
- ``tb/xprop/sar_checker_xprop_tb.sv`` (``xprop-check``) starts from X,
  applies both resets at their minimum length, and checks that no control
  output is unknown afterwards, on the RTL and on the netlist.

Surviving mutants
-----------------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. Before the held-clock reset was added to the ``testmode`` run,
the twelve runs caught 27 of 30 and all 20 in control logic. For each
survivor, the change at the ports was worked out, and the mutant was applied
to a copy of the RTL and all twelve runs were made on it.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Mutant
     - Change at the ports
     - Status
   * - ``u_input.malformed`` never reset
     - The register still clears at the first ``clk`` edge of a core reset,
       because ``running`` is low by then and the comparator's causes are
       held in reset over that edge. It differs only in a core reset with no
       clock edge, which test mode allows. A pulse with ``clk`` held, one edge
       after a malformed beat, leaves ``TRIP_CAUSE`` at 0x20 after the reset.
     - caught by ``testmode``
   * - clock of input slot 1's clock gate inverted
     - none
     - survives
   * - ``u_eig_b0`` read enabled at every host memory access
     - none
     - survives

The inverted gate clock makes slot 1 load at the falling edge, half a cycle
before the rising edge at which it should load. The slot loads from the beat
register, which changes only at rising edges, so it takes the same value.
Nothing reads slot 1 at the edge at which it is written: the first write of a
vector's slot 1 is at S + 3 at the earliest, one edge after the held vector and
channel B's first operands take the input register at S + 2. Driving the
demodulator ports late in the cycle cannot expose it, because no register
samples those ports at the falling edge. Scan shift or a held-clock reset can
leave a different value in the slot, but every slot is written again before a
vector is accepted. The same inversion on slot 0, which is written at S + 2
when the first beat comes one cycle after S, is caught by ``spacing``.

The extra read enable of ``u_eig_b0`` acts only while the checker is stopped,
because memory accesses are refused otherwise, and channel B does not read
then. It changes the macro's read port and output register only. Channel B
takes ``eig_word`` only with its own word-valid flag, a host read of
``u_eig_b0`` reads the word again, and on a host write the macro writes
through, so the stored word is the same. This is the kind of mutant that
sign-off sets aside as a read that no output uses, but its analysis of this
one did not conclude.

Checks run on copies of the RTL:

- Each of the three mutants by hand, with all twelve runs in Verilator. The
  lost reset fails ``testmode`` only, at offset 1 (``300c reads 00000020,
  expected 00000000``), and fails it the same way in the simulator. The other
  two pass every run.
- A copy of the testbench that folds every output port into a checksum at
  both ``clk`` edges and between them (3.4 million samples over the twelve
  runs). The checksums with either surviving mutant equal those of the RTL in
  every run. With the lost reset only ``testmode`` differs.
- A copy of the testbench that drives the demodulator 0.6 of a period after
  the edge. All twelve runs pass with and without the inverted gate clock.
- Slot 0's gate clock inverted. ``spacing`` fails on a first beat one cycle
  after S (``TRIP_CAUSE 02, expected 00``).

``signoff run signoff/sar_checker.toml --only
lock,design,bench,coverage,mutants`` on the release 1.2 RTL and this
testbench passes every check:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - runs
     - 12, all pass, 3.1 s of simulation together
   * - line coverage
     - 99.3% (885 of 891)
   * - branch coverage
     - 98.8% (327 of 331)
   * - mutants over all modules
     - 28 of 30 caught (93.3%), one more set aside by rule
   * - mutants in control logic
     - 20 of 20 caught

The survivors are the two above. The draw put no mutant on the terms that
release 1.2 added to the run request and the start refusal in the
register file (``eco/rev2_rtl.patch``). Of three further draws (``--seed`` 1 to 3), which also
pass the bars, seed 1 drew ``~cause_latched`` stuck at 1 in the run request,
and ``start_refusal`` caught it. Each mutant of the new terms was also
applied by hand to a copy of the RTL, and all twelve runs and the fault bench
were made on it:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Mutant
     - Runs that fail
     - Fault bench
   * - any latched cause (``|trip_cause``) stuck at 0
     - ``start_refusal``
     - fails
   * - ``~cause_latched`` stuck at 1 in the run request
     - ``start_refusal``
     - fails
   * - ``~cause_latched`` inverted in the run request
     - all twelve
     - fails
   * - ``stopped & cause_latched`` stuck at 0 in the refusal
     - ``start_refusal``
     - fails
   * - ``stopped`` inverted in that term
     - ``start_refusal``
     - fails
   * - ``stopped`` stuck at 1 in that term
     - ``start_refusal``
     - passes
   * - one bit of ``trip_cause`` stuck at 0 in the OR, bits 0 to 5 and 7
     - ``start_refusal``
     - passes, except bit 5
   * - bit 6 (sequence) of ``trip_cause`` stuck at 0 in the OR
     - none
     - fails

The bit 6 mutant changes the ports only once the sequence cause is set,
which needs a fault inside the design, so only the fault bench catches it.
The seeded draws left other survivors outside the change, which are not
analysed here.

In the release layout's sign-off run (signoff-649b240, ``runs/``) the draw
set two mutants aside by rule and drew others in their place. It caught 29
of 30 and 20 of 20 in control logic, and the one survivor is the inverted
gate clock of input slot 1.

Readings of the specification
-----------------------------

Where the documents leave a case open, the testbench takes the reading below.

- A first beat at a spacing of exactly ``MAX_SPACING`` + 1 sets the missed
  cause. Whether that vector is then checked is left open.
- A transfer taken within the first cycles of a core reset, before the
  synchronized reset acts, may be carried out. Its OKAY response then follows
  the reset, and the register reads its default afterwards. A transfer that
  the core has not carried out ends with SLVERR.
- After test mode both resets are applied.
- In test mode the core reset reaches the registers without its
  synchronizer, so a tester can pulse it with the clock held. The testbench
  takes such a pulse, at least 4 ``clk`` periods long, as a core reset like
  any other, after which every register holds its reset value.

Open items
----------

- The testbench measures a trip latency of 8 cycles for limit and mismatch
  causes, the same at every point, as the specification's pipeline table
  derives it. The fault bench checks the sequence cause but not its
  latency.
- Two mutants survive, and neither changes a port (see Surviving mutants).
- A start over the sequence cause alone is checked only by the fault bench,
  which sign-off does not run.
- The survivors of the three seeded mutant draws are not yet analysed.

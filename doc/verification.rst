Verification
============

``sar_checker`` is verified against a bit-exact reference model and a
self-checking testbench, both written from :doc:`specification` and
:doc:`interface` without reference to the RTL. The model computes both
channels, the comparator and the block sums in integer arithmetic and writes
the test cases. The testbench drives the block through its ports only and
compares every result, block sum, trip cause and trip time with the model or
with the rules of the interface.

The checkout holds revision 2.4 of the block, which reads ``ID`` as
0x5A4C0200 and refuses a start while any ``TRIP_CAUSE`` bit is latched.
Revision 2.4 is revision 2.1's RTL with change C4 (each write-mask half
select held twice), placed and routed for a 150 MHz speed grade beside the
specification's 137.5 MHz (:doc:`specification`, section Speed grades).
The six-memory derivative, ``sar_checker_m6``, is checked with the same
benches and one of its own (section Six-memory derivative).
``make test`` runs the model check, the check of the committed cases, the
testbench with coverage and mutants through the sign-off command, and the
fault bench, for each level.

Revision 2.1 (change C2 in :doc:`design_review`) only gates the clocks of
registers that hold their value, so the ports must behave exactly as in
revision 2.0. The testbench, the cases and the fault bench are held in the
project's lock at revision 2.0's files, and the sign-off's ``lock`` check
compares them. What revision 2.1 was checked with:

- the locked testbench, 12 of 12 runs on the RTL, and on the synthesized and
  final netlists from four start states each (sign-off ``bench`` and
  ``gatesim``);
- the fault bench in full (``make fault-bench``) and as the sign-off's extra
  bench;
- mutants: 28 of 30 and 20 of 20 on the default draw, with the same two
  survivors as revision 2.0 (below). Two mutants fell on the new gates and
  were caught by ``axi``: ``vector_start`` stuck at 0 in the vector count's
  gate enable, and ``u_mat_a1.read_q`` inverted. A mutant that holds one
  of the new gates open (its enable stuck at 1) changes no port, costs only
  power and would survive; none was drawn, and no test can catch one;
- the netlists against the RTL (sign-off ``rtl`` and ``equiv``).

A capture register now loads only in the cycle after its memory's read.
The memory model (and the macro's Liberty) changes the read data only on a
read, so the register holds what it would have loaded. The final netlist's
simulation found one fault on the way: the layout flow had hung each outer
memory's clock pin from its channel tree's root, which is now behind the
capture registers' gate, so the memory missed accesses. 12 of the 24
netlist runs failed (every final-netlist run) until the memory's branch was
moved to the gate's free clock.

Revision 2.2 changes no RTL, so the locked files are unchanged, and it is
checked at both grades. Each grade has its own sign-off configuration
(``signoff/sar_checker.toml`` with ``design.json``, and
``signoff/sar_checker_150.toml`` with ``design_150.json``), and every
simulation of a configuration runs at its clock. At each grade (run
release-2.2):

- the locked testbench, 12 of 12 runs on the RTL, and on the synthesized and
  final netlists from four start states each (sign-off ``bench`` and
  ``gatesim``), at 7.272 ns under the 137.5 MHz configuration and at
  6.666 ns under the 150 MHz one;
- mutants: 28 of 30 and 20 of 20 on the default draw, with the same two
  survivors;
- the netlists against the RTL (sign-off ``rtl`` and ``equiv``).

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
clock period comes from ``+period_ns``, which the sign-off command sets from
the ``clk`` period of the configuration's design file: 7.272 ns from
``design.json`` and 6.666 ns from ``design_150.json``. ``axi_clk_en`` is
high in every other cycle throughout, resets included. The demodulator
beats, the AXI master's outputs and ``bs_ready`` change 1 ns after the
rising edge, as registered outputs would. The AXI master acts on ``axi_clk``
edges only, and all transfers go through one master process. Once the slave
has taken a write's address or data, the master drives that channel's
address, data and strobe inverted until the response, as AXI allows. In test
mode the bench can hold ``clk`` low, as a tester does while it pulses a
reset.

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
seeds of ``random`` are made in one run. The twelve runs took 3.9 s
together in Verilator in run mutants-default (see Mutants).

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
       at 137.5 MHz whatever the period, and ``FIGURE vector_cycles`` from
       the start-to-start interval of queued vectors
     - 250.0 and 512 at both grades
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
       limit. Channel A saturated alone with every limit at 2^24 - 1, channel
       B's projection limited at -32,768 in each part, and channel A sums of
       2^24 to 2^26 at shift 0 (see Survivors of the seeded draws).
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
       539, 560 (``MAX_SPACING``), 561 after an early vector (one past
       ``MAX_SPACING``: the missed cause is set and the vector must be taken
       and checked), 8 and 500. A first beat one cycle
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
       write response), AW and W apart (an empty strobe with W first ends with
       SLVERR), config and memory accesses refused
       while running and stopping, the ``CTRL`` table, ``VECTOR_COUNT`` and
       ``BSUM_COUNT``
     - passes
   * - R4, R21, R25
     - ``resets``
     - each reset alone at its minimum length (``rst_n`` 6 cycles,
       ``s_axi_aresetn`` 4) and longer in mid-traffic (vectors, sums and
       reads of ``ID`` across it), both asserted together and each released
       at its own minimum, overlapping, a 6-cycle core reset against a cause
       on its way in, an access in the first cycle after each reset (a write
       to the last word of each memory lands after the clear). Each reset
       asserted at its minimum length in each cycle of a register write, a
       register read and a memory write (offsets -4 to 14), with the outcome
       classes in order, and the AXI reset against ``TRIP_CAUSE`` and config
       writes while a cause is latched.
     - passes
   * - run control
     - ``start_refusal``
     - ``ID`` reads 0x5A4C0200. Each write of ``run_control/ctrl.hex`` in the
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
       then ``rst_n`` and, 0 to 4 cycles later, ``s_axi_aresetn`` asserted,
       both held together for 6 to 9 cycles and released in random order 0
       to 4 cycles apart, so each is low for at least 6 cycles. Defaults
       afterwards and a bit-exact run.
     - passes
   * - R6
     - ``tb/fault``
     - see Fault injection
     - passes

The status is that of run benches-0fea713 (``runs/benches_0fea713.rst``):
the sign-off's ``bench`` on the RTL of both levels at both grades of
``sar_checker``, and its ``gatesim`` on the synthesized and final netlists
of release 2.4, each run from three random register start states and from
all ones, all in Verilator 5.046. A run of the whole bench in the team
simulator in four states was last made on the revision 2.0 RTL, with the
earlier bench, and was not repeated.

The sequence cause cannot be set at the ports, so ``start_refusal`` leaves
it to the fault bench. ``scan_out`` is not watched across a refused start,
because the specification gives it no value in functional mode.

Starts over a latched trip
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every directed start in the other runs is made with no cause latched, after
a clear, a core reset or a run without a cause. A copy of the testbench that
read ``STATUS`` and ``TRIP_CAUSE`` before every ``RUN`` = 1 write of the
twelve runs confirmed this. Only the
random traffic of ``random`` starts over a latched cause (seed 2, twice with
the early cause set), and that run checks no response.

The refusal was taken out of a copy of the register file (``run_request``
and ``start_refused`` without ``cause_latched``) and the twelve runs were made on
it in the team simulator. ``start_refusal`` fails with 59 misses, and the
other eleven pass, as does ``RUN`` = 1 while running with a cause. The
misses are:

- the ``CTRL`` row of a start while stopped with a cause (OKAY and a run)
- each of the seven refused starts (OKAY, ``STATUS`` and ``CTRL`` running,
  the counters restarted, sums streamed from the vectors sent after it)
- the starts after the clears (``VECTOR_COUNT`` not 0, because the run was
  already going)
- the start after a clear that left the missed cause

Fault injection
---------------

``tb/fault/sar_checker_fault_tb.sv`` (top ``sar_checker_fault_tb``) is the one
bench that reaches inside the design. It loads the workload case, starts a
run and makes one fault in the second vector. Each fault must set the
sequence cause, and a run without a fault must set none. There are two kinds
of fault:

- point counter faults hold one bit of channel B's or channel A's point
  counter (``u_sequencer.b_point_count``, ``a_point_count``) at 0 or 1 for
  the rest of the vector, or flip it for one cycle (six faults)
- gating cell faults hold one of a channel's clock gates off, so that its
  register misses one point or stops for the rest of the vector (four
  faults)

A gating cell fault is made by ``clock_gate_fault``, a module that the bench
binds into every ``sg13g2_slgcp_1`` cell. In the one cell that the bench
names it holds the gated clock low over a window of edges. It forces and
releases only while the clock is low, so it never makes a pulse of its own,
and the bench checks that exactly one cell matched the name. The windows come
from the specification's timing (results of point p registered at
S + 16p + 22), not from the gate's enable. A result register's window covers
the 16 edges up to point 6's result, so the fault is the same whether or not
the gate would have been enabled on the other 15.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Fault
     - Cell
     - ``TRIP_CAUSE``
   * - six point counter faults
     - none
     - 0x42 or 0x43
   * - channel A result register misses point 6
     - ``u_chan_a.u_s2_result_gate``
     - 0x42
   * - channel B result register misses point 6
     - ``u_chan_b.u_s5_result_gate``
     - 0x42
   * - channel A stage 1 held from point 6 to the end of the vector
     - ``u_chan_a.u_s1_gate``
     - 0x40
   * - channel B stage 1 held from point 6 to the end of the vector
     - ``u_chan_b.u_s1_gate``
     - 0x40

A result register that misses point 6 keeps point 5's index and result, so
the point order and, from the stale result, the mismatch cause trip. With
stage 1 held, the channel delivers no more results, and the other channel's
results trip as out of order. The point counter faults also set mismatch,
and in four cases limit, from the wrong reads.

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

``make fault-bench`` runs the whole bench in the team simulator (13 s). The
sign-off command also runs it, as an extra bench that counts for coverage
and mutants, built with ``NO_HIERARCHY`` (``signoff/sar_checker.toml``).
The mutant runs simulate a flattened copy of the design, in which the gating
cells and the memories are the only instances left, so the point counters,
``u_regs`` and ``u_comparator`` have no path there. That build therefore
leaves out the point counter faults, the decision-cycle case and the
monitor, and keeps the four gating cell faults with their starts over the
sequence cause, the run without a fault and the stop against the last
point. It took 1.2 s in Verilator in run mutants-default. Every fork of the bench ends with
``join_none`` and a wait, because Verilator 5.046 wrote C++ that did not
compile for a fork with ``join`` once the sign-off split the bench's
functions (seen at ``-j 3``).

Two copies of the RTL show what the fault bench catches that the testbench
cannot. Both were run with the twelve runs and the whole fault bench in the
team simulator.

- With bit 6 (sequence) of ``trip_cause`` taken out of ``cause_latched``,
  the twelve runs pass. The fault bench fails 30 checks, three for each of
  the ten faults (the response, ``STATUS`` and ``VECTOR_COUNT`` of the start
  over the sequence cause). In the sign-off's coverage check the
  ``NO_HIERARCHY`` build fails 12, three for each gating cell fault.
- With the refusal taken out, the fault bench fails 32 checks: the same 30,
  and the response and ``STATUS`` of the start with the cause forced a cycle
  before its decision.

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
  scan enable that does not come from ``scan_en``. On the revision 2.2
  layout the eight chains are 450 or 451 flip-flops long and flush with no
  mismatch (run release-2.2). It failed on netlists with two scan
  connections exchanged, one tied low, one left undriven, the AXI clock
  gate's test enable tied low, and ``trip`` driven low.
- ``tb/xprop/sar_checker_xprop_tb.sv`` (``xprop-check``) starts from X,
  asserts both resets together and releases each at its minimum length
  (``s_axi_aresetn`` after 4 ``clk`` cycles, ``rst_n`` after 6), and checks
  that no control output is unknown afterwards, on the RTL and on the
  netlist, in both phases of ``axi_clk_en``.

Rail via stacks
---------------

Each Metal1 rail joins every TopMetal1 strap of its net that crosses it
through a via stack up to the strap, ``LEVEL_RAIL_VIA_COLUMNS`` cuts wide
(two on both levels since revision 2.3; three on ``sar_checker`` until
revision 2.2). ``make
rail-stacks-check`` (``scripts/check_rail_stacks.py``) reads the supply
wiring of the final DEF, finds every such crossing and counts the stacks
there, with the cut columns of each of their five vias. It passes only if
every crossing has a full stack of that width. A DEF that it cannot read, a
grid without rails or straps, or a grid without crossings fails it. It is
one of the own checks of every level.

The scheme leaves no crossing bare. The rows, and so the rails, stop short
of every macro and its halo, so a strap over a macro crosses no rail there.
The grid generator draws a rail that ends under a strap on to the strap's
far edge and puts a full stack there, as a trial grid on the derivative's
floorplan with two straps added over rail ends showed. The straps added
over column macros take stacks like the regular ones.

The check read the layouts of run release-3.0, whose final DEFs equal those
of ``eco/release_2.2.sha256`` and ``eco/release_3.0_m6.sha256``:

.. list-table::
   :header-rows: 1
   :widths: 36 8 20 12 12 12

   * - Layout
     - Cuts
     - Crossings (VDD / VSS)
     - Stacks
     - Missing
     - Result
   * - derivative, placed and final
     - 2
     - 4,653 / 4,664
     - 9,317
     - 0
     - PASS
   * - derivative final, one stack removed
     - 2
     - 4,653 / 4,664
     - 9,316
     - 1
     - FAIL
   * - ``sar_checker`` 2.2, floorplan
     - 3
     - 4,854 / 4,859
     - 9,315
     - 398
     - FAIL
   * - ``sar_checker`` 2.2, placed and final
     - 3
     - 4,854 / 4,859
     - 8,687
     - 1,026
     - FAIL
   * - ``sar_checker`` 2.3, placed and final (run release-2.3)
     - 2
     - 4,826 / 4,836
     - 9,662
     - 0
     - PASS
   * - ``sar_checker`` 2.4, final (run release-2.4)
     - 2
     - 4,826 / 4,836
     - 9,662
     - 0
     - PASS
   * - derivative 3.1, final (run release-2.4)
     - 2
     - 4,653 / 4,664
     - 9,317
     - 0
     - PASS

The stack removed from the copy (``tests/faults/remove_rail_stack.py``,
the stack nearest the middle of the die) was named by the check at
(824.840, 585.900). The stacks missing on ``sar_checker`` are those that
revision 2.2 removes on purpose (``flow/rail_stacks.tcl`` and
``flow/operand_stacks.tcl``). The flow's logs of that build print 398
removed at the floorplan and 628 more after global placement, which agrees
exactly with the counts above. Revision 2.3 keeps every stack and passes;
its rails cross their straps 51 times fewer than revision 2.2's, where the
wider funnel and the channel mouths have no rows.

``make rail-stacks-placed-check`` runs the check on the placed DEF in a few
seconds. It first removes the stack nearest the middle of the die from a
copy and requires the check to fail with exactly that place missing, then
requires a pass on the placed DEF itself. ``flow-ci`` runs it for both
levels, so CI sees it fail on the copy and pass on the layout at every
landing.

Checks at both grades
---------------------

The throughput figure counts cycles, not time. ``test_workload`` sends its
vectors 550 cycles apart and converts the measured interval at a fixed
137.5 MHz, so ``FIGURE ksps`` reads 250.0 under either configuration and
meets the limit of at least 250 in both. It shows that the block keeps up
with vectors 550 cycles apart, and the 150 MHz grade's rate follows from its
period (:doc:`specification`, section Speed grades).

The project's own checks of the layout judge both grades on the one
layout, which is built at 6.666 ns:

- Stage fill at placement (``make stage-fill``) reads the placed report,
  timed at the layout's 6.666 ns, at each grade's period, and bounds the
  placed slack at 5% of that period (-0.333 ns and -0.364 ns).
- Stage fill after routing judges each grade from its own functional mode
  at the slow corner (``func_150_slow`` at 6.666 ns, ``func_slow`` at
  7.272 ns) against the 55% floor. On run release-2.2 the judged stages
  fill 77.8% to 89.7% at 6.666 ns and 71.3% to 82.2% at 7.272 ns.
- Both stage checks now count the Hermitian unit's ``h_s1`` and ``h_s2``.
  They were left out of the stage groups before, so ``h_s1`` on release
  2.1 timed at 6.666 ns (97.3% and -0.103 ns) went unjudged. On run
  release-2.2 ``h_s1`` fills 87.9% with +0.506 ns at 6.666 ns after routing.
- The worst paths list the 150 MHz modes (``func_150``, ``capture_150``)
  beside the 137.5 MHz ones.
- The supply feed check (``make ir-feed GRADE=150`` or ``GRADE=137.5``)
  fails when the workload exceeds the block's 1% share on a rail, and now
  also when a default-activity run exceeds 3% on a rail. It was seen to
  fail on a trial layout at 3.597% / 4.411%.

CI runs, besides the bench and the fault bench, ``make
grade-design-check``, which fails unless ``design_150.json`` is exactly
``design.json`` with the 150 MHz clock (``scripts/grade_design.py``), and
the lock and ``--early`` check of both configurations on the placed layout
(``make early``). ``make copies-check`` (``scripts/check_top_copies.py``)
compares the derivative's copies of the top and of ``mem_access`` with
those of ``sar_checker`` outside the parts listed in
``scripts/top_copies.csv`` (:doc:`specification`, section Copied RTL
files). On every run it must first fail on a copy of ``rtl/`` with one
line changed outside the parts, the ``u_bsum`` data input in
``rtl/m6/sar_checker.sv`` and ``prod0_read`` in ``rtl/mem_access.sv``,
naming exactly that line. It was also seen to fail on a comment line added
to ``rtl/sar_checker.sv`` alone, on a renamed anchor line, a doubled
anchor, a deleted file and a part made equal in both files, and to pass on
a line changed inside a part and on a line added to both copies.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. It simulates each in a flattened copy of the RTL with the
twelve runs and the ``NO_HIERARCHY`` fault bench, and a run that fails or
hangs catches it. ``signoff run signoff/sar_checker.toml --only
lock,design,bench,coverage,mutants`` was run as drawn (run mutants-default) and with
``--seed`` 1 to 20 (runs mutants-seed-1 to mutants-seed-20). Every run
passed every check. Run mutants-default gave:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - runs
     - 12, all pass, 3.9 s of simulation together
   * - fault bench
     - passes, 1.2 s on the RTL and 1.3 s on the flattened copy
   * - line coverage
     - 99.3% (885 of 891), the same without the fault bench
   * - branch coverage
     - 98.8% (327 of 331), the same without the fault bench
   * - mutants over all modules
     - 28 of 30 caught (93.3%), one more set aside by rule
   * - mutants in control logic
     - 20 of 20 caught

Every draw passed both bars (26 of 30 and 14 of 20):

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 64

   * - Run
     - All
     - Control
     - Survivors (file and line, change)
   * - mutants-default
     - 28 of 30
     - 20 of 20
     - ``clock_gate.sv:9`` input slot 1's gate clock inverted,
       ``mem_access.sv:115`` bit 2 of ``host_read_q`` stuck at 1
   * - mutants-seed-1
     - 27
     - 17
     - ``block_sum_unit.sv:312`` ``last_a`` term stuck at 0,
       ``clock_gate.sv:9`` ``u_block_length_gate`` clock inverted,
       ``chan_b.sv:248`` ``b_s2_acc_im[0]`` stuck at 1,
       ``input_unit.sv:156`` constant of ``spacing_low == 1`` changed,
       ``block_sum_unit.sv:92`` ``block_last`` not reset,
       ``mem_access.sv:160`` ``write_stage`` not reset
   * - mutants-seed-2
     - 27
     - 19
     - ``chan_a.sv:181`` ``a_s2_sat`` stuck at 0,
       ``axi_lite_slave.sv:165`` ``resp_error`` stuck at 0 on ``host_ack``,
       ``reg_file.sv:329`` ``accept`` inverted for ``memory_wait``,
       ``reg_file.sv:103`` ``~herm_busy`` stuck at 1 in ``stop_complete``
   * - mutants-seed-3
     - 27
     - 17
     - ``axi_lite_slave.sv:128`` and ``:132`` ``strobe_ok`` loaded at
       every write (two mutants), ``block_sum_unit.sv:333`` constant of
       ``mem_write`` inverted, ``block_sum_unit.sv:406``
       ``g_entry[3].index[0]`` stuck at 1, ``chan_a.sv:164`` result gate
       enabled in every cycle, ``reg_file.sv:263`` bit 14 of
       ``vector_count_low`` stuck at 0
   * - mutants-seed-4
     - 30
     - 20
     - none
   * - mutants-seed-5
     - 27
     - 19
     - ``reg_file.sv:344`` ``host_ack`` stuck at 1,
       ``block_sum_unit.sv:310`` ``last_a`` stuck at 0,
       ``input_unit.sv:186`` ``early`` not reset, ``input_unit.sv:159``
       bit 3 of the ``spacing_high`` decrement stuck at 0
   * - mutants-seed-6
     - 29
     - 19
     - ``sar_pkg.sv:37`` bit 27 of channel A's saturation test stuck at 0,
       ``reg_file.sv:103`` ``stopping & sequencer_idle`` stuck at 1
   * - mutants-seed-7
     - 28
     - 19
     - ``sequencer.sv:176`` step compare of ``wlim_read`` inverted,
       ``sar_pkg.sv:22`` bit 4 of channel B's saturation shift stuck at 1,
       ``block_sum_unit.sv:333`` constant of ``mem_write`` inverted
   * - mutants-seed-8
     - 29
     - 18
     - ``mem_access.sv:110`` ``host_addr_q < 63`` stuck at 1,
       ``axi_lite_slave.sv:113`` ``IDLE`` match of ``aw_held`` inverted,
       ``block_sum_unit.sv:329`` ``block_first`` stuck at 0 in the address
   * - mutants-seed-9
     - 28
     - 16
     - ``reg_file.sv:337`` ``host_write`` stuck at 0 in ``host_rdata``,
       ``input_unit.sv:106`` ``missed_high[4]`` stuck at 0,
       ``sequencer.sv:75`` ``vector_start`` not reset, ``chan_b.sv:394``
       result gate enabled in every cycle, ``input_unit.sv:59`` ``running``
       stuck at 1 in ``beat_valid``, ``chan_b.sv:151`` ``b_s1_valid`` not
       reset
   * - mutants-seed-10
     - 28
     - 19
     - ``chan_a.sv:164`` result gate enabled in every cycle,
       ``sequencer.sv:171`` ``~b_point_count[4]`` stuck at 1 in
       ``eig_read``, ``mem_access.sv:105`` end of the memory clear stuck at 0
   * - mutants-seed-11
     - 28
     - 19
     - ``chan_b.sv:269`` bit 6 of the energy sum inverted,
       ``reg_file.sv:263`` ``run_start_copy2`` inverted for
       ``vector_count_high``, ``chan_b.sv:394`` result gate enabled in every
       cycle
   * - mutants-seed-12
     - 29
     - 18
     - ``sequencer.sv:271`` ``drain_count[2]`` stuck at 1 in its zero test,
       ``reg_file.sv:102`` ``running`` stuck at 1 in ``stop_request``,
       ``mem_access.sv:105`` end of the memory clear stuck at 0
   * - mutants-seed-13
     - 27
     - 19
     - ``comparator.sv:108`` ``c_s1_over`` not reset,
       ``block_sum_unit.sv:352`` ``bsum_count[6]`` stuck at 0 in its
       increment, ``chan_b.sv:189`` constant of the ``16'sh8000`` limit
       changed, ``block_sum_unit.sv:310`` ``last_a`` stuck at 0
   * - mutants-seed-14
     - 27
     - 17
     - ``comparator.sv:127`` ``c_s1_larger[2]`` inverted,
       ``clock_gate.sv:9`` ``u_word_b_gate`` clock inverted,
       ``reset_sync.sv:19`` ``test_mode`` inverted in the AXI reset,
       ``block_sum_unit.sv:92`` ``block_last`` inverted,
       ``sequencer.sv:75`` ``vector_start`` not reset,
       ``block_sum_unit.sv:435`` bit 0 of ``write_pointer + 2`` stuck at 0
   * - mutants-seed-15
     - 28
     - 19
     - ``axi_lite_slave.sv:113`` ``IDLE`` match of ``w_held`` inverted,
       ``sar_pkg.sv:22`` bit 1 of channel A's saturation shift stuck at 1,
       ``block_sum_unit.sv:312`` ``flush_index == 63`` stuck at 0
   * - mutants-seed-16
     - 27
     - 19
     - ``hermitian_unit.sv:235`` ``busy`` stuck at 0,
       ``block_sum_unit.sv:389`` bit 0 of ``write_pointer + 1`` stuck at 1
       for entry 3, ``sequencer.sv:196`` ``b_word_valid`` not reset,
       ``axi_lite_slave.sv:91`` ``w_fire`` stuck at 1 for ``host_wdata``
   * - mutants-seed-17
     - 30
     - 20
     - none
   * - mutants-seed-18
     - 27
     - 18
     - ``reg_file.sv:103`` ``stopping & sequencer_idle`` stuck at 1,
       ``sequencer.sv:196`` ``b_read_valid`` not reset,
       ``block_sum_unit.sv:389`` bit 0 of ``write_pointer + 1`` stuck at 1
       for entry 2, ``block_sum_unit.sv:481`` ``~point_busy`` stuck at 1 in
       ``stop_done``, ``block_sum_unit.sv:106`` ``result_valid`` inverted
       for ``keep_copy1``
   * - mutants-seed-19
     - 29
     - 20
     - ``mem_access.sv:105`` bit 1 of the clear's last address inverted
   * - mutants-seed-20
     - 28
     - 16
     - ``reg_file.sv:343`` bit 1 of a constant in ``host_rdata`` inverted,
       ``comparator.sv:108`` ``c_s1_order`` not reset, ``reg_file.sv:103``
       ``stop_complete`` term stuck at 1, ``chan_b.sv:337`` ``b_s4_valid``
       not reset, ``reg_file.sv:339`` ``memory_wait & mem_done`` stuck at 1,
       ``sequencer.sv:179`` ``~a_point_count[4]`` stuck at 1 in
       ``mat_read``

The fault bench alone caught two
mutants that the twelve runs miss, both of which hide the sequence cause:
``a_valid ^ b_valid`` stuck at 0 in the comparator's order test
(mutants-seed-5, by the stage 1 faults) and bit 6 of ``~cause_clear``
inverted (mutants-seed-19).

Survivors of the default draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Neither survivor changes a port, so no test can catch it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Change at the ports
   * - clock of input slot 1's clock gate inverted
     - none
   * - ``u_eig_b0`` read enabled at every host memory access (bit 2 of
       ``host_read_q`` stuck at 1)
     - none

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

Checks on copies of the RTL:

- Each of the two mutants by hand on revision 2.0, with the twelve runs and
  the fault bench in the team simulator. Every run passes.
- Before the start refusal was added, and with ``mem_access.sv`` and
  ``input_unit.sv`` as they are now: a copy of the testbench that folds
  every output port into a checksum at both ``clk`` edges and between them
  (3.4 million samples over the twelve runs). The checksums with either
  mutant equal those of the RTL in every run. A copy that drives the
  demodulator 0.6 of a period after the edge passes all twelve runs with and
  without the inverted gate clock, and slot 0's gate clock inverted fails
  ``spacing`` on a first beat one cycle after S (``TRIP_CAUSE 02, expected
  00``).

Mutants on the start refusal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The default draw puts no mutant on the start refusal's terms
(``cause_latched``, ``run_request`` and ``start_refused`` in
``rtl/reg_file.sv``). Eleven of the seeded draws put 15 mutants there, and
the twelve runs caught every one:

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Run
     - Mutant
     - Caught by
   * - mutants-seed-1, -6
     - ``~cause_latched`` stuck at 1 in ``run_request``
     - ``start_refusal``
   * - mutants-seed-13, -20
     - ``cause_latched`` stuck at 0, in ``run_request`` alone in seed 20
     - ``start_refusal``
   * - mutants-seed-6
     - ``~cause_latched`` inverted in ``run_request``
     - ``stop``
   * - mutants-seed-5, -15
     - ``cause_latched`` inverted
     - ``axi``
   * - mutants-seed-12
     - ``cause_latched`` stuck at 1
     - ``axi``
   * - mutants-seed-14, -17
     - ``stopped & cause_latched`` stuck at 1 in ``start_refused``
     - ``axi``
   * - mutants-seed-14
     - ``ctrl_write & host_wdata[0] & stopped & ~clear_busy`` inverted in
       ``run_request``
     - ``axi``
   * - mutants-seed-16
     - ``stopped`` inverted in ``run_request``
     - ``axi``
   * - mutants-seed-19
     - ``~clear_busy`` stuck at 0 in ``run_request``
     - ``axi``
   * - mutants-seed-19, -20
     - ``stopping`` stuck at 1 in ``start_refused``
     - ``axi``

None of the 21 draws took bit 6 (sequence) of ``trip_cause`` out of
``cause_latched``.

Each mutant of these terms was also applied by hand to a copy of the RTL,
and the twelve runs and the fault bench were made on it in the team
simulator. The counts are misses.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Mutant
     - Runs that fail
     - Fault bench
   * - ``cause_latched`` stuck at 0
     - ``start_refusal`` (59)
     - fails (32)
   * - ``~cause_latched`` stuck at 1 in ``run_request``
     - ``start_refusal`` (50)
     - fails (21)
   * - ``~cause_latched`` inverted in ``run_request``
     - all twelve
     - fails (67)
   * - ``stopped & cause_latched`` stuck at 0 in ``start_refused``
     - ``start_refusal`` (9)
     - fails (11)
   * - ``stopped`` inverted in that term
     - ``start_refusal`` (11)
     - fails (11)
   * - ``stopped`` stuck at 1 in that term
     - ``start_refusal`` (2)
     - passes
   * - one bit of ``trip_cause`` stuck at 0 in ``cause_latched``, bits 0 to
       5 and 7
     - ``start_refusal`` (7 to 10)
     - passes, except bit 5 (2)
   * - bit 6 (sequence) of ``trip_cause`` stuck at 0 in ``cause_latched``
     - none
     - fails (30)

The bit 6 mutant changes the ports only once the sequence cause is set,
which needs a fault inside the design, so only the fault bench catches it.
The sign-off's coverage check on that copy (``-D design_file=`` pointing at
it) passed the twelve runs and failed the ``NO_HIERARCHY`` fault bench with
12 misses, three for each gating cell fault, which is the build that its
mutant check runs.

Survivors of the seeded draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The survivors of the seeded draws are listed in the table above. Those
on the saturation test and on the run control were taken first, and each was
asked whether some legal input changes a port.

Four survivors on the saturation of results and projections are caught by
a new part of ``fullscale``:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Run
     - Mutant
     - Failing check in ``fullscale``
   * - mutants-seed-2
     - ``chan_a.sv:181`` ``a_s2_sat`` stuck at 0
     - ``trip`` does not rise, ``TRIP_CAUSE`` 00, expected 01
   * - mutants-seed-6
     - ``sar_pkg.sv:37`` bit 27 of channel A's saturation test stuck at 0
     - ``TRIP_CAUSE`` 02, expected 01
   * - mutants-seed-15
     - ``sar_pkg.sv:22`` bit 1 of channel A's saturation shift stuck at 1
     - ``TRIP_CAUSE`` 03, expected 01
   * - mutants-seed-13
     - ``chan_b.sv:189`` ``16'sh8000`` limit of ``b_s2_proj_im`` changed to
       ``16'sh8001``
     - point 0's channel B sum 0x7FFE00, expected 0x7FFEC0

Every earlier saturating case saturates both channels, or sums far above
the threshold, so a lost channel A flag was hidden by channel B's flag and
a lost mask bit by the higher bits. The first step loads point 7's matrix
from the rank-5 image and sets every limit to 2^24 - 1, so that only a
saturation flag can set the limit cause. It sends fault vector 4 at a
``RESULT_SHIFT`` of 3, a ``TOL_ABS`` of 0x200000 and a ``TOL_REL`` of 0.
Point 7's channel A sum is 154,474,808, between 2^27 and 2^28, and channel
B's is 125,651,338, below 2^27, so channel A alone saturates. The model
gives the limit cause alone, first at point 7. The workload image and limits
then come back, and workload vector 0 runs at shift 0 with the same
tolerances, where 16 of channel A's 32 sums lie between 2^24 and 2^26. The
model gives the limit cause alone, first at point 0. The expected causes and
points come from ``model/sar_model.py`` for these images, vectors and
settings, and the block sums of these two vectors are not checked.

Between the two, with the limits still at 2^24 - 1 and a ``TOL_ABS`` of
0xFFFFFF, point 0 gets a zero matrix, one eigenvector whose eight real parts
are -16,383 with weight 16,383, and zero eigenvectors and weights
otherwise. Two vectors at shift 8 carry +4095 in I alone and in Q alone on
every channel. Each drives one projection part to -65,512, which ``sat16``
limits to -32,768, so m = 65,535 and b = 4,193,984, which the model
confirms. The bench checks no trip, no cause, and point 0's two block sums
of each vector (0 and 4,193,984). A limit of -32,767 gives m = 65,532 and
b = 4,193,792. The eigenvector is not of unit length, which the
specification allows but does not expect in normal use.

Each mutant was applied by hand to a copy of ``rtl/chan_a.sv`` or
``rtl/chan_b.sv`` (the two ``sar_pkg`` mutants on channel A's mask only, the
limit on the imaginary part only), and the twelve runs were made on it with
``signoff run ... --only design,bench -D design_file=``. Only ``fullscale``
failed, with the misses in the table (runs mut20_asat0, mut20_abit27,
mut20_aamount1 and mut20_bprojim). The RTL as it stands passes the twelve
runs (run mut20_base2). The sign-off's own draw with ``--seed 2`` (run
mut20_seed2, with this bench but before the AXI master change below) now
catches ``a_s2_sat`` stuck at 0 in ``fullscale`` and gives 28 of 30 and
19 of 20. With ``--seed 13`` on the final bench (run mut20_seed13) the
projection limit is caught in ``fullscale``, which gives 28 of 30 and 19 of
20.

The run control survivors are not caught. A reading of the RTL finds no legal
scenario in which the documents fix a port value that the mutant changes:

- ``reg_file.sv:102`` ``running`` stuck at 1 in ``stop_request``
  (mutants-seed-12). A ``RUN`` = 0 write while stopped then sets the
  stopping state, which ends in the next cycle after a run (the block-sum
  flush is already marked done) and about two cycles later after a reset.
  Beats are ignored and ``trip`` is high in both states, and the next
  transfer is decided several cycles after the write's response, so no read,
  refusal or output sees it.
- ``reg_file.sv:103`` ``stopping & sequencer_idle`` stuck at 1
  (mutants-seed-6 and -18). The block-sum unit reports its stop done only
  after its flush, which begins only while stopping with the sequencer idle,
  and the sequencer cannot start a vector once running is low. The term is
  redundant while stopping, and ``stop_complete`` changes nothing
  otherwise.
- ``reg_file.sv:103`` ``~herm_busy`` stuck at 1 (mutants-seed-2), and the
  whole term ``stopping & sequencer_idle & ~herm_busy`` stuck at 1
  (mutants-seed-20). With a stop between a vector's last beat and its
  start while the channels are idle, ``STATUS`` can read stopped while the
  Hermitian unit still writes. The specification bounds the Hermitian unit
  only from above (done by L + 39), so a bench written from it cannot tell
  this from a fast Hermitian unit. A start right after such a stop is
  accepted earlier, and the next vector's first beat restarts the Hermitian
  unit's count, so by the RTL its products should be whole. This
  was not simulated.
- ``reg_file.sv:344`` ``host_ack`` stuck at 1 (mutants-seed-5). The host
  handshake is then released whenever ``host_req`` is low, which differs only
  while a memory access waits with the request withdrawn. Only an AXI reset
  does that, and ``resets`` sweeps it over a memory write without a miss.
  This was not proven.

Four survivors (mutants-seed-3, -9, -10 and -11) keep a result register's
clock gate enabled in every cycle. The comparator reads a result only with
its valid flag, which is not gated, so by the RTL no output should change, but
the sign-off's proof did not settle them. The fault bench does not catch
them either, because its result register faults hold the gate's clock for a
whole point, and so do not depend on the enable.

Bit 4 of channel B's saturation shift stuck at 1 (``sar_pkg.sv:22``,
mutants-seed-7) cannot be caught. It moves the threshold only at shifts of
8 to 15, and there only for a channel B sum of 2^32 or more. Channel B's sum
is four products of a weight of at most 16,383 and a squared magnitude of
at most 65,535, so it stays below 4 x 16,383 x 65,535 = 4,294,639,620,
which is less than 2^32. The largest sum that the model gives over the
committed images and vectors is 4,293,066,852.

Three survivors in the AXI slave show only when W is taken before AW and
the master then changes the data or strobe, which the bench did not do.
The master now drives a taken address, data and strobe inverted until the
response, and ``axi`` adds an empty strobe sent five cycles before AW,
which must end with SLVERR:

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Run
     - Mutant
     - Failing check in ``axi``
   * - mutants-seed-3
     - ``axi_lite_slave.sv:128`` and ``:132``, ``strobe_ok`` loaded in
       every cycle of a write (two mutants)
     - the empty strobe gives OKAY and writes 0x456 to ``TOL_ABS``, and
       the good strobe with AW five cycles after W gives SLVERR (4 misses)
   * - mutants-seed-16
     - ``axi_lite_slave.sv:91`` ``w_fire`` stuck at 1 for ``host_wdata``
     - ``TOL_ABS`` reads 0x012345 after AW five cycles after W, and a memory
       write held by the clear reads back inverted (2 misses, and 10 in
       ``resets``)

Both were applied by hand to copies of ``rtl/axi_lite_slave.sv`` (the
two ``strobe_ok`` mutants have the same effect, so one copy stands for
both) and run as above (runs mut20_strobe and mut20_wdata). Only the runs
named failed, and the RTL passes the twelve runs (run mut20_base3). The
sign-off's own draw with ``--seed 3`` on the final bench (run mut20_seed3)
catches both ``strobe_ok`` mutants in ``axi`` and gives 28 of 30 and 18 of
20. With ``--seed 16`` (run mut20_seed16) the ``host_wdata`` mutant is
caught in ``axi``, which gives 27 of 30 and 20 of 20.

With both changes to the bench, run mut20_check (``--only
lock,design,bench,coverage,mutants``, default draw) passed: 3.0 s of
simulation for the twelve runs, 99.3% of lines and 99.1% of branches, 28 of
30 mutants and 20 of 20 in control logic, with the same two survivors as
mutants-default.

``axi_lite_slave.sv:165`` ``resp_error`` stuck at 0 on its hold in the wait
state (mutants-seed-2) changes no port. Every way out of the wait state
loads ``resp_error`` again (from ``host_error`` or, on a core reset, with
1), so the value held while waiting is never offered.

The other survivors of the seeded draws were not analysed. Among them are
``accept`` inverted for ``memory_wait`` (mutants-seed-2), the block-sum
unit's ``last_a`` terms, the spacing constants and the rest of the table.

Six-memory derivative
---------------------

The derivative (:doc:`specification`, section Six-memory derivative) keeps
the top module ``sar_checker``, its ports and ``ID``, so the locked
testbench, the committed cases and the fault bench run on it unchanged. The
workload image loads at the same addresses, and word n of the matrix
windows is word n of ``u_mat_a``. The level's own checks go through
``signoff/sar_checker_m6.toml`` with ``design_m6.json``:

- the locked testbench on the RTL and on the synthesized and final
  netlists (sign-off ``bench`` and ``gatesim``);
- coverage and mutants, with the fault bench as the extra bench;
- the fault bench in full (``make fault-bench LEVEL=sar_checker_m6``);
- the scan shift and four-state simulations of the level's own checks
  (``make own-checks LEVEL=sar_checker_m6``);
- the clear bench (below), which is the one check of what the derivative
  changes at the ports.

Checks on the RTL
~~~~~~~~~~~~~~~~~

``signoff run signoff/sar_checker_m6.toml --only
lock,design,bench,coverage,mutants`` was run on the RTL of commit 355835d, which
adds the channels' word flags (change C3), before the release's sign-off
(run rtl-m6-b), and the fault bench and the clear bench on the same RTL.
The sign-off of an earlier trial layout of the derivative (run m6-trial-f)
ran these checks again on the same RTL and gave the same figures, and its
coverage report gives the counts in the table. The RTL has not changed
since, and the release's own figures are recorded in
``runs/release_3.0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - runs
     - 12 of 12, ``BENCH PASS``
   * - throughput
     - 250 kS/s, 512 cycles a vector
   * - trip latency
     - 8 cycles
   * - line coverage
     - 99.3% (903 of 909, run m6-trial-f)
   * - branch coverage
     - 99.1% (324 of 327, run m6-trial-f)
   * - mutants over all modules
     - 29 of 30 caught
   * - mutants in control logic
     - 20 of 20 caught
   * - fault bench (``tb/fault``)
     - ``BENCH PASS``, 27,411 checks

The survivor inverts the clock at the clock pin of input slot 1's gate
(``u_input.g_slot[1].u_slot_gate``). It is the same mutant that survives
on ``sar_checker`` (section Survivors of the default draw). The slot loads
half a cycle early from a beat register that changes only at rising edges,
which no zero-delay bench that samples at clock edges can see. The input
unit is not changed in the derivative, so the analysis there holds.

The word flags of change C3 add one class of mutant that no bench can
catch. A flag or one of its copies held at 1 leaves the channel's word
equal to the capture register in every cycle. The channels use the word
only in the cycle after a read, so such a mutant changes no port and costs
power only. It stands with the mutant that holds one of revision 2.1's
clock gates open (see the checks of revision 2.1 above). Neither was
drawn.

Clear bench
~~~~~~~~~~~

``tests/m6/sar_checker_clear_tb.sv`` drives the derivative through its
ports with the AXI4-Lite master on ``axi_clk`` edges, as the testbench
does. ``make clear-bench LEVEL=sar_checker_m6`` runs it on the
derivative, where it must pass, and on ``sar_checker``'s RTL, whose clear
of 256 words must fail it. The target is part of the derivative's
``make test``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What is checked
   * - read sampling point
     - Before the clear checks, 12 missed-vector causes 201 cycles apart are
       read through ``TRIP_CAUSE`` around the rise of ``trip``, which loads
       at the same edge. The bench takes from these reads the edge at which
       a register read samples the state, and fails if it is not pinned to
       one edge.
   * - ``STATUS`` through the clear
     - After each of eight core resets ``STATUS`` is read back to back, from
       the first cycle after the reset port rises or from 10 to 22 cycles
       after it, up to clear cycle 560. Every read that samples a clear
       cycle below 512 must read 0x6 (stopped, clear busy) and every later
       one 0x2. Some read must have seen the clear busy in cycle 510 or 511
       and finished in cycle 512 or 513.
   * - access held by the clear
     - Both halves of the first and last word of each of the five memory
       windows are preloaded, and a core reset is applied. A write to word 511 of the matrices offered in
       the first cycle after the reset must be taken after E, end with OKAY
       no earlier than E + 514, and read back, while the other words read 0.
       A read of word 511 of the eigenvectors offered in the same way must
       read 0 no earlier than E + 514.
   * - core reset at the end of the clear
     - With the write held, the core reset port falls in clear cycle 511, at
       eight reading phases. No ready and no new response may show during
       the reset. The write must end with SLVERR after the new reset or
       with OKAY after the first clear, and the new clear is swept as above,
       with the held word read as 0. A fall in cycle 509 must give SLVERR.
   * - throughout
     - ``trip`` high in every reset and clear, and exactly one response for
       each transfer

Run on each RTL with the memory models of both levels at commit c6ee320,
before the word flags, the bench gave the results below. On the RTL of
commit 355835d (run rtl-m6-b) it passed again on the derivative.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - Result
   * - ``sar_checker_m6``
     - ``BENCH PASS``, 779 checks. ``STATUS`` seen busy up to clear cycle
       510 and finished from 512, after plain resets and after a reset in
       cycle 511. The held write answered at E + 518 and the held read at
       E + 520. The reset in cycle 511 gave SLVERR at all eight phases.
   * - ``sar_checker`` (a clear of 256 words)
     - ``BENCH FAIL``, 40 of 779 checks. The first misses are the ``STATUS``
       sweeps, which read 0x2 from clear cycle 256 on.

The clear starts at E, which is an ``axi_clk`` edge. A register read
returns the state just after its address handshake edge, which is also an
``axi_clk`` edge, so reads sample even clear cycles only. The bench thus
pins the end of the clear between cycle 510 (busy) and cycle 512
(finished). Cycle 511 cannot be sampled by any register read, and a clear
of 511 cycles would pass as well. A clear of 510 or 513 cycles fails.

Two things are not stated by the specification, and the bench does not
assume them. The latency of a register read is measured rather than taken
as known. How soon a held access runs after the clear is not fixed, so a
core reset in cycle 511 with a write held accepts either outcome, and a
reset by cycle 509, which reaches the core before the clear ends, must
give SLVERR. The bench checks the held access only against the bound of
E + 514, not against an exact cycle.

What was not run on the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures above are those of the RTL and of the clear bench. The
netlist simulations (``gatesim``), the equivalence checks, the scan and
four-state simulations and the layout checks of the release candidate
(run rebuild-m6-3.0b, commit c815f17) are run by the release's sign-off
(run release-3.0), and ``runs/release_3.0.rst`` records their results.
The sign-off of run m6-trial-f judged an earlier layout, before the clock
pin was moved inside the die and the rail stacks were narrowed to two cuts,
and its layout figures no longer apply.

No check of the sign-off of m6-trial-f failed on ``clk``, which stood from
x -0.36 to 0.36 um, half a pin past the die's west edge. ``make views-check
LEVEL=sar_checker_m6`` failed on that pin in its LEF check in the first
release run (release-3.0a, on commit d8cbcd2), which did not release. The pin
hook now stops the flow if the shape of ``clk`` reaches past the edge
(:doc:`floorplan`, section Pins of the derivative).

The register fanout check counts every load pin but clock, scan enable and
reset, the next register's scan data pin and a lockup latch's D included,
and takes a copy's distance to its functional loads alone. It failed on the
placed layouts of commit b68d3bf, ten write-mask registers of revision 2.3
and six of release 3.0 at 33 loads (``runs/register_copies.rst``). On the
placed DEFs of run release-2.4 it finds no register over 32 loads in either
level (3,784 and 3,525 registers). The derivative's copies all stand within
150 um of their loads, and its list of distance reasons is empty.

Seeded mutant draws were not run on the derivative.

Readings of the specification
-----------------------------

Where the documents leave a case open, the testbench takes the reading below.

- A transfer taken within the first cycles of a core reset, before the
  synchronized reset acts, may be carried out. Its OKAY response then follows
  the reset, and the register reads its default afterwards. A transfer that
  the core has not carried out ends with SLVERR.
- In test mode the core reset reaches the registers without its
  synchronizer, so a tester can pulse it with the clock held. The testbench
  takes such a pulse, 8 ``clk`` periods long as it applies it, as a core
  reset like any other, after which every register holds its reset value.

Open items
----------

- The testbench measures a trip latency of 8 cycles for limit and mismatch
  causes, the same at every point, as the specification's pipeline table
  derives it. The fault bench checks the sequence cause but not its
  latency.
- Two mutants of the default draw survive, and neither changes a port (see
  Survivors of the default draw).
- A start over the sequence cause alone is checked only by the fault bench.
  The sign-off runs it for coverage and mutants, but an extra bench does not
  count at a release, and the gate-level simulations do not run it.
- The sign-off runs the fault bench without the point counter faults, the
  decision-cycle case and the monitor of causes while stopped, which need
  the design's hierarchy. Only ``make fault-bench`` runs those.
- None of the 21 draws took the bit 6 mutant of ``cause_latched``. It was
  shown caught on a copy of the RTL by hand.
- Runs from random and all-ones register start states were not repeated on
  revision 2.0.
- Of the survivors of the seeded draws, four on saturation and three in the
  AXI slave are caught, and the run control ones are analysed. The rest are
  not analysed (see Survivors of the seeded draws).
- On the derivative's final layout three copies stand more than 150 um
  from their loads; their reasons are listed, and two of them are
  originals that the copy stage left far from the loads they kept.
- On the derivative, slot 1's inverted gate clock survives, as on
  ``sar_checker``. A word flag held at 1 would survive as well, and was
  not drawn. The clear bench cannot sample clear cycle 511, so it
  cannot tell a clear of 511 cycles from one of 512 (see Six-memory
  derivative).

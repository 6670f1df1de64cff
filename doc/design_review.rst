Design review
=============

The plan for ``sar_checker`` was reviewed against the requirements before
design work began, by working concrete cases through it and recomputing its
budgets. Each row is one fault that the review could show. It gives the
failing case with its numbers, the severity, the fix that the specification
or the flow now carries (or the reason for none), and the testbench run or
flow check that must show the fix. Testbench runs are named by their
``+test`` option. Rows R21 to R26 came from a second review of the plan and
are settled as :doc:`specification` and :doc:`interface` now state them.
Rows R27 to R31 came from the review of the redesigned floorplan
(:doc:`floorplan`), which replaced the plan's four stacks of two once the
first synthesis showed that they no longer fit at 53% and 1.4:1. Rows R32 to
R35 came from the review of release 1.0, which read the landed files and ran
``make signoff`` from a clean checkout of commit 601dc94, and are settled in
release 1.1.

The status of rows R1 to R31 is that of commit 4c1d65a: the testbench runs
through the sign-off command's bench check, and the layout rows through the
sign-off run and the project's own checks on the layout built from that
commit. The status of rows R32 to R35 is that of the release 1.1 layout.
Rows R39 and R40 came with revision 2.0, the full-layer spin that took C1
into the RTL, and their status is that of its layout. Rows R41 to R45 came
from a reading of release 2.0's landed files, without a run, and their
status is that of revision 2.1, which carries change C2. Rows R46 to R53
came with the 150 MHz speed grade, from the timing reading of revision 2.1
at 6.666 ns (runs/speed_150.rst) and a reading of release 2.1's landed
files, and their status is that of revision 2.2. Rows D1 to D7 came from
the review of the six-memory derivative's plan (change C3) and stand in
section Six-memory derivative. Rows R54 to R63 came with revision 2.3, from
a reading of release 3.0's landed files and from the trials of revision
2.3, and their status is that of revision 2.3 (run rebuild-2.3, whose
layout and views run release-2.3 built again file for file). Rows R64 to
R67 came with revision 2.4 and the derivative's revision 3.1, from the
fanout rule read against requirement 8, the reset's minimum length and a
reading of the flow's comments, and their status is that of run
release-2.4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 15 7

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R1
     - A vector that starts when the channels finish the previous one starts
       6 cycles after its first beat at a 550-cycle spacing, before half its
       beats and any of its 16 product words exist. Every vector mismatches.
     - serious
     - A vector starts when its product words are written and both channels
       are idle. The held vector loads and the product-buffer select changes
       on that edge.
     - ``+test=workload``, start cycle checked
     - passed
   * - R2
     - Choosing LANES as the value nearest the planned 31,000 cells picks 2
       when 2 is closer. Two lanes need 1,024 cycles a vector against 550
       between vectors, so every other vector is missed.
     - serious
     - LANES is fixed at 4. The first synthesis counts cells at 4, and at 2
       for the record, and corrects the planned size instead of choosing
       LANES.
     - first synthesis record in ``runs/``
     - passed: 29,594 cells at LANES 4 (runs/synthesis.rst)
   * - R3
     - Channel A used the full folded VOP matrix and channel B only four
       eigen-terms. A drive along a fifth eigenvector gives A 0.5 of its norm
       and B zero, a false mismatch in normal use.
     - serious
     - VOPs have rank four or less. A's folded matrix is built from B's
       eigenvectors and weights, and the model makes both memory images from
       one source. A matrix of higher rank trips as a mismatch.
     - ``+test=causes``, rank-5 matrix
     - passed
   * - R4
     - ``axi_clk`` was divided inside the block with its phase set by the
       AXI reset's release. On about half of the releases it runs on the
       other ``clk`` edge from the master, leaving 1.47 ns instead of
       8.74 ns on AXI paths.
     - serious
     - The chip's divider phase enters as ``axi_clk_en``, and
       ``clock_divider`` gates ``clk`` with it, so ``axi_clk`` has the
       master's phase and runs through both resets.
     - ``+test=axi``, ``+test=resets``
     - passed
   * - R5
     - The host reads the status and then writes a clear, so a missed vector
       latched between the two is erased and ``trip`` falls with no cause
       present. The two-cycle clear strobe from ``axi_clk`` also cleared a
       cause arriving in its first cycle.
     - serious
     - One sticky bit per cause, cleared by writing 1 as a pulse of one
       ``clk`` cycle. A cause present in the cycle of its clear stays set,
       and ``trip`` is the OR of the bits, reset and the stopping or
       stopped state.
     - ``+test=causes``, a cause in each cycle from 3 before to 3 after a
       clear
     - passed
   * - R6
     - A stuck or upset bit in the single point counter makes both channels
       and the limit read the same wrong point. The results agree and parity
       passes, so points are skipped unseen.
     - serious
     - Each channel has its own counters and each result carries its point
       index. The comparator raises the sequence cause when the indices
       differ from each other or from its own decision count.
     - fault-injection testbench ``tb/fault``, a counter bit forced in one
       channel
     - passed
   * - R7
     - A vector 8 cycles after the previous one overwrites the input
       register while the Hermitian unit reads it, and a 500-cycle spacing
       does the same after about 38 vectors. The product buffer then mixes
       two vectors with valid parity and no cause is raised.
     - serious
     - A vector is accepted only after the previous one has started. A first
       beat before that, or within ``MIN_SPACING`` of the previous accepted
       first beat, raises the early-vector cause and the beats are
       discarded.
     - ``+test=spacing``, spacings of 8, 500, 549, 550, 551,
       ``MAX_SPACING`` and one past it
     - passed
   * - R8
     - ``u_bsum`` holds exactly 64 sums, stored without parity. If
       ``bs_ready`` stays low past the reuse of a word, a sum is
       overwritten, dropped or added twice, and nothing trips.
     - serious
     - Sums are 60 bits in four fields with parity, checked on read and sent
       as stored. They leave through a four-entry queue, and a pair that
       cannot enter it raises the overrun cause.
     - ``+test=backpressure``, ``bs_ready`` low for 30 cycles (no loss) and
       31 (overrun)
     - passed
   * - R9
     - A was aligned with B through delay registers (about 0.45 ns a stage,
       6% of the period), and shift, saturate, rounding and the comparator's
       difference were stages of their own (31% to 48%). Exit criterion 3
       (55%) fails.
     - serious
     - Short operations are fused with their neighbours and A's reads run a
       fixed number of steps behind B's, so no stage is a bare register hop.
     - stage-fill script on placed timing
     - passed: 80 to 92% on routed timing
   * - R10
     - In a 1.76 mm core the gaps beside the macro stacks, the only
       north-south passages, total about 190 um a row. The south middle gap
       had to carry about 140 pins, two channel exits and the AXI logic,
       about 35,000 um² of cells in about 32,500 um².
     - serious
     - Gaps are budgeted from net counts before placement. Each macro's data
       inputs use 32 nets and its mask two, the AXI logic sits in the band,
       and pins use Metal2 and Metal4. Below about 1.72 mm of core width the
       floorplan is redesigned and reviewed again.
     - placement and global-route congestion of the first floorplan, in
       ``runs/``
     - passed: 21 tracks on 19 edges at global route, none in a gap
   * - R11
     - A limit held in one 15-bit field cannot exceed 16,383, far below the
       24-bit result range.
     - minor
     - The limit is 24 bits in two fields. The spare fields are written with
       valid parity and checked.
     - ``+test=trip``, limits near 2^24
     - passed
   * - R12
     - With one holding register, the weights or limit of point p+1 can
       replace those of point p while p is still in flight, 8 to 12 cycles
       into p+1.
     - minor
     - The weights are read in step 1 and the limit in step 8 of channel B's
       point, and channel B keeps the weights in a second register until the
       point's last weight product.
     - ``+test=workload``
     - passed
   * - R13
     - A Hermitian shift of 10 wraps 2 x 4095² in a 15-bit field. A squared
       magnitude needs 16 unsigned bits, which a signed weight multiply
       reads as negative.
     - minor
     - The specification fixes the shifts (11 for Hermitian values, 13 for
       projections, 14 for squared magnitudes) and makes the weight multiply
       signed by unsigned.
     - ``+test=fullscale``
     - passed
   * - R14
     - The ``trip`` register is a scan flip-flop, so in test mode the pin
       shows scan data and may be left low afterwards.
     - minor
     - The pin is the ``trip`` register OR ``test_mode``, and the core reset
       is required after test mode.
     - ``+test=testmode`` and the scan shift simulation
     - passed
   * - R15
     - SRAMs power up with random contents, and a limit that is never loaded
       passes parity with probability 1/4.
     - minor
     - After the core reset the five host-loaded memories are cleared to
       all-zero words, which fail odd parity, before a run can start.
     - ``+test=causes``, a start with one word unloaded
     - passed
   * - R16
     - A saturated result never exceeds a limit of 2^24 - 1, and both
       channels saturate alike, so nothing trips.
     - minor
     - A saturated result counts as exceeding its limit.
     - ``+test=fullscale``, saturating drive with the largest limit
     - passed
   * - R17
     - Slow-corner hold at the SRAM inputs reaches 1.15 ns at a 0.35 ns
       clock slew, and the about 1,100 delay cells that this takes were not
       counted in the size.
     - minor
     - Hold is budgeted at 1.1 ns with the clock slew at the macro pins
       capped at 0.2 ns, and the cells are counted. The fast SRAM view's
       -55 C (against the cells' -40 C) is stated with the hold results.
     - hold at both corners after the clock tree
     - passed: hold +0.032 ns at the fast corner
   * - R18
     - Macro clock taps 0.4 ns early leave only 0.2 ns of the 0.6 ns skew
       budget for the registers.
     - minor
     - Taps are about 0.2 ns early, tuned against each macro's own
       registers, and skew is measured over the macro pins too.
     - skew script after the clock tree
     - passed: skew 0.318 ns with macro pins
   * - R19
     - Metal1 and Metal5 both run east to west, so Metal5 straps over the
       band join nothing. The macros' supply pins (``VDD!``,
       ``VDDARRAY!``, ``VSS!``) match no stock connection rule.
     - minor
     - Metal1 rails join vertical TopMetal1 straps through via stacks.
       Metal5 straps are drawn over the macros across both supply bands, and
       the connection rules name the macro pins.
     - grid and IR checks of the first full pass
     - passed: grid and IR (0.04%) in sign-off
   * - R20
     - A split of 1.0 ns for the trunk and 1.4 ns below it does not reach
       the outer macros' clock pins, which are fed through the stack ends.
     - minor
     - 0.7 ns for the trunk and 1.8 ns below it, with 0.2 ns in hand and a
       separate branch for each macro clock pin.
     - insertion-delay script after the clock tree
     - passed: insertion 2.216 ns
   * - R21
     - With a write to ``reg_file`` pending, ``s_axi_aresetn`` falling just
       before a ``clk`` edge clears the slave's valid, address and data
       registers at slightly different times, so ``reg_file`` can take valid
       with a half-cleared address or data (a write to ``TRIP_CAUSE`` can
       erase a latched trip). ``rst_n`` alone can hang the AXI state
       machine, and neither zero-delay simulation nor timing shows either
       fault.
     - serious
     - Each reset is asserted and released synchronously to its own clock,
       so the registers that cross into the other domain clear through timed
       logic. Only the ``trip`` register keeps a direct asynchronous set
       from ``rst_n``.
     - ``+test=resets``
     - passed
   * - R22
     - A finished sum left ``u_bsum`` only when the next block's first
       result replaced it. A stop after vector 1,000 of a 1,000-vector block
       strands all 64 sums, a stop after vector 1,900 strands 900 vectors of
       exposure, and nothing flags either.
     - serious
     - Sums leave at the block's last vector. On a stop the started vector
       finishes and the 64 sums of a partial block are streamed before the
       checker reports stopped. ``BSUM_COUNT`` holds the partial count and
       the next run starts with fresh sums.
     - ``+test=stop``
     - passed
   * - R23
     - Scaling and check registers could be written during a run. With a
       limit of 1,000 and a result of 1,500 that must trip, raising the
       shift by one gives 750 on both channels and no trip, and cutting the
       block length from 1,000 to 500 at vector 900 has no defined outcome.
     - serious
     - Config registers are written only while the checker is stopped. A
       write while it runs or is stopping ends with SLVERR and changes
       nothing.
     - ``+test=axi``
     - passed
   * - R24
     - A ``dm_*`` input constrained against the block's clock port ignores
       the neighbours' clock insertion delay of about 2.5 ns, so timing
       allows 6.25 ns inside the block where 3.75 ns remain in silicon.
     - serious
     - Port budgets count from the mean clock arrival at the block's
       registers (``at_mean_arrival``), which is the balanced insertion
       delay at each corner. Sign-off also checks the arrival at the port
       registers against that mean.
     - sign-off port budgets and clock arrival at the port registers
     - passed: sign-off sdc and clocks
   * - R25
     - The memory clear after the core reset can erase coefficients that
       were already accepted. A host write to word 200 at cycle 10 gets OKAY
       and the clear zeroes the word at cycle 200.
     - minor
     - A host memory access during the clear is held until the clear has
       finished and then takes effect.
     - ``+test=resets``, a write to the last word of each memory in the
       first cycle after reset
     - passed
   * - R26
     - Starting the checker in the middle of a vector gives a false
       malformed trip for 7 of every 550 start cycles, about 1.3% of starts.
     - minor
     - After a start the input unit ignores beats until the first beat with
       channel 0, and the order and spacing checks apply from there. The
       missed-vector timer runs from the start.
     - ``+test=spacing``, a start in each cycle of a vector
     - passed
   * - R27
     - At 53% of 1,046,730 um2 of cells and macros the core is 1662.8 by
       1187.7 um, not the 1686 by 1202 um first quoted (51.65%). The gaps
       and pin windows shrink with it.
     - serious
     - The floorplan script sizes the core from the synthesized netlist,
       counting scan flip-flops and one tie cell for each tied macro pin,
       which gives 0.499 mm2 of cells and a core of 1685.76 by 1202.04 um
       at 53.0%. Every gap and window is budgeted from that core.
     - floorplan check (utilization, outline)
     - passed: 53.0% at 1.400
   * - R28
     - On the turned macros the Metal4 supply bars run east to west, and
       TopMetal1 straps on the stock pitch miss the 18.9 um band of
       VDDARRAY! bars and the short VDD! bars, leaving 64 shapes on
       ``u_bsum`` unconnected.
     - serious
     - The grid adds a TopMetal1 strap wherever the regular pattern misses
       a supply band of a turned macro, and a macro grid drops via stacks
       to Metal4. The supply check requires a via on every Metal4 supply bar
       of every macro.
     - flow supply check (200 bars on each macro)
     - passed: 200 bars on each macro
   * - R29
     - With two tracks between pins, the east windows above and below
       ``u_bsum`` hold 62 pins at the smaller core against 74 trip and
       block-sum pins.
     - minor
     - At the counted core the windows hold 38 and 40 pins for 37 and 37.
       The floorplan check counts pins against window places.
     - floorplan check (pin sides and windows)
     - passed
   * - R30
     - Each upper side window carries both its pins and the nets that come
       down the end gap beside a north stack, up to 98 of 126 tracks on the
       east side.
     - minor
     - The north gaps are budgeted from the netlist, with the spare width in
       the middle gap, where the routes measured heaviest. Global route is
       read for overflow at the gaps and windows.
     - global-route congestion of the placed design
     - passed: no overflow in a gap or window
   * - R31
     - On the turned macros each pin can only be reached by a Metal2 stub at
       right angles to the pin edge, which runs against Metal2's direction,
       for every pin at 0.51 to 0.87 um spacing. It was not shown to fail.
     - minor
     - Kept as a risk until detailed routing has been run on the layout.
     - detailed route of the first full pass
     - passed: detailed route ended with 0 violations
   * - R32
     - Register copies were all made in the RTL, and placement left some far
       from their loads: ``u_mem_access.write_half_copy[0][0]`` 753 um from
       the centroid of its loads, ``u_regs.run_start_copy1`` 556 um and
       ``u_chan_b.b_vec_q_copy`` bits up to 257 um. Slack hid it at 1.0,
       and a faster grade or an ECO would meet it first.
     - serious
     - A stage after global placement (``flow/register_copies.tcl``) moves
       every RTL copy onto the centroid of its own loads and adds a copy
       where a register with less than 15% of the period drives loads in
       two places more than 150 um apart. Loads do not pass between RTL
       copies, because the rtl check then found 342 registers whose next
       state differed. The fanout check fails on a copy more than 150 um
       from its loads without a written reason.
     - fanout check, record ``3_place_copies_final.tsv``
     - passed
   * - R33
     - The base had no spare cells, so no function could be changed in
       metal alone after tape-out, and the repository had no ECO script.
     - serious
     - Groups of a scan flip-flop with reset, NAND2, NOR2, inverter, 2:1
       mux, AND2, OR2 and buffer, inputs tied and outputs open, stand
       within 150 um of every register (``flow/spare_cells.tcl``).
       ``flow/eco_spares.tcl`` connects them on the routed database.
     - spare check, which fails with one group removed
     - passed
   * - R34
     - Global routing of release 1.0 ended with 180 tracks of overflow on
       156 edges, and detailed routing started on it. The straps' via
       stacks closed Metal2 and Metal4 under each strap at every rail, and
       the router's Metal2 reserve for pin access cut the gaps, which hold
       no cells, to 17 tracks a column.
     - minor
     - Via stacks three cuts wide, the Metal2 reserve only in gcells with
       rows, rows cleared in a funnel below each north gap, and the middle
       gap on whole gcells. A residue of one track on each of a few edges
       beside the via stacks is left (runs/global_route_overflow.rst).
     - global-route overflow of the stage's last route
     - open: best figure in the README
   * - R35
     - Hold at the memories' write inputs read +0.063 ns in the flow's last
       report and +0.037 ns at sign-off, against a repair margin of 0.1 ns.
       The global-route estimate gave slower edges at the pins than
       extraction, and the flow used a tenth of the LEF's via resistance
       and nominal capacitance at both corners.
     - serious
     - Estimates and extraction take the LEF's via resistance and the
       sign-off's capacitance factor at each corner (``flow/layer_rc.tcl``),
       and hold is repaired again on the extracted routed layout
       (``flow/route_hold.tcl``). Every memory's write inputs have at least
       0.075 ns at sign-off.
     - sign-off ``slack``, memory hold table in each stage report
     - passed
   * - R36
     - Release 1.2 held its new RTL in ``rtl/`` and rebuilt the frozen
       release 1.1 layout from that release's commit in the git history,
       so ``make signoff`` stopped on a shallow clone, and the frozen
       design's RTL and tests were no longer in the checkout.
     - serious
     - ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``, ``design.json`` and
       the layout scripts hold release 1.1's content again, and ``make``
       builds and checks the release 1.1 layout from them. Change C1's RTL,
       model, testbench and case edits are patches in ``eco/``, which make
       applies to a copy in ``build/eco_rev2`` and stops with a message on
       a patch that no longer applies.
     - base checksums (``eco/release_1.1.sha256``), ``make eco-bench`` in
       CI, release 1.2.1 run from a clone of depth 1
     - passed: release 1.2.1 built and signed off from a clone of depth 1 (run release-1.2.1)
   * - R37
     - Release 1.2's ``equiv`` compared the patched layout with a fresh
       synthesis of the patched RTL and left 42 registers undecided in two
       multipliers that C1 does not touch. The three syntheses tried
       varied only the operator choices, so the item's ``tool:`` row was
       not shown to be the command's fault.
     - serious
     - The new read of ``trip_cause`` makes synthesis recode the other
       operand of lane 1's products (``runs/eco_equivalence_1.2.1.rst``).
       The sign-off now compares the layout with an ECO synthesis: release
       1.1's synthesis with the cones of the 7 changed registers taken from
       a synthesis of the patched RTL (``scripts/eco_netlist.py``), which
       the equivalence check of ``tools/`` proves equal to the patched RTL.
       The ``tool:`` row is removed.
     - sign-off ``equiv`` and ``rtl`` with ``signoff/sar_checker_rev2.toml``;
       ``make release-equivalence``, which fails with a register left out
     - passed: ``equiv`` 6 of 6 items, every register decided (run release-1.2.1)
   * - R38
     - The spare groups were placed for 150 um in a straight line, but a
       spare is wired along the routing axes: on the release 1.1 layout 654
       registers are more than 150 um from a group measured that way
       (farthest 210.7 um), and after C1 1212 are more than 150 um from a
       wholly free group. Global routing still ends with 8 tracks of
       overflow (R34). Both belong to the base placement.
     - minor
     - Not mended on the frozen layout, whose placement a metal-only
       change can't move. :doc:`floorplan` (Spare cells) gives the number
       of groups that a later base needs.
     - ``make spare-reach``, global-route overflow of the stage's last route
     - closed in revision 2.0 by R39 and R40
   * - R39
     - A full-layer revision must keep a wholly free spare group within
       150 um of every register along the routing axes, to the group's
       farthest spare, after legalization has spread the groups over up to
       four rows and after a change has used part of a group.
     - serious
     - The spare stage plans for that metric at 130 um, and
       ``scripts/spares_count.py`` derives the count and its lower bound
       from the layout (:doc:`floorplan`, Spare cells): 83 groups, bound 41
       at 150 um and 53 at 130 um.
     - ``make spare-reach``, ``make spares-count``
     - passed: farthest register 137.3 um, none beyond 150 um (run
       release-2.0)
   * - R40
     - With C1 in the RTL and twice the spare groups, the stage's global
       routes of revision 2.0 ended 21 tracks over on 20 edges, under the
       strap pairs of the operand cells' band and near the middle gap's
       mouth. Clearing every stack near the gap routed cleanly but raised
       the workload's drop at the top level's feed to 2.5%, over the
       block's 1% share.
     - serious
     - The rails join every second strap pair near the gap (checker
       pattern) and over the operand cells (whole columns), with spans
       bounded to two pitches; the channel mouths keep no stack under their
       first pair; the operand cells are padded; setup is repaired once at
       placement (runs/global_route_overflow.rst, Revision 2.0).
     - global-route overflow of the stage's first and last routes,
       ``make ir-feed``, sign-off ``ir``
     - passed: no overflow on any of the stage's routes, workload drop
       0.68% at the stated feed (runs grt20-final, ir-feed-grt20-final,
       release-2.0)
   * - R41
     - The pin placer reordered 150 of the 263 signal pins between release
       1.2.1 and release 2.0, some between Metal2 and Metal4, and no check
       holds the pins. A top level built on one release's abstract cannot
       take the next.
     - serious
     - Every signal pin is fixed from ``flow/pin_positions.txt``, taken
       from release 2.0's final DEF by ``scripts/pin_file.py``, and the
       outline is release 2.0's. ``make abstract-check`` compares the
       abstract's die, pins, straps and obstructions with release 2.0's
       (``eco/abstract_2.0.txt``), and a sign-off fault moves one pin and
       sees it fail (:doc:`floorplan`, Pins).
     - ``make abstract-check``, sign-off fault ``abstract_pin_moved``
     - passed: the abstract equals release 2.0's in 265 pins and 629
       shapes, and the pin order file is the same; the fault fails the
       check (run release-2.1)
   * - R42
     - The clock network rose from 5.57 mW in release 1.2.1 to 6.25 mW in
       release 2.0, and nobody knew why.
     - minor
     - Traced with the power breakdown (runs/power_2.0.rst): the same
       activity, but the tree's last stage above the registers turned from
       126 ``inv_8`` cells into ``buf_4`` and ``buf_8`` cells, which burn
       about twice the internal power an edge. Change C2 took most of the
       free-running tree's sinks off it instead.
     - ``make power-table``
     - explained (runs/power_2.0.rst); clock network 3.887 mW in revision
       2.1 (run release-2.1)
   * - R43
     - Release 2.0's global routes were clean with about one track to spare:
       variants of its zones ended 1 to 10 tracks over. A placement change
       for power can bring tracks back.
     - serious
     - The margin is recorded and the routes kept at zero. Revision 2.1
       needed bare rails below the inner stacks' corners, a keep-out there,
       a wider checker zone and slack-blind global routes
       (runs/global_route_overflow.rst, Revision 2.1).
     - global-route overflow of every route of the stage, ``make ir-feed``
     - passed: no overflow on any route of the stage; about one track to
       spare, tightest area at 109% in the routability check (runs
       grt21-final, release-2.1)
   * - R44
     - The mutant that drops the sequence cause from ``cause_latched`` is
       killed only by the fault bench, which is an extra bench and counts
       at no release.
     - minor
     - None. The testbench is locked for release 2.1, so the weakness stays
       listed in :doc:`verification` unchanged.
     - fault bench (``make fault-bench``)
     - open, listed
   * - R45
     - The worst path of any mode in release 2.0 runs in capture mode from
       ``rst_n`` to ``s_axi_awready`` (+0.600 ns), and no document says why
       a reset pin reaches an AXI4-Lite output in one cycle.
     - minor
     - :doc:`integration` (Resets) explains it: the ready outputs are gated
       by the core's synchronized reset, and in test mode the bypass hands
       ``rst_n`` straight to that gate. Revision 2.1 keeps both.
     - sign-off ``slack`` (capture mode), ``make worst-paths``
     - explained; in revision 2.1 the worst path of every timed mode is
       the Hermitian unit's first stage (+0.503 ns), and the reset path is
       not among the five worst of capture mode (run release-2.1)

   * - R46
     - Release 2.1 timed at the 150 MHz grade's 6.666 ns fails 13
       endpoints (WNS -0.103 ns, TNS -0.500 ns), seven in the Hermitian
       unit's first stage and six in channel B's, on paths 30 to 33 cells
       deep with single-strength cells that repair at 7.272 ns had no cause
       to touch.
     - major for the grade
     - The layout is built at 6.666 ns (``constraints/flow.sdc``), and its
       repair sizes the cones: no RTL change, no useful skew
       (runs/speed_150.rst).
     - sign-off ``slack`` of ``signoff/sar_checker_150.toml`` and
       ``signoff/sar_checker.toml``, own routed-stage-fill
     - closed at 150 MHz in revision 2.2 (run release-2.2)
   * - R47
     - The stage fill check grouped the stages by ``a_s``, ``b_s`` and
       ``c_s`` and left the Hermitian unit's ``h_s1`` and ``h_s2`` out, so
       ``h_s1`` at 97.3% and -0.103 ns (release 2.1 at 6.666 ns) would not
       have been judged.
     - minor
     - The placed and routed stage checks judge ``h_s1`` and ``h_s2``.
     - own stage-fill, routed-stage-fill
     - fixed in revision 2.2 (commit decefbd)
   * - R48
     - At the stated TopMetal2 feed and the default activity, the drop of
       release 2.1 was 3.69% / 2.86%, over 3% on ``VDD``, because rail
       stacks were left bare under the stack corners and over the Hermitian
       operands to win routing tracks.
     - major
     - ``make ir-feed`` now fails a default-activity run over 3% on either
       rail, at each grade (``GRADE=150``). Revision 2.2 reads 2.61% /
       2.69% at 150 MHz with revision 2.1's zones. Three trials that
       restored stacks where the drop peaks each left one or two tracks
       of overflow and were dropped (runs/global_route_overflow.rst,
       Revision 2.2).
     - ``make ir-feed`` at both grades
     - met in revision 2.2 with about 0.3% to spare; the bare zones stay
       (runs ir-feed-2.2-pre, ir-feed-2.2)
   * - R49
     - Global routing of revision 2.1 was slack-blind and made no repair at
       global route, because that repair reopened a track or two.
     - minor
     - Revision 2.2 routes by slack and repairs at global route again, with
       0 overflow on every route; the repair costs 8,900 um2 and 0.27 mW
       for no sign-off slack (run grt22-td, runs/speed_150.rst).
     - the flow's ``5_1_grt.log``, ``make route-margin``
     - in revision 2.2 (run release-2.2)
   * - R50
     - The global route of revision 2.1 had about one track to spare, and a
       faster grade sizes up cells.
     - minor
     - The margin is recorded again: trials one change away end one or two
       tracks over, and the routability check reads 107%.
     - ``make route-margin``, runs/global_route_overflow.rst
     - recorded for revision 2.2
   * - R51
     - A mutant that holds one of the clock gates of C2 open costs only
       power, so no bench can catch it.
     - minor
     - None; the testbench is locked and the design is not changed to
       remove a mutant. It stays listed in the README.
     - none
     - open, listed
   * - R52
     - Release 2.0's build from 6e2432f was fetched but not repeated.
     - minor
     - Not required. Release 2.1's build from 117f584 on a clone of depth
       1 is the release run itself (run release-2.1), and the README says
       how to repeat it.
     - run release-2.1
     - stands as recorded
   * - R53
     - In the capture mode at 150 MHz the path from ``rst_n`` through the
       test-mode reset bypass to ``s_axi_wready`` has 0.866 ns for its
       cells (one core period of ``set_max_delay`` less the 5.8 ns output
       budget), and release 2.1 timed at 6.666 ns met it by 0.005 ns.
     - minor
     - Repair at 6.666 ns sizes the output buffer up; :doc:`integration`
       (Resets) keeps the explanation of R45.
     - sign-off ``slack`` of ``signoff/sar_checker_150.toml`` (capture mode)
     - the worst path of the 150 MHz grade, met (run release-2.2)
   * - R54
     - The global-route estimate of revision 2.2 read about 0.6 ns below the
       sign-off's extraction, so the repair at global route sized up 3,272
       cells for no sign-off slack (8,900 um2, 0.27 mW).
     - minor
     - Revision 2.3 gives the estimate the fitted wire values
       (``flow/global_route_rc.tcl``). Its estimate reads +0.030 ns
       against +0.176 ns extracted at 150 MHz, and the repair finds no
       setup to repair. A run without it (r23-norepair) signed off at
       150 MHz with 0.05 ns less setup slack for 2,100 um2 less cell area
       and the same power, so the repair is kept
       (runs/grt_correlation.rst).
     - ``make grt-correlation GRADE=150``, the flow's ``5_1_grt.log``
     - met in revision 2.3 (run rebuild-2.3)
   * - R55
     - Revision 2.2 left 1,026 rail via stacks bare, so the drop at the
       stated feed at the default activity met 3% by about 0.3%.
     - serious
     - Every stack is kept, two cuts wide. The drop at the default activity
       reads 1.624% / 0.959% (revision 2.2: 2.612% / 2.691%) at 150 MHz.
     - ``make rail-stacks-check`` (own check, and on the placed layout in
       CI, each seen to fail with one stack removed), ``make ir-feed``
     - met in revision 2.3 (run rebuild-2.3)
   * - R56
     - With every stack kept the nets of the middle gap, which turn east or
       west in the band's top rows and at the channel mouths, overflowed
       global routing under the first strap pairs beside the gap by 1 to 35
       tracks.
     - serious
     - The funnel below each north gap is twelve rows deep and 40 um wider
       on each side, past the first pair; the channel rows below the
       capture rows end past the first pair at the gap; no cell stands under
       the first two pairs at the mouths and below the inner stacks'
       corners; placement density 0.52. Every route of the stage is at 0,
       with about one track of margin (runs/global_route_overflow.rst,
       Revision 2.3).
     - the flow's ``5_1_grt.log``, ``make route-margin``
     - met in revision 2.3 (run rebuild-2.3); margin recorded
   * - R57
     - The looser placement costs cell area: 593,220 um2 on r23-X, over the
       goal of 592,000.
     - minor
     - After the stage's repairs the global-route stage sizes cells down on
       paths with slack to spare, keeping 0.1 ns of setup slack on the
       fitted estimate (``GLOBAL_ROUTE_RECOVER_POWER``): 587,319 um2.
     - cell area in the flow's ``6_report.log``, sign-off ``slack`` and
       ``power``
     - met in revision 2.3 (run rebuild-2.3)
   * - R58
     - Revision 2.2's Liberty views time two inputs of a gate that one port
       reaches as switching together, a few ps pessimistic in 11 or 12 hold
       tables at each corner.
     - minor
     - The views are written with each input timed on its own
       (``tools/timing_view.tcl``), as the derivative's are.
     - ``make views-check`` at every corner
     - met in revision 2.3 (run rebuild-2.3)
   * - R59
     - ``flow/layer_rc.tcl`` stopped under plain OpenROAD, whose
       ``sta::scenes`` returns names where the layout tool returns scene
       objects.
     - minor
     - The file takes either. ``report_layer_rc`` reads the same values at
       both corners under both.
     - by hand (commit 4ae19b1)
     - fixed
   * - R60
     - The release run of 3.0 exited non-zero: a sign-off process of a
       stopped earlier run still wrote into its folder.
     - minor
     - ``scripts/release_run.sh`` runs each release in its own process
       group, refuses to start while a recorded group or any sign-off run is
       alive, and takes a new clone and an empty build folder; the README
       gives the procedure. The script reads a copy of itself, since a
       checkout that changed it under the candidate run rebuild-2.3 stopped
       that run after its first step.
     - the release run (``runs/release_2.3.rst``)
     - met: run release-2.3 found no earlier run alive and ended with
       every step at exit 0
   * - R61
     - The derivative's top and ``mem_access`` are copies of
       ``sar_checker``'s, so a change to one must be made in both.
     - minor
     - :doc:`specification` (Copied RTL files) lists the parts that differ
       with their reasons; the copies must be equal elsewhere.
     - ``make copies-check`` in CI, which must first fail on one changed
       line in each level's file
     - met
   * - R62
     - The derivative's power at the default activity fell from 221 to
       127 mW with its word flags, and the cause was not known.
     - minor
     - Explained by group (runs/power_default_activity.rst): the fall lies in
       channel B's products, whose synthesis paired the vector with the
       flagged eigenvector words; most of any default-activity figure enters
       through the held ``scan_en``, which the activity propagation does not
       hold. The drop check at the default activity is a stress case, not a
       power figure.
     - ``make power-default``
     - explained
   * - R63
     - At placement density 0.50 the register copy stage stopped: taking out
       a register's buffers can leave one movable load, and the far part of
       its loads was empty.
     - minor
     - Such a register gets no timing copy.
     - the flow's ``3_3_place_gp.log`` (trial r23-H)
     - fixed
   * - R64
     - The fanout check set aside the scan data pin and the lockup latch's
       D, which requirement 8 does not. Counted in full, each write-mask
       half select drove 33 loads: ten registers in revision 2.3, six in
       release 3.0.
     - serious
     - The check counts every load but clock, scan enable and reset. The
       RTL holds each half select twice for each half of each memory, 16
       mask pins a copy, and the copy stage parts a register's loads at 31,
       less the gates that stay with it, splitting an inverter that alone
       carries more.
     - ``make fanout`` for both levels (own check, and in CI), which fails
       on the placed layouts of commit b68d3bf
       (``runs/register_copies.rst``)
     - met: no register over 32 loads among 3,784 and 3,525 (run
       release-2.4)
   * - R65
     - With four mask nets each, the outer memories' mask copies sent
       their nets through the middle gap into their channels, and the
       first global route ended 14 tracks over.
     - minor
     - In the stacked floorplan a copy whose loads lie at a channel fence
       stands at the channel's end by the die edge.
     - the flow's ``5_1_grt.log`` (``runs/global_route_overflow.rst``,
       Revision 2.4)
     - open: the first route ends 6 tracks over and the later routes 2,
       in the band at the top of the Hermitian unit and east of the middle
       gap (run release-2.4); revision 2.3 ended every route at 0
   * - R66
     - A core reset pulse of the documented minimum, 4 ``clk`` cycles, can
       release the ``trip`` register's set before the synchronized core
       reset has made its D 1, so ``trip`` can fall for a cycle during the
       reset.
     - serious
     - The minimum low time of ``rst_n`` is 6 ``clk`` cycles (3
       ``axi_clk``) in every document that gives it. The constraint comment
       and the crossing's reason rest on that minimum. The design does not
       change.
     - documents (:doc:`specification`, Clocks, resets and modes;
       :doc:`integration`, Resets; :doc:`interface`, AXI4-Lite port)
     - documented; the testbench and the four-state bench apply ``rst_n``
       at 6 cycles, alone and with ``s_axi_aresetn``, and pass on the RTL
       and the released netlists of both levels (run benches-0fea713);
       pulses of 4 and 5 cycles, below the minimum, were not simulated
   * - R67
     - Comments in ``flow/config.mk``, ``flow/pdn.tcl`` and
       ``flow/after_pdn.tcl`` and a paragraph of :doc:`floorplan` still
       described settings that revision 2.3 had changed (fitted wire values,
       three-cut stacks, thinned stacks, density 0.60).
     - minor
     - Rewritten to the settings of both levels.
     - by reading (commit f1b99e1)
     - fixed

Changes after release
---------------------

A change after the RTL freeze needs a change request, and is listed here with
what it changes. Its status is that of the release that carries it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 40 15 10

   * - ID
     - Change request
     - What it changes
     - Covered by
     - Status
   * - C1
     - Release 1.2 change request: a start over a latched trip is refused,
       and ``ID`` reads 0x5A4C0002, the block's metal revision. A ``CTRL``
       write of ``RUN`` = 1 while stopped, with the clear finished and any
       ``TRIP_CAUSE`` bit set, changes nothing and ends with SLVERR. The
       other rows of the ``CTRL`` table stand.
     - :doc:`specification` (Run control) and :doc:`interface` (``ID``,
       the ``CTRL`` table and Where requests meet). The register file
       (``eco/rev2_rtl.patch``): the run request and the start refusal read
       any latched cause, and the block identifier. The testbench, the
       model's run-control table, the cases and the fault bench
       (``eco/rev2_tb.patch``, ``eco/rev2_model.patch``,
       ``eco/rev2_cases.patch``). The layout changes in metal alone, with
       16 spare cells (``eco/rev2.tcl``, runs/eco_1.2.rst).
     - ``+test=start_refusal``, fault bench, sign-off ``frozen``, ``rtl``,
       ``equiv`` and ``gatesim``, the equivalence check of ``tools/``
     - release 1.2 in metal alone, as patches in ``eco/`` (release 1.2.1,
       commit 6f2cbd0); in ``rtl/`` from revision 2.0, with ``ID``
       0x5A4C0200 (run release-2.0)
   * - C2
     - Release 2.1 change request: at least 10% less power on the workload
       (21.3 mW or less against release 2.0's 23.66 mW) as a drop-in
       replacement, with the ports, latencies and ``ID`` of revision 2.0.
     - Clock gates on registers that hold their value, each on the power
       table's reason (runs/power_2.0.rst), with the saving of its
       registers and their gate on the workload, release 2.0 against
       revision 2.1 (run release-2.1):

       - the eight memories' capture registers load only in the cycle after
         a read (``rtl/sram_256x64.sv``, ``rtl/sram_64x64.sv``): 3.000 to
         0.981 mW;
       - channel A's and B's ``RESULT_SHIFT`` copies and saturation masks
         load only when ``RESULT_SHIFT`` differs from them (``rtl/chan_a.sv``,
         ``rtl/chan_b.sv``): 0.623 to 0.008 mW;
       - the vector count, the AXI read data (``rtl/reg_file.sv``), the
         memory read data (``rtl/mem_access.sv``), the block-sum addend and
         the block count (``rtl/block_sum_unit.sv``) load only when they
         change: 0.761 to 0.041 mW.

       The free-running clock tree lost most of those registers' sinks:
       the clock network fell from 6.253 to 3.887 mW. The layout keeps
       release 2.0's die and pins (R41).
     - locked testbench and fault bench, sign-off ``bench``, ``gatesim``,
       ``rtl``, ``equiv``, ``mutants``, goal ``power_mw``,
       ``make abstract-check``
     - revision 2.1 (run release-2.1)
   * - C3
     - Release 3.0 change request: a cost-down derivative with the function,
       ports, register map, ``ID`` and cycle timing of revision 2.1, in which
       channel A's matrices and channel B's eigenvectors each sit in one
       RM_IHPSG13_1P_512x64_c2_bm_bist, at 137.5 MHz, as a second level
       (``sar_checker_m6``) beside ``sar_checker``.
     - :doc:`specification` (Six-memory derivative). ``design_m6.json``
       takes ``rtl/m6/sar_checker.sv``, ``rtl/m6/mem_access.sv`` and
       ``rtl/m6/sram_512x64.sv`` in place of the top, ``mem_access`` and
       ``sram_256x64``. ``u_mat_a`` and ``u_eig_b`` hold word 16p + s,
       the host windows keep their addresses, and the clear covers 512
       words in 512 cycles. Each channel's word is its capture register
       ANDed with a flag of the cycle after its read, copied once for each
       byte (``u_mem_access.mat_valid_copy`` and ``eig_valid_copy``, commit
       355835d). The flags stand where the read-select multiplexer of
       ``sar_checker`` stood, keep the operands still between reads and
       keep every capture register within 32 loads, where channel B's 40
       product inputs would otherwise hang on ``u_eig_b``'s registers (up
       to 42 loads). They are not visible at any port. The read-data nets keep their two pins. A
       mutant that holds a flag at 1 would cost power only and would
       survive, like one that holds a clock gate open. None was drawn.
       The level has its own constraints, outline, pins and sign-off
       configuration (``signoff/sar_checker_m6.toml``) and a clear bench
       (``tests/m6/sar_checker_clear_tb.sv``). Commit 4fd1eb7 adds files
       and changes none, so ``sar_checker`` compiles exactly as released.
     - locked testbench, fault bench, coverage and mutants on the
       derivative's RTL, the clear bench, the level's sign-off,
       ``make memory-pins-check``, ``make abstract-check`` against
       ``eco/abstract_m6_3.0.txt`` and ``make views-check`` against
       ``eco/release_3.0_m6.sha256`` for ``sar_checker_m6``, and
       ``make views-check`` for ``sar_checker``
     - RTL of commit 355835d checked (run rtl-m6-b): 12 of 12 runs, 99.3%
       lines, 99.1% branches, mutants 29 of 30 and 20 of 20, fault bench
       27,411 checks and clear bench passed. Layout and sign-off in
       release 3.0 (runs/release_3.0.rst)
   * - C4
     - Release 2.4 change request (row R64): no register drives more than
       32 loads with the scan chain's load counted. Each write-mask half
       select drove 32 mask pins and its successor's scan data pin.
     - ``rtl/mem_access.sv`` and ``rtl/m6/mem_access.sv`` hold four mask
       registers for each host-written memory (bits 1:0 the low half, 3:2
       the high), 20 in ``sar_checker`` and 12 in the derivative; the
       memory wrappers take one mask net for each 16 bits (commit
       4e3c024). No port, register, ``ID`` or latency changes. The copies
       table of the derivative's top files follows.
     - locked testbench, fault bench, coverage and mutants on both levels'
       RTL, the clear bench, ``make copies-check``, ``make fanout`` and the
       sign-off of all three configurations
     - release 2.4 (runs/release_2.4.rst)

Six-memory derivative
---------------------

The plan of the derivative was reviewed in the same way, from the
requirements and the plan alone. The review recomputed and confirmed the
macro areas (502,161 against 574,679 um2), the read access of 6.42 to
6.56 ns against 5.15 to 5.29 ns and the failure by about 0.4 ns at
6.666 ns, the equal input setup and hold of the two macro types, and the
equal leakage of one 512x64 and two 256x64. The status of rows D1 to D7 is
that of commit 355835d for the RTL and benches (run rtl-m6-b) and of the
release candidate built at commit c815f17 from an empty folder for the
layout (run rebuild-m6-3.0b). The sign-off of that layout (run release-3.0),
with its timing and power, is recorded in runs/release_3.0.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 15 7

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - D1
     - Requirement 5 asks for four 256x64 macros. The derivative has two
       512x64 macros, and the repository holds a second level.
     - serious
     - Kept. The derivative is the same design with another memory option,
       and ``sar_checker`` keeps requirement 5 and stays as released.
       :doc:`specification` (Six-memory derivative) states where the
       derivative departs (memories, clear length, die) and nothing else.
     - :doc:`specification`, ``make views-check`` for ``sar_checker``
       against release 2.2, and ``make views-check
       LEVEL=sar_checker_m6`` against ``eco/release_3.0_m6.sha256``
     - stated. The derivative's checksum list (16 files) was written from
       run rebuild-m6-3.0b. The first release run (release-3.0a, commit
       d8cbcd2) failed ``make views-check LEVEL=sar_checker_m6`` on a clock
       pin half a pin past the die's west edge, fixed in commit 1219cb0.
       Views judged in release 3.0
   * - D2
     - Taking the Liberty's read energy (55.9 against 42.1 pJ at the slow
       corner) as drawn in every cycle, the macros alone would use 20.4 mW
       of the 21.3 mW goal.
     - minor
     - Rejected in size. The sign-off gives 0.48 mW for a 256x64 at 30 M
       reads a second on the workload. Scaled by the 512x64's 1.39 times
       higher read energy, each channel's memories rise from about 0.96 to
       about 1.33 mW and the block by about 0.75 mW, to near 18.5 mW.
     - power at placement (``make power-stage POWER_STAGE=3_place``)
       against about 18.5 mW, sign-off goal ``power_mw``
     - judged in release 3.0
   * - D3
     - A die window of 1.93 to 1.97 mm2 assumed revision 2.1's cells. Two
       macros fewer remove about 12,800 um2 of capture registers, read
       multiplexers and hold cells, which gives about 1.925 mm2.
     - serious
     - The window is 1.91 to 1.97 mm2 (cells of about 485,000 to
       515,000 um2). The outline is sized at 53% and 1.4:1 from the
       derivative's own synthesis, and no cell is added to reach a size.
     - outline check, sign-off goal ``die_area_um2``
     - 490,111 um2 of cells and a die of 1.9225 mm2 (run
       rebuild-m6-3.0b). Outline check and goal ``die_area_um2`` judged
       in release 3.0
   * - D4
     - The clear takes 512 cycles and the testbench checks no clear length,
       so the one change seen at the ports would go untested.
     - serious
     - A bench of the derivative's own checks ``STATUS`` across the end of
       the clear, a host access held from the first cycle after reset, and
       a core reset in the clear's last cycle with a write held. The locked
       testbench runs unchanged.
     - ``make clear-bench LEVEL=sar_checker_m6``, also an extra bench of
       the level's sign-off
     - passed on the RTL of commit 355835d (run rtl-m6-b). At commit
       c6ee320 it gave 779 checks on the derivative and 40 of 779 failing
       on the clear of ``sar_checker``
   * - D5
     - The pins were planned with the demodulator and AXI4-Lite on the
       west and south and the block sums on the east and south, against
       requirement 10's edges.
     - serious
     - Pins keep requirement 10's edges. The side pins stand in the
       136.08 um of each side edge below the memory columns, and the rest
       along the south edge.
     - pin-side check (``make flow-check LEVEL=sar_checker_m6``,
       ``scripts/check_floorplan.py --rows columns``), and ``make
       abstract-check LEVEL=sar_checker_m6`` against
       ``eco/abstract_m6_3.0.txt``
     - pins placed within their spans on the release candidate, with
       ``clk`` from x 0 to 0.72 um (run rebuild-m6-3.0b, :doc:`floorplan`,
       section Pins of the derivative). ``eco/abstract_m6_3.0.txt`` lists
       265 pins from its LEF. Abstract and pin-side checks judged in
       release 3.0
   * - D6
     - Two modules are named ``sar_checker``.
     - minor
     - Kept. The testbench instantiates ``sar_checker`` and checks ``ID``,
       so the derivative keeps both. The base compiles exactly as released,
       and the views are named by level.
     - ``make views-check`` for ``sar_checker`` against release 2.2, and
       for ``sar_checker_m6`` against ``eco/release_3.0_m6.sha256``
     - judged in release 3.0
   * - D7
     - The read margin of +0.2 ns takes the Liberty's smallest load. At
       6.56 ns it is about 0.16 ns before setup and clock OCV.
     - minor
     - The 512x64 clock pins are a clock-tree target, about 0.2 ns early
       against their capture registers. After the tree, a memory outside
       the channels that leads its registers by less than 0.25 ns
       (``MEMORY_LEAD_MIN``) is moved up its single-load branch
       (``flow/cts_repair.tcl``). The read slack is reported from the
       first placement on.
     - read slack at placement (``3_place_memories.rpt``), the lead lines
       of the tree log, ``make memory-pins-check`` and sign-off ``slack``
     - leads after the tree 0.274 ns (``u_mat_a``, not moved) and
       0.309 ns (``u_eig_b``, moved up one level) (run rebuild-m6-3.0b).
       Memory-pin check and slack judged in release 3.0
       (runs/release_3.0.rst)

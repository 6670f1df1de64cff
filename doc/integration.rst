Integration notes
=================

``sar_checker`` is handed to the chip as one hard block of 1709.76 by
1220.94 um (2.0875 mm2) with its eight SRAMs inside. It has one clock port,
two asynchronous resets and four interfaces: the demodulator on the west
edge, ``trip`` and the block sums on the east edge, and AXI4-Lite, the resets
and scan on the south edge. These notes give what the top level must provide
and what it may do around the block.

These notes describe revision 2.4. It is revision 2.3's RTL with change C4
(:doc:`design_review`), placed and routed again inside release 2.0's
outline, with release 2.0's pins and supply straps. One layout, built at
6.666 ns, is judged at both grades, the specification's 137.5 MHz and
150 MHz (``clk`` at 6.666 ns, ``axi_clk`` at 13.332 ns). Change C4 is inside
the block. Each write-mask half select is held twice for each half of each
host-written memory, so that one register drives 16 mask pins, and 17 loads
with the scan data pin of the next register in its chain. No register then
drives more than 32 loads (``doc/floorplan.rst``, section Register copies).
The ports, their behaviour, every latency in cycles, ``ID`` (0x5A4C0200),
the outline, the pin places and the straps are unchanged, so revision 2.4
is a drop-in replacement for releases 2.0 to 2.3. Revision 2.3 stays
buildable from commit 232d41c, whose copy of these notes describes it. The
six-memory derivative, a part of its own, has its section at the end.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - ``axi_clk``
     - Sign-off configuration
     - Mode constraints
   * - 137.5 MHz
     - 7.272 ns
     - 14.544 ns
     - ``signoff/sar_checker.toml``
     - ``func.sdc``, ``capture.sdc``, ``shift.sdc``
   * - 150 MHz
     - 6.666 ns
     - 13.332 ns
     - ``signoff/sar_checker_150.toml``
     - ``func_150.sdc``, ``capture_150.sdc``, ``shift.sdc``

Shift runs at 40 ns in either grade. The layout is built at 6.666 ns, which
covers the slower grade. Its worst slacks (ns, slow corner for setup) and
the workload's power, from the sign-off reports of run release-2.4:

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup, any mode
     - Setup, functional mode
     - Hold, fast corner
     - Workload power
   * - 137.5 MHz
     - +0.752 (func and capture)
     - +0.752
     - +0.099
     - 17.81 mW
   * - 150 MHz
     - +0.146 (func and capture)
     - +0.146
     - +0.099
     - 19.43 mW

Both grades stay within the chip's power goal of 21.3 mW. The worst setup
path of either grade is a register path of the Hermitian unit's first stage
(``u_hermitian.h_select1[2]`` to ``u_hermitian.h_s1_first[1][21]``), which
capture mode times as well. The capture-mode path from ``rst_n`` to
``s_axi_wready`` follows it by 0.013 ns at both grades (section Resets).
Against revision 2.3 at 150 MHz (run release-2.3), the functional slack
fell from +0.176 to +0.146 ns, hold rose from +0.072 to +0.099 ns (section
Fast corner), and the power rose from 19.25 to 19.43 mW (17.65 to 17.81 mW
at 137.5 MHz).

In run release-2.4, ``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF
PASS for all three configurations, 29 checks each. Every own check of both
levels passed but the spare reach check of ``sar_checker``, which failed
on two registers (section Spare cells and ECOs), so the step ended with
exit 2. The ``--release`` runs of the same build then gave SIGNOFF PASS for
all three configurations, 30 checks each, with 12 of 12 faults at either
grade and 13 of 13 for the derivative. The spare reach, the global route's
overflow and the cell area of revision 2.4 stand open in
``signoff/pending``, and the run itself is recorded in
``runs/release_2.4.rst``.

Each section names the run that its figures come from. Where none is named,
they come from the layout and views of run release-2.4, built from commit
e0722ff on a clone of depth 1 in an empty folder.

What the top must read again
----------------------------

Revision 2.4's views were compared with revision 2.3's by script.
``scripts/compare_abstracts.py`` takes the two abstracts and pin order
files, lists every difference of shapes, pin order and antenna figures, and
then compares the rest of the LEF line for line. The Liberty views were
compared by pins and arcs, and the written constraints line for line.
Revision 2.3's views are those of ``eco/release_2.3.sha256`` (18 of 18 files
equal), and revision 2.4's those of run release-2.4.

- The outline, the pins, the supply straps and the obstructions are kept.
  ``make abstract-check`` finds the abstract's size, all 265 pins with their
  shapes (the 263 signal pins and the ``VDD`` and ``VSS`` strap pins) and
  the obstructions on every layer, 629 shapes in all, equal to release
  2.0's (``eco/abstract_2.0.txt``). The pin order file is revision 2.3's
  byte for byte, which is release 2.0's.
- The antenna figures of 254 of the 263 signal pins differ, since the nets
  behind the pins were routed again. For 28 of them the cell at the pin
  changed, and with it the gate area (8 inputs) or the diffusion area
  (20 outputs) (section Antennas at the edge).
- Without its antenna statements the LEF equals revision 2.3's line for
  line, so nothing else in it changed.
- The Liberty views differ at every corner. They have the same 263 pins
  and the same 510 arcs, by pin, related pin, type and sense, but every
  arc's tables hold new values and most pin capacitances differ, since the
  block was synthesized, placed and routed again.
- The written mode constraints are revision 2.3's line for line in every
  mode and grade, except for the reference register of the port delays.

So the top keeps its floorplan, pins and supply connections, and reads the
new LEF for its antenna figures and the new Liberty views for timing. The
reference register of the port delays is now the register nearest the new
tree's mean clock arrival. The budgets are unchanged, and a top that reads
the written constraints should take the new ones.

Outline and pins
----------------

The abstract (``sar_checker.lef``) has the die as its size, with the origin
at the south-west corner. Every signal pin is a shape 0.2 um wide that
reaches 0.72 um into the die from its edge. No pin stands on the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span from the south-west corner (um)
     - Pins
   * - west
     - Metal3
     - 74.34 to 107.94
     - 30: ``clk`` (lowest, at 74.34), ``dm_valid``, ``dm_last``,
       ``dm_channel``, ``dm_fwd_i``, ``dm_fwd_q``
   * - west
     - Metal3
     - 895.86 to 915.18
     - 24: ``dm_rfl_i``, ``dm_rfl_q``
   * - east
     - Metal3
     - 77.70 to 107.94
     - 37: ``bs_valid``, ``bs_ready``, ``bs_last``, ``bs_index``,
       ``bs_data[63:36]``
   * - east
     - Metal3
     - 895.86 to 928.62
     - 37: ``trip`` (highest), ``bs_data[35:0]``
   * - south
     - Metal2 and Metal4
     - 800.16 to 909.60
     - 135: ``s_axi_*``, ``axi_clk_en``, ``rst_n``, ``s_axi_aresetn``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The exact place of every pin is in ``sar_checker_pins.txt``. Within each
span the order is that of revision 2.0, which revisions 2.1 to 2.4 keep
(the pins are fixed from ``flow/pin_positions.txt``), and differs from
release 1.2.1's. Four inputs reach no logic, because the slave ignores
address bits 1:0 (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``). Two outputs
are tied low, because a response is OKAY or SLVERR (``s_axi_bresp[0]``,
``s_axi_rresp[0]``).

Supply
------

The block's grid ends on TopMetal1, in straps 4 um wide that run from the
south edge to the north edge. The straps are the supply pins. VDD and VSS
straps stand in pairs on a 37.8 um pitch. One more ``VDD`` strap lies over a
supply pin of the column memory ``u_prod1``, which no regular strap of its
net crosses (``doc/floorplan.rst``, section Power grid).

.. list-table::
   :header-rows: 1

   * - Pin
     - Shapes on TopMetal1
     - Centres of the straps
   * - ``VDD``
     - 46 straps, full height
     - every 37.8 um from 30.08 to 1693.28 um, and 19.53 um
   * - ``VSS``
     - 44 straps, full height
     - every 37.8 um from 38.08 to 1663.48 um

The abstract also gives each strap a pin shape 1.64 um long at each end,
which the strap covers.

The memories' ``VDD!`` and ``VDDARRAY!`` run at the core supply and join
``VDD`` inside the block, and ``VSS!`` joins ``VSS``. There is one supply
domain.

Via stacks join the Metal1 rails to the straps. Every rail keeps its stack
at every crossing with a strap of its net, and each stack is two cuts wide.
The router's room under the straps comes from the narrower stacks and from
the rows and cells kept out of the gap funnels, the channel mouths and the
stack corners (``doc/floorplan.rst``, sections Power grid and Gap budget).
The own rail stack check (``make rail-stacks-check``) counts 4,826
crossings on ``VDD`` and 4,836 on ``VSS`` in the final DEF of run
release-2.4, each with a full stack two cuts wide, as in revision 2.3.

The top feeds the straps on TopMetal2, as the feed run states it:

- horizontal TopMetal2 lines 10 um wide across the whole block width, a
  ``VDD`` line every 100 um at most and a ``VSS`` line halfway between two
  ``VDD`` lines, so that neighbouring lines stand 40 um apart
- a TopVia2 array of 2 by 5 cuts at every crossing of a line with a
  full-height strap of its own net (12 lines of each net, 552 ``VDD`` and
  528 ``VSS`` landings)

The current per rail is the power at 1.2 V, typical corner, in the feed
runs (``make ir-feed GRADE=150`` and ``GRADE=137.5``). The default activity
is the flow's vectorless estimate and is the bound. The feed runs are those
of run release-2.4.

.. list-table::
   :header-rows: 1

   * - Grade
     - Workload
     - Default activity
   * - 137.5 MHz
     - 14.7 mA (17.69 mW)
     - 183 mA (219.8 mW)
   * - 150 MHz
     - 16.1 mA (19.30 mW)
     - 200 mA (239.6 mW)

The static drop limit of 3% per rail is divided between the levels, since
their drops add. The block takes 1.0% (12 mV) from the TopMetal2 landings to
its cells, and the top takes 2.0% (24 mV) from its supply to the landings at
the block's current. With sources only at the landings, the feed runs read
the following worst drops in the block, ``VDD`` / ``VSS``.

.. list-table::
   :header-rows: 1

   * - Activity
     - Layer resistances
     - 137.5 MHz
     - 150 MHz
     - Revision 2.3 (150 MHz)
   * - workload
     - flow
     - 0.169% / 0.143%
     - 0.185% / 0.156%
     - 0.095% / 0.174%
   * - workload
     - kit
     - 0.069% / 0.060%
     - 0.076% / 0.065%
     - 0.063% / 0.071%
   * - default
     - flow
     - 1.975% / 1.579%
     - 2.155% / 1.722%
     - 1.624% / 0.959%
   * - default
     - kit
     - 1.423% / 1.302%
     - 1.520% / 1.420%
     - 1.700% / 1.502%

The revision 2.3 figures are from run release-2.3.
``make ir-feed`` fails when the workload exceeds the block's 1% share on a
rail, or when a default-activity run exceeds the 3% limit on a rail. Both
grades pass. At the default activity the block is over its share on both
rails with either set of resistances, but within 3% on each rail with at
least 0.8% to spare. Against revision 2.3, the default activity's power
rose from 212.3 to 239.6 mW at 150 MHz, and with the flow's resistances
its drops rose from 1.624% to 2.155% on ``VDD`` and from 0.959% to 1.722%
on ``VSS``.

The worst points below are those at 150 MHz with the flow's resistances.
At 137.5 MHz they are the same, but for the workload's ``VDD`` point, which
lies 4.3 um west of it.

- workload, ``VDD``: in the band east of the middle gap (1007.5, 654.1 um)
- workload, ``VSS``: at the mouth of the north-east inner channel beside
  the middle gap (914.4, 1058.2 um)
- default activity, ``VDD``: in the west of the band (354.2, 291.1 um)
- default activity, ``VSS``: in the band below the north-west stack
  (660.1, 853.6 um)

The sign-off command's ``ir`` check, which feeds every strap over its whole
length, reads 0.075% on ``VDD`` and 0.065% on ``VSS`` at 150 MHz, and
0.069% and 0.060% at 137.5 MHz (run release-2.4; revision 2.3: 0.063% and
0.071% at 150 MHz).

The straps stood on a 75.6 um pitch until the same analysis of an earlier
layout read 4.67% on ``VSS`` at the default activity, almost all of it in the
Metal1 rails between via stacks. The pitch was halved because of it
(``runs/ir_feed.rst``).

Routing over the block
----------------------

The abstract obstructs Metal1 to Metal5 over the whole die, and TopMetal1
everywhere except on the supply straps. The top may route over the block on
TopMetal2 only. The block draws no TopMetal2, so the feed and the top's
signals have the layer to themselves. Every TopMetal2 line must keep the
kit's TM2.bR spacing, which is 5 um beside a line wider than 5 um over a
parallel run of more than 50 um.

The block draws nothing outside its die and needs no halo. The top must keep
its cells and blockages clear of the pin spans above, so that each pin can be
reached straight from outside on its own layer. The straps end on the north
and south edges, and the top's TopMetal1 must keep the kit's spacing to
their ends.

Clock
-----

``clk`` enters on the west edge, 74.34 um above the south-west corner, and
comes from the chip's clock pad. The block's tree starts at that pin, so
the top must drive it early by the block's insertion. The Liberty views
hold the insertion as the clock tree paths of ``clk`` (nominal, without
OCV), and the timing arcs count it in. The figures below are those of run
release-2.4, with the insertion read from its views.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, nominal, rise (ns)
     - Mean arrival at the registers (ns)
     - Early and late arrival with 5% OCV (ns)
   * - slow
     - 1.563 to 1.978
     - 1.928
     - 1.556 to 2.177
   * - typ
     - 1.028 to 1.302
     - 1.235
     - 1.006 to 1.392
   * - fast
     - 0.741 to 0.921
     - 0.852
     - 0.709 to 0.956

The tree does not depend on the grade, so the table holds for both. The
nominal insertion is read from the Liberty views, at zero slew on ``clk``.
The mean arrival is what the port budgets count from, as the sign-off
command reads it on its extraction (``axi_clk``: 1.922, 1.222 and 0.835
ns). The OCV arrivals are the earliest and the latest at any clock pin,
memories included, in the own checks' timing sessions on the sign-off's
extraction. There the own clock tree check reads 2.177 ns of insertion and
0.457 ns of skew at slow, within the limits of 2.7 ns and 0.6 ns (revision
2.3: 2.185 ns and 0.485 ns). The capture registers behind their clock gates
are counted with the rest, and each channel's entry was moved up the tree
by two levels until its registers met the main tree (``doc/floorplan.rst``,
Clock tree). The top's neighbours of the block should be clocked at the
block's mean arrival, so that the budgets below hold as they are.

``axi_clk`` is made inside the block, by a clock gate on ``clk`` that
``axi_clk_en`` enables. The chip's clock generator drives ``axi_clk_en`` from
the divider that clocks the AXI4-Lite master. It must be high during the
``clk`` cycle that ends with a rising edge of the master's clock and low
during the other cycle, so that ``axi_clk`` rises with the master's clock.
It must keep toggling through both resets, because both reset synchronizers
run on ``axi_clk``. The Liberty views relate the AXI4-Lite pins to ``clk``,
so the top states the two-cycle relation between the master's clock and
those pins, with a multicycle of 2 for setup and 1 for hold counted in
``clk`` periods at the block's end of each path.

Resets
------

Both resets are active low. Each passes a two-stage synchronizer on
``axi_clk`` inside the block, which asserts and releases it at an
``axi_clk`` edge, so that every register of a domain enters and leaves reset
together. Only ``trip`` is also set directly by ``rst_n``, so that it rises
without a clock. In test mode the reset pins bypass the synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum low time
     - What it does alone
   * - ``rst_n``
     - 6 ``clk`` cycles (3 ``axi_clk`` cycles)
     - Clears the core and starts the memory clear (256 cycles in
       ``sar_checker``, 512 in the derivative, section Six-memory
       derivative). ``trip`` rises at once. A host transfer waiting on the
       core ends with SLVERR, and no new transfer is accepted until the
       reset has ended.
   * - ``s_axi_aresetn``
     - 4 ``clk`` cycles (2 ``axi_clk`` cycles)
     - Clears the AXI4-Lite slave. A write whose address and data were both
       accepted is carried out without a response. The core keeps running
       and checking.

The resets need no order, and either may be asserted alone. After test mode
both resets are required, because the AXI4-Lite slave's flip-flops are on a
scan chain and only ``s_axi_aresetn`` clears them. Each reset takes effect at
the second or third ``axi_clk`` edge after its pin falls, and ends at the
second or third edge after it rises. The block bounds each reset input by
one ``clk`` period of the grade (6.666 ns or 7.272 ns) from its pin to the
synchronizer and checks no hold on it, so the top may drive them from an
asynchronous source.

The AXI4-Lite ready outputs are gated by the core's synchronized reset
(``s_axi_awready = (state == WRITE) & ~aw_held & core_rst_n``), so that no
transfer is taken while the core is in reset. In functional mode that term
comes from the last synchronizer stage, a register. In test mode the bypass
hands ``rst_n`` straight to it, which makes a combinational path from the
``rst_n`` pin to ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` in
capture mode. The tester holds ``rst_n`` static in capture mode, so the
path carries no transition there.

The path is timed with the ports' budgets. The reset input is bounded by
one ``clk`` period and ``s_axi_wready`` keeps its 5.8 ns output budget, so
what is left for the path's cells shrinks with the period. It is the worst
port path of capture mode at both grades, 0.013 ns behind the worst
register path (run release-2.4, slow corner):

.. list-table::
   :header-rows: 1

   * - Grade
     - Left for the cells (ns)
     - Slack to ``s_axi_wready`` (ns)
   * - 137.5 MHz
     - 1.472
     - +0.765
   * - 150 MHz
     - 0.866
     - +0.159

The cells take 0.707 ns, ending in an ``sg13g2_buf_2`` output buffer.

Port budgets
------------

The budgets are the top's share of each path, as input and output delays
that count from the mean arrival of the port's clock at the block's
registers (table above). The budgets in ns are the same at both grades,
except those that follow the period. The block's constraints assume an
``sg13g2_buf_4`` driving every input and 20 fF on every output. The Liberty
views leave the driver out, so the top's own driver counts.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max (ns)
     - Output delay, max (ns)
   * - Demodulator
     - ``dm_*``, ``axi_clk_en``
     - ``clk``
     - 3.3
     -
   * - Trip
     - ``trip``
     - ``clk``
     -
     - 3.0
   * - Block sums
     - ``bs_*``
     - ``clk``
     - 2.6
     - 2.6
   * - AXI4-Lite
     - ``s_axi_*``
     - ``axi_clk`` (13.332 ns at 150 MHz, 14.544 ns at 137.5 MHz)
     - 5.8
     - 5.8
   * - Scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 40% of the period: 2.666 at 150 MHz, 2.909 at 137.5 MHz
     - 2.666 or 2.909

Every minimum delay is 0. In shift mode every port but ``clk`` and the
resets carries 16 ns (40% of 40 ns) on ``clk``.

Scan
----

The block has eight chains of 462 flip-flops, 3,696 in all, spare
flip-flops aside. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Repair
has put 4 to 18 inverters into each chain, an even number in every chain,
and every chain passes each bit uninverted from end to end. ``test_mode`` is high in both test modes, and ``scan_en`` is
high in shift. Both are static within a mode. The block holds them by case
analysis and times no path from them, so the Liberty views have no arcs on
them, and the top must let them settle between modes.

Shift runs at 25 MHz (40 ns) on ``clk``. In shift ``scan_en`` holds the AXI
clock gate open, so ``clk`` itself clocks every flip-flop and ``axi_clk_en``
is not needed. The 94 flip-flops on ``axi_clk`` stand together at the end of
chain 3, and a lockup latch (``scan_lockup_0``, ``sg13g2_dllrq_1``) stands
between its last ``clk`` flip-flop and its first ``axi_clk`` flip-flop. It is
the only change of clock in any chain (``doc/floorplan.rst``, section Scan).
In test mode ``trip`` is held high. The own scan check shifts through every
chain of the routed netlist in four states and reads back every bit without
a mismatch, with ``trip`` high in every shift cycle (run release-2.4).

Spare cells and ECOs
--------------------

The block holds 88 groups of spare cells for metal-only changes, 704 cells
in all (88 each of ``sg13g2_sdfrbpq_1``, ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_inv_2``, ``sg13g2_mux2_1``, ``sg13g2_and2_1``,
``sg13g2_or2_1`` and ``sg13g2_buf_2``) and 264 ``sg13g2_tielo`` cells that
tie their inputs low. Every register should have a group within 150 um
along the routing axes, from its centre to the centre of the group's
farthest spare (``doc/floorplan.rst``, section Spare cells). Revision 2.4
misses this on two registers. In run release-2.4 the own spare reach check
(``make spare-reach``) fails on the capture register ``u_eig_b1.dout_q[0]``,
154.4 um from its nearest group, and on the timing copy
``u_input.g_slot[0].slot[7]_placed1`` at 150.5 um, and ``make spares-count``
reads the same farthest register. No spare is in use. The cells are named
``spare_*`` and stand in the netlist, the DEF and the GDS, but have no
function. Their outputs are open, and the spare flip-flops have
their clock tied, join no scan chain and are held in reset. They are left
out of the block's cell counts.

A change is made on the base layout in these steps:

- ``make eco ECO_CHANGES=eco/NAME.tcl`` connects spares into the final
  database as the change file says, routes again only the nets that it
  touched, and writes the variant ``eco_NAME`` of the layout beside the
  base, which it leaves as it is.
- A change of the RTL, the model or the testbench is a set of patches in
  ``eco/``. ``make eco-copy ECO_PATCHES="eco/NAME_rtl.patch ..."`` applies
  them to a copy of the design in ``build/eco_copy``, and ``make eco-synth
  ECO_REGISTERS=eco/NAME_registers.txt`` writes the reference netlist of the
  change, which is the base synthesis with the fan-in of the changed
  registers taken from a synthesis of the copy.
- ``make eco-masks`` lists the layers whose shapes the change moved, which
  are the masks that it costs, and checks that the supply nets did not
  change.

The change is judged with its own sign-off configuration, which includes
the block's limits, names the base DEF as the start of its ``[frozen]``
table and fails if a cell was added, removed, resized or moved. Release
1.2.1 made change C1 this way, with 16 spares of release 1.1's 47 groups.

``make eco-empty`` runs the change file ``eco/empty.tcl``, which changes
nothing, and checks that the variant's DEF, netlist, SPEF and GDS equal the
base's (the GDS without its write dates). ``make signoff`` runs it, and on
the revision 2.4 base all four files are equal (run release-2.4).

Antennas at the edge
--------------------

The abstract carries each signal pin's antenna figures, computed from the
layout. An input's gate area is that of the cell its net reaches, and an
output's diffusion area is that of its driver. The four unused address
inputs reach no cell and carry no figure. The areas below are those of run
release-2.4's abstract, with each pin's cell read from its routed netlist.
28 pins have another cell than in revision 2.3.

.. list-table::
   :header-rows: 1

   * - Pins
     - Cell inside
     - Gate area (um2)
     - Diffusion area (um2)
   * - 124 inputs, all others
     - ``sg13g2_buf_1``
     - 0.1807
     -
   * - ``dm_fwd_i[1,8]``, ``scan_in[2]``
     - ``sg13g2_dlygate4sd1_1``
     - 0.1092
     -
   * - ``rst_n``, ``dm_fwd_i[5]``
     - ``sg13g2_buf_2``
     - 0.2132
     -
   * - ``dm_valid``, ``scan_in[1]``, ``scan_in[3:6]``
     - ``sg13g2_buf_4``
     - 0.3146
     -
   * - ``scan_en``
     - ``sg13g2_buf_8``
     - 0.7254
     -
   * - ``clk``
     - ``sg13g2_buf_16``
     - 1.4508
     -
   * - 92 outputs, all others
     - ``sg13g2_buf_1``
     -
     - 0.7086
   * - ``bs_data[18,38,39]``, ``s_axi_arready``, ``s_axi_awready``,
       ``s_axi_wready``
     - ``sg13g2_buf_2``
     -
     - 0.7068
   * - ``trip``, ``bs_data[24:30]``
     - ``sg13g2_inv_2``
     -
     - 0.7068
   * - ``bs_valid``, ``bs_data[31:34,36,37]``
     - ``sg13g2_inv_1``
     -
     - 0.6324
   * - ``scan_out[0:2,4:6]``
     - ``sg13g2_buf_4``
     -
     - 1.4136
   * - ``bs_data[35]``
     - ``sg13g2_inv_4``
     -
     - 1.4136
   * - ``s_axi_bresp[0]``, ``s_axi_rresp[0]``
     - ``sg13g2_tielo``
     -
     - 0.2992

The top's antenna check sees these figures. The layout has no antenna
diode, so a long top-level wire into any input needs a diode at the top.

Metal fill and density
----------------------

The block's GDS has no metal fill, and the block's sign-off did not check
density. The top fills the merged GDS over the whole chip, the block
included, and checks density there.

Fast corner
-----------

The kit characterizes the SRAMs' fast view at -55 C and the cells' at
-40 C, so the block's fast timing and its fast Liberty view mix the two. The
sign-off command's slack check reads a hold slack at fast of +0.099 ns in
every mode and at both grades, from ``u_bsum_unit.word_a[61]`` to the
memory data input ``u_bsum`` ``A_DIN[61]``, and it rests on that mixed
corner (run release-2.4, revision 2.3: +0.072 ns). The own memory-pin check
holds every memory input to at least 0.075 ns and passes. Its worst input
of each memory holds by 0.099 to 0.139 ns (own checks' timing session).

Hand-off views
--------------

``make`` builds the layout from the checkout and then every view into
``build/flow/views``. ``make -f Makefile.flow view-files FLOW_WORK=DIR
FINAL_RESULTS=DIR/results/ihp-sg13g2/sar_checker/VARIANT`` builds the views
of a layout that is already in ``DIR``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content and how it is made
   * - ``sar_checker.gds``
     - the final layout, copied from the flow
   * - ``sar_checker.v``
     - the routed netlist, copied from the flow
   * - ``sar_checker.spef``
     - the router's parasitics, copied from the flow
   * - ``sar_checker.lef``
     - abstract, by ``flow/abstract_view.tcl``
   * - ``sar_checker_pins.txt``
     - pin order (name, edge, layer, position), by
       ``flow/abstract_view.tcl``
   * - ``sar_checker_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Liberty at each corner, by ``flow/timing_view.tcl`` from
       ``constraints/views.sdc``, one corner a session, for both grades
   * - ``sar_checker_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - the constraints of each mode at 137.5 MHz as read on the routed
       block, by ``flow/mode_sdc.tcl``
   * - ``sar_checker_func_150.sdc``, ``_capture_150.sdc``
     - the functional and capture constraints at 150 MHz, in the same way.
       Shift runs at 40 ns in both grades, so ``sar_checker_shift.sdc``
       serves both.

The Liberty views are of the functional mode. They carry the block's 5%
OCV in every timing arc, so the top must not derate the block's cells again.
Only the clock tree paths are nominal. The views are written with each
input of a gate timed on its own, as the block's own timing and the sign-off
time it (``tools/timing_view.tcl``, as for the derivative). One view a corner serves
both grades, because a view written with the clock at 6.666 ns equals the
one written at 7.272 ns byte for byte. That was checked at all three
corners on revision 2.3's layout and not repeated on revision 2.4's, whose
views the views check times at both periods (below). The top times the
block with the same views at either grade, with its own constraints for the
period.

The written constraints name the register nearest the mean clock arrival at
the slow corner as the reference of every port delay. Read at typ and fast,
they give port slacks slightly off those of their sources, so a top that
times the block at those corners with them sees port slacks shifted by as
much.

``scripts/check_views.py`` checks the views against the layout
(``runs/views.rst``), and ``make views-check`` runs it with the comparison
of the layout and every view with the release's checksums
(``RELEASE_DIGEST``, ``eco/release_2.4.sha256`` for this release), which
must list them all. The check of the views has three parts:

- the abstract against the final DEF and the pin order (263 signal pins)
- each Liberty view against the block's own timing at slow, typ and fast,
  at the clock period of each grade
- each mode's written constraints against its sources at slow, with the
  period read from the constraints

In run release-2.4 the abstract and the pin order match the final DEF,
every Liberty arc is within 0.42% of the block's own timing at every corner
and grade, and the written constraints match their sources in every mode.
The layout and views equal ``eco/release_2.4.sha256`` in 18 of 18 files.

Revision 2.4's views against revision 2.3's (``eco/release_2.3.sha256``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Against revision 2.3
   * - ``sar_checker.lef``
     - The same size, pins, pin shapes, supply pin shapes and obstructions,
       all equal to release 2.0's (``make abstract-check``), and every other
       line the same but for the antenna figures. 254 signal pins have
       other antenna figures, 28 of them another gate or diffusion area
       (``scripts/compare_abstracts.py``).
   * - ``sar_checker_pins.txt``
     - The same, byte for byte.
   * - ``sar_checker.gds``
     - A new layout in the same outline, with release 2.0's TopMetal1
       straps and a via stack at every crossing of a rail with a strap of
       its net. The GDS files themselves were not compared.
   * - ``sar_checker.v``, ``sar_checker.spef``
     - A new synthesis at 6.666 ns with change C4 (29,943 cells against
       30,041), placed and routed again. The routed netlists were not
       compared.
   * - ``sar_checker_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - The same 263 pins and the same 510 arcs at each corner, by pin,
       related pin, type and sense. Every arc's tables hold new values,
       and several table templates have other indices. The values were
       not compared one by one, and the top must time the block again
       with the new views.
   * - ``sar_checker_func.sdc``, ``_shift.sdc``, ``_capture.sdc``,
       ``_func_150.sdc``, ``_capture_150.sdc``
     - The same clocks, delays and exceptions, line for line. Only the
       reference registers of the port delays differ, since they are the
       registers nearest the mean clock arrival of the new tree.

Six-memory derivative
---------------------

The level ``sar_checker_m6`` is a second part with the function, ports,
register map, ``ID`` (0x5A4C0200) and latencies of ``sar_checker``. Channel
A's matrices and channel B's eigenvectors are each held in one 512x64
memory instead of two 256x64 memories (:doc:`specification`, section
Six-memory derivative). The chip holds one checker, so it takes either
part. The top module keeps its name, so the cell is ``sar_checker`` in the
derivative's netlist, LEF and Liberty views as well, and only the view files
are named by level (``sar_checker_m6.*``).

This section describes the derivative's revision 3.1. It is release 3.0's
derivative with change C4, placed and routed again in release 3.0's die and
core, with release 3.0's pins (``flow/pin_positions_m6.txt``) and supply
straps, at a placement density of 0.49. Revision 3.1 is therefore a drop-in
replacement for release 3.0. Its figures come from run release-2.4.

The derivative has an outline of its own, and its pins are placed by
interface, so it is not a drop-in for the abstract of ``sar_checker``. The
top places it from its own LEF. Release 3.0's abstract is listed in
``eco/abstract_m6_3.0.txt`` (265 pins), which is the drop-in base of later
releases of the derivative. ``make abstract-check LEVEL=sar_checker_m6``
holds them to it as those of ``sar_checker`` are held to release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``sar_checker`` (revision 2.4)
     - ``sar_checker_m6`` (revision 3.1)
   * - Memories
     - four 256x64 and four 64x64
     - two 512x64 and four 64x64
   * - Die
     - 1709.76 x 1220.94 um (2.0875 mm2)
     - 1640.64 x 1171.80 um (1.9225 mm2)
   * - Pins
     - release 2.0's places
     - release 3.0's places, by interface on the same edges and layers
   * - Supply straps
     - 46 ``VDD``, 44 ``VSS``
     - 44 ``VDD``, 43 ``VSS``
   * - Memory clear after the core reset
     - 256 cycles
     - 512 cycles
   * - Grades
     - 137.5 MHz and 150 MHz
     - 137.5 MHz alone

Outline and pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die and core are release 3.0's, which were sized from that release's
netlist at 53% and 1.4:1 (``doc/floorplan.rst``, section Six-memory
derivative), with the origin at the south-west corner. The ports are those
of ``sar_checker``, 263 signal pins, each a shape 0.2 um wide that reaches
0.72 um into the die, on Metal3 at the sides and Metal2 or Metal4 on the
south edge. No pin stands on the north edge. The west and east pins stand
below the memory columns, where the logic band reaches the side edges.
``clk`` stands from x 0 to 0.72 um like the other west pins. The pins are
fixed from ``flow/pin_positions_m6.txt``, which holds release 3.0's places,
and the release's ``sar_checker_m6_pins.txt`` gives the place of every pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span from the south-west corner (um)
     - Pins
   * - west
     - Metal3
     - 12.56
     - 1: ``clk``
   * - west
     - Metal3
     - 18.06 to 138.18
     - 53: ``dm_valid``, ``dm_last``, ``dm_channel``, ``dm_fwd_i``,
       ``dm_fwd_q``, ``dm_rfl_i``, ``dm_rfl_q``
   * - east
     - Metal3
     - 76.86 to 138.18
     - 74: ``trip`` (lowest), ``bs_valid``, ``bs_ready``, ``bs_last``,
       ``bs_index``, ``bs_data``
   * - south
     - Metal2 and Metal4
     - 16.80 to 1623.84
     - 135: ``s_axi_*``, ``axi_clk_en``, ``rst_n``, ``s_axi_aresetn``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The four unused address inputs and the two tied response bits are those of
``sar_checker`` (section Outline and pins).

Supply of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are TopMetal1 straps as in ``sar_checker``: 4 um wide, full
height, in ``VDD`` and ``VSS`` pairs on a 37.8 um pitch, with one more
``VDD`` strap over a supply pin of ``u_prod1``. The straps are release
3.0's.

.. list-table::
   :header-rows: 1

   * - Pin
     - Shapes on TopMetal1
     - Centres of the straps
   * - ``VDD``
     - 44 straps, full height
     - every 37.8 um from 31.04 to 1618.64 um, and 20.49 um
   * - ``VSS``
     - 43 straps, full height
     - every 37.8 um from 39.04 to 1626.64 um

The memories' supplies join ``VDD`` and ``VSS`` inside the block, and there
is one supply domain. Every Metal1 rail keeps its via stack under every
strap pair, as in ``sar_checker``, and the stacks are two cuts wide to
leave the router more tracks under the straps (:doc:`floorplan`, section
Power grid of the derivative). The own rail stack check counts 4,653
crossings on ``VDD`` and 4,664 on ``VSS``, each with a full stack (run
release-2.4). The top feeds the straps on TopMetal2 as stated for
``sar_checker`` (section Supply), with a TopVia2 array at every crossing of
a line with a full-height strap of its own net. The block's share of the 3%
drop limit stays 1.0%. ``make ir-feed LEVEL=sar_checker_m6`` runs the feed
analysis, which in run release-2.4 reads the following currents and worst
drops, ``VDD`` / ``VSS``, and passes.

.. list-table::
   :header-rows: 1

   * - Activity
     - Current (power)
     - Drop, flow resistances
     - Drop, kit resistances
   * - workload
     - 16.4 mA (19.73 mW)
     - 0.121% / 0.092%
     - 0.095% / 0.093%
   * - default
     - 107 mA (128.9 mW)
     - 1.409% / 0.712%
     - 0.977% / 1.080%

The workload stays within the block's 1.0% share on both rails. At the
default activity the block is over its share on ``VDD`` with the flow's
resistances and on ``VSS`` with the kit's, and within 3% on each rail. The
sign-off command's ``ir`` check reads 0.094% on ``VDD`` and 0.093% on
``VSS``. Routing over the block, the TM2.bR spacing and the strap ends are
as in section Routing over the block.

Clock, resets and grade of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters on the west edge, 12.56 um above the south-west corner. The
Liberty views hold the tree's insertion as for ``sar_checker``, and the
columns below are read as in section Clock (run release-2.4). The top
clocks the block's neighbours at the mean arrival.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, nominal, rise (ns)
     - Mean arrival at the registers (ns)
     - Early and late arrival with 5% OCV (ns)
   * - slow
     - 1.560 to 1.984
     - 1.983
     - 1.550 to 2.185
   * - typ
     - 1.032 to 1.301
     - 1.282
     - 1.006 to 1.391
   * - fast
     - 0.746 to 0.930
     - 0.892
     - 0.712 to 0.966

The mean arrival of ``axi_clk`` is 1.973, 1.280 and 0.891 ns. The own clock
tree check reads 2.185 ns of insertion and 0.472 ns of skew at slow, within
the limits of 2.7 ns and 0.6 ns. ``axi_clk_en`` and the AXI4-Lite relation
to ``clk`` are as in section Clock.

The resets are those of ``sar_checker``, with the same minimum low times,
except that the memory clear after the core reset takes 512 cycles.
``STATUS`` bit 2 reads 1 in clear cycles 0 to 511. A host memory access
offered during the clear waits until it has finished, up to 256 cycles
longer than on ``sar_checker``, and a start is refused as before. A chip
that loads coefficients right after the core reset should therefore poll
``STATUS`` bit 2 or allow for the longer wait on its first access.

The derivative has one grade, 137.5 MHz (``clk`` 7.272 ns, ``axi_clk``
14.544 ns). It is built at that period and signed off with
``signoff/sar_checker_m6.toml`` in the ``func``, ``shift`` and ``capture``
modes. It must not be clocked at 150 MHz, because the read path of the
512x64 memories does not meet 6.666 ns (:doc:`specification`, section Grade
of the derivative). Its worst slacks and the workload's power, from the
sign-off reports of run release-2.4:

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup, any mode
     - Setup, functional mode
     - Hold, fast corner
     - Workload power
   * - 137.5 MHz
     - +0.143 (func and capture)
     - +0.143
     - +0.099
     - 19.83 mW

The worst setup path is the read of the 512x64 memory ``u_mat_a``
(``A_DOUT[17]`` to ``u_mat_a.dout_q[17]``). The worst hold is at the data
input ``A_DIN[2]`` of ``u_prod0``, on the mixed fast corner of section Fast
corner. The port budgets are those of the 137.5 MHz grade in section Port
budgets.

The scan interface is that of ``sar_checker``: eight chains from
``scan_in[n]`` to ``scan_out[n]``, with the 94 ``axi_clk`` flip-flops at the
end of chain 3 behind one lockup latch. The derivative's chains hold 430
flip-flops each, 3,440 in all, and the own scan check reads back every bit
of every chain without a mismatch (run release-2.4).

Hand-off views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views LEVEL=sar_checker_m6`` builds the derivative's layout from the
checkout in ``build/flow_m6`` and then every view into
``build/flow_m6/views``.

The derivative's Liberty views are written with each input of a gate timed
on its own, as the block's own timing and the sign-off time it, and as
``sar_checker``'s are (section Hand-off views). The model writer's default
times two inputs that one port reaches as switching together. On the
derivative a falling ``s_axi_wstrb`` reaches both inputs of one NAND before
``u_axi.state[1]``. On release 3.0's layout the default made those setup
arcs 1.3 to 1.8% pessimistic, past the views check's 1%. With the setting
every arc of revision 3.1 is within 0.42% at every corner (run
release-2.4).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``sar_checker_m6.gds``
     - the final layout
   * - ``sar_checker_m6.v``
     - the routed netlist
   * - ``sar_checker_m6.spef``
     - the router's parasitics
   * - ``sar_checker_m6.lef``
     - abstract of the cell ``sar_checker``
   * - ``sar_checker_m6_pins.txt``
     - pin order (name, edge, layer, position)
   * - ``sar_checker_m6_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Liberty at each corner, libraries ``sar_checker_m6_slow`` and so on,
       each with the cell ``sar_checker``
   * - ``sar_checker_m6_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - the constraints of each mode at 137.5 MHz as read on the routed
       block

The views are made by the scripts of section Hand-off views and hold the
same OCV, clock and reference conventions. A top that instantiates the
derivative must read these files and not those of ``sar_checker``, since
both define a cell named ``sar_checker``. ``make views-check
LEVEL=sar_checker_m6`` checks the views against the layout and compares
the layout and every view with the level's checksum list
(``eco/release_3.1_m6.sha256``, 16 files). In run release-2.4 the check
passes, and the layout and views equal that list in 16 of 16 files.

Revision 3.1's views against release 3.0's (``eco/release_3.0_m6.sha256``),
compared as in section What the top must read again:

- The size, the 265 pins with their shapes and the obstructions, 617 shapes
  in all, equal release 3.0's (``make abstract-check LEVEL=sar_checker_m6``),
  and the pin order file is release 3.0's byte for byte.
- The antenna figures of 253 of the 263 signal pins differ, 30 of them in
  gate area (10 inputs) or diffusion area (20 outputs). Without its antenna
  statements the LEF equals release 3.0's line for line.
- The Liberty views have the same 263 pins and 510 arcs at each corner, by
  pin, related pin, type and sense, and every arc's tables hold new values.
- The written constraints are release 3.0's line for line, except for the
  reference registers of the port delays.

So a top built for release 3.0 keeps its floorplan, pins and supply
connections, and reads the new LEF for its antenna figures, the new Liberty
views for timing and the new written constraints.

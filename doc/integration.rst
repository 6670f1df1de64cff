Integration notes
=================

``sar_checker`` is handed to the chip as one hard block of 1709.76 by
1220.94 um (2.0875 mm2) with its eight SRAMs inside. It has one clock port,
two asynchronous resets and four interfaces: the demodulator on the west
edge, ``trip`` and the block sums on the east edge, and AXI4-Lite, the resets
and scan on the south edge. These notes give what the top level must provide
and what it may do around the block.

These notes describe revision 2.1, a drop-in replacement for release 2.0
with change C2: clock gates on registers that hold their value, which bring
the workload's power from 23.66 mW to 17.72 mW. The ports, their
behaviour, every latency and ``ID`` (0x5A4C0200) are revision 2.0's. The
block is synthesized, placed and routed afresh, inside release 2.0's outline
and with every signal pin fixed where release 2.0 put it. Release 2.0 stays
buildable from commit 6e2432f, whose copy of these notes describes it and
its differences from release 1.2.1.

We compared revision 2.1 with release 2.0 by script on the two abstracts and
pin order files (revision 2.1's views from run release-2.1):

- The outline, the pins, the supply straps and the obstructions are kept.
  ``make abstract-check`` finds the abstract's size, all 265 pins with their
  shapes (the 263 signal pins and the ``VDD`` and ``VSS`` strap pins) and
  the obstructions on every layer equal to release 2.0's
  (``eco/abstract_2.0.txt``), and the pin order file is the same byte for
  byte.
- The antenna figures of 253 pins differ, since the nets behind the pins
  were routed again, and the gate or diffusion area of 51 among them
  (section Antennas at the edge).
- The timing views differ, since the block's paths were placed and routed
  again (section Hand-off views).

So the top keeps its floorplan, pins and supply connections, and reads the
new LEF for its antenna figures and the new Liberty views for timing.

Each section names the run that its figures come from. Where none is named,
they come from the layout and views of run release-2.1.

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

The exact place of every pin is in ``sar_checker_pins.txt``. Within each span
the order is that of revision 2.0, which revision 2.1 keeps (the pins are
fixed from ``flow/pin_positions.txt``), and differs from release 1.2.1's. Four
inputs reach no logic, because the slave ignores address bits 1:0
(``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``). Two outputs are tied low,
because a response is OKAY or SLVERR (``s_axi_bresp[0]``,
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

Via stacks of three cuts join the Metal1 rails to the straps. Revisions 2.0
and 2.1 keep fewer of them where the wiring is densest, to free routing
tracks (``doc/floorplan.rst``, section Power grid):

- within 200 um of the middle gap (170 um in revision 2.0), neighbouring
  rails of a net join alternate strap pairs
- at the open end of each inner channel, the rails skip the first strap pair
  and join the second
- below each inner stack's corner at the gap, in the band's top 70 um, the
  rails skip the first two strap pairs (revision 2.1)
- over the cells that the input slots and channel B's held vector feed, and
  60 um round them, every rail joins only every second pair, and in the
  densest half of the Hermitian operand cells and 20 um round it no pair
  (revision 2.1)

Outside the zones that keep no stack, a stack stays wherever its removal
would leave more than 75.6 um of rail between stacks, or an open rail end
more than 37.8 um past its last stack. The final DEF holds 4,299 stacks on
``VDD`` and 4,257 on ``VSS``, against 4,361 and 4,380 in release 2.0.

The top feeds the straps on TopMetal2, as the feed run states it:

- horizontal TopMetal2 lines 10 um wide across the whole block width, a
  ``VDD`` line every 100 um at most and a ``VSS`` line halfway between two
  ``VDD`` lines, so that neighbouring lines stand 40 um apart
- a TopVia2 array of 2 by 5 cuts at every crossing of a line with a
  full-height strap of its own net (12 lines of each net, 552 ``VDD`` and
  528 ``VSS`` landings)
- 14.7 mA per rail on the workload (17.60 mW at 1.2 V, typical corner), and
  167 mA per rail at the flow's default activity (200.5 mW), which is the
  bound

The static drop limit of 3% per rail is divided between the levels, since
their drops add. The block takes 1.0% (12 mV) from the TopMetal2 landings to
its cells, and the top takes 2.0% (24 mV) from its supply to the landings at
the block's current. With sources only at the landings, the feed run
ir-feed-grt21-final, on the layout that the release run repeated, reads the
following worst drops in the block.

.. list-table::
   :header-rows: 1

   * - Activity
     - Layer resistances
     - ``VDD``
     - ``VSS``
   * - workload
     - flow
     - 0.53%
     - 0.38%
   * - workload
     - kit
     - 0.09%
     - 0.09%
   * - default
     - flow
     - 3.69%
     - 2.86%
   * - default
     - kit
     - 1.58%
     - 1.71%

The workload stays within the block's share, and ``make ir-feed`` fails
when it does not. At the default-activity bound the block is over its share
with either set of resistances, and with the flow's resistances over the 3%
limit on ``VDD`` (release 2.0 read 1.74% and 2.72% there): the bare rails
below the stack corners and at the wider checker zone carry it. The
workload's worst points lie at the mouths of the inner channels (810.7,
1069.7 um and 887.5, 1073.5 um), where the rails have no stack under the
first strap pair. At the default activity they are at (713.0, 880.7 um) on
``VDD``, under the north-west stack corner, and (753.1, 627.2 um) on
``VSS``. The sign-off command's ``ir`` check, which feeds every strap over
its whole length, reads 0.093% on ``VDD`` and 0.092% on ``VSS`` (run release-2.1).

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
the top must drive it early by the block's insertion. The
Liberty views hold the insertion as the clock tree paths of ``clk``
(nominal, without OCV), and the timing arcs count it in.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, nominal, rise (ns)
     - Mean arrival at the registers (ns)
     - Early and late arrival with 5% OCV (ns)
   * - slow
     - 1.571 to 1.967
     - 1.951
     - 1.565 to 2.158
   * - typ
     - 1.038 to 1.271
     - 1.248
     - 1.014 to 1.362
   * - fast
     - 0.733 to 0.910
     - 0.862
     - 0.696 to 0.947

The nominal insertion is read from the Liberty views, at zero slew on
``clk``. The mean arrival is what the port budgets count from, as the
sign-off command reads it on its extraction (``axi_clk``: 1.946, 1.252 and
0.870 ns). The OCV arrivals are the earliest and the latest at any clock
pin, memories included, in the own checks' timing sessions on the
sign-off's extraction. There the own clock tree check reads 2.158 ns of
insertion and 0.428 ns of skew at slow, within the limits of 2.7 ns and
0.6 ns. The capture registers behind their clock gates are counted with
the rest; the channels' entries are moved up the tree until their
registers meet the main tree (``doc/floorplan.rst``, Clock tree). The top's
neighbours of the block should be clocked at the block's mean arrival, so
that the budgets below hold as they are.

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
     - 4 ``clk`` cycles
     - Clears the core and starts the memory clear (256 cycles). ``trip``
       rises at once. A host transfer waiting on the core ends with SLVERR,
       and no new transfer is accepted until the reset has ended.
   * - ``s_axi_aresetn``
     - 4 ``clk`` cycles (2 ``axi_clk`` cycles)
     - Clears the AXI4-Lite slave. A write whose address and data were both
       accepted is carried out without a response. The core keeps running
       and checking.

The resets need no order, and either may be asserted alone, but the core
reset is required after test mode. Each takes effect up to two ``axi_clk``
edges after its pin falls and ends two ``axi_clk`` edges after it rises. The
block bounds each reset input by one ``clk`` period from its pin to the
synchronizer and checks no hold on it, so the top may drive them from an
asynchronous source.

The AXI4-Lite ready outputs are gated by the core's synchronized reset
(``s_axi_awready = (state == WRITE) & ~aw_held & core_rst_n``), so that no
transfer is taken while the core is in reset. In functional mode that term
comes from the last synchronizer stage, a register. In test mode the bypass
hands ``rst_n`` straight to it, which makes a combinational path from the
``rst_n`` pin to ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` in
capture mode.
The path is timed with the ports' budgets and was the worst path of any
mode in release 2.0 (+0.600 ns). Release 2.1 keeps the gating and the
bypass unchanged. The tester holds ``rst_n`` static in capture mode, so the
path carries no transition there.

Port budgets
------------

The budgets are the top's share of each path, as input and output delays
that count from the mean arrival of the port's clock at the block's
registers (table above). The block's constraints assume an ``sg13g2_buf_4``
driving every input and 20 fF on every output. The Liberty views leave the
driver out, so the top's own driver counts.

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
     - ``axi_clk`` (14.544 ns)
     - 5.8
     - 5.8
   * - Scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 2.909 (40% of the period)
     - 2.909

Every minimum delay is 0. In shift mode every port but ``clk`` and the
resets carries 16 ns (40% of 40 ns) on ``clk``.

Scan
----

The block has eight chains of 440 or 441 flip-flops, 3,527 in all, spare
flip-flops aside. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Repair
has put 4 to 24 inverters into each chain, always an even number between
two neighbouring flip-flops, so every bit stays as it entered along the
whole chain. ``test_mode`` is high in both test modes, and ``scan_en`` is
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
a mismatch, with ``trip`` high in every shift cycle.

Spare cells and ECOs
--------------------

The block holds 87 groups of spare cells for metal-only changes, 696 cells
in all (87 each of ``sg13g2_sdfrbpq_1``, ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_inv_2``, ``sg13g2_mux2_1``, ``sg13g2_and2_1``,
``sg13g2_or2_1`` and ``sg13g2_buf_2``) and 261 ``sg13g2_tielo`` cells that
tie their inputs low. Every register has a group within 150 um along the
routing axes, from its centre to the centre of the group's farthest spare.
The farthest register (``u_comparator.c_limit[22]``) is 136.7 um from its
nearest group, as ``make spares-count`` measures it (``doc/floorplan.rst``,
section Spare cells). No spare is in use. The cells are named ``spare_*`` and
stand in the netlist, the DEF and the GDS, but have no function. Their
outputs are open, and the spare flip-flops have their clock tied, join no
scan chain and are held in reset. They are left out of the block's cell
counts.

A change is made on the 2.0 base in these steps:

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
the block's limits, names the 2.0 base DEF as the start of its ``[frozen]``
table and fails if a cell was added, removed, resized or moved. Release
1.2.1 made change C1 this way, with 16 spares of release 1.1's 47 groups.

``make eco-empty`` runs the change file ``eco/empty.tcl``, which changes
nothing, and checks that the variant's DEF, netlist, SPEF and GDS equal the
base's (the GDS without its write dates). ``make signoff`` runs it, and on
the 2.0 base all four files are equal.

Antennas at the edge
--------------------

The abstract carries each signal pin's antenna figures, computed from the
layout. An input's gate area is that of the cell its net reaches, and an
output's diffusion area is that of its driver. The four unused address
inputs reach no cell and carry no figure.

.. list-table::
   :header-rows: 1

   * - Pins
     - Cell inside
     - Gate area (um2)
     - Diffusion area (um2)
   * - 126 inputs, all others
     - ``sg13g2_buf_1``
     - 0.1807
     -
   * - ``dm_fwd_i[2,4,7]``, ``s_axi_aresetn``
     - ``sg13g2_buf_2``
     - 0.2132
     -
   * - ``scan_en``, ``scan_in[2:6]``
     - ``sg13g2_buf_4``
     - 0.3146
     -
   * - ``clk``
     - ``sg13g2_buf_16``
     - 1.4508
     -
   * - 92 outputs, all others
     - ``sg13g2_buf_1``
     -
     - 0.7086
   * - ``bs_data[10,38,39,58]``, ``bs_valid``, ``s_axi_rdata[26,29]``
     - ``sg13g2_buf_2``
     -
     - 0.7068
   * - ``bs_data[25:29]``, ``bs_data[31]``
     - ``sg13g2_inv_2``
     -
     - 0.7068
   * - ``bs_data[23,24,30,32,33,36,37]``
     - ``sg13g2_inv_1``
     -
     - 0.6324
   * - ``scan_out[0,1,2,4,5,6]``
     - ``sg13g2_buf_4``
     -
     - 1.4136
   * - ``bs_data[34]``
     - ``sg13g2_inv_4``
     -
     - 1.4136
   * - ``bs_data[35]``
     - ``sg13g2_inv_8``
     -
     - 2.8458
   * - ``s_axi_bresp[0]``, ``s_axi_rresp[0]``
     - ``sg13g2_tielo``
     -
     - 0.2992

The top's antenna check sees these figures. The layout has one antenna diode
(``ANTENNA_1``), on an internal net and on no pin's net, so a long
top-level wire into any input needs a diode at the top.

Metal fill and density
----------------------

The block's GDS has no metal fill, and the block's sign-off did not check
density. The top fills the merged GDS over the whole chip, the block
included, and checks density there.

Fast corner
-----------

The kit characterizes the SRAMs' fast view at -55 C and the cells' at
-40 C, so the block's fast timing and its fast Liberty view mix the two. The
sign-off command's slack check reads a hold slack at fast of +0.091 ns in
every mode, at the worst memory data input (``u_mat_a1``, ``A_DIN[34]``),
and it rests on that mixed corner.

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
       ``constraints/views.sdc``, one corner a session
   * - ``sar_checker_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - the constraints of each mode as read on the routed block, by
       ``flow/mode_sdc.tcl``

The Liberty views are of the functional mode. They carry the block's 5%
OCV in every timing arc, so the top must not derate the block's cell again.
Only the clock tree paths are nominal.

The written constraints name the register nearest the mean clock arrival at
the slow corner as the reference of every port delay. Read at typ and fast,
they give port slacks up to 3.5 ps from those of their sources at either
corner, so a top that times the block at those corners with them sees port
slacks shifted by that much.

The antenna diode ``ANTENNA_1`` is a physical cell, so it stands in the DEF,
the GDS and the SPEF but not in the netlist. OpenSTA warns of its pin and
its net when it reads the netlist with the SPEF, and a top-level LVS against
the netlist would miss it.

``scripts/check_views.py`` checks the views against the layout
(``runs/views.rst``), and ``make views-check`` runs it with the comparison
of the layout and views with the release's checksums
(``eco/release_2.1.sha256``). On the views of run release-2.1 its three
parts pass (the release record gives the lines):

- the abstract against the final DEF and the pin order (263 signal pins)
- each Liberty view against the block's own timing at slow, typ and fast
- each mode's written constraints against its sources at slow

Revision 2.1's views against release 2.0's:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Against release 2.0
   * - ``sar_checker.lef``
     - The same size, pins, pin shapes, supply pin shapes and obstructions
       (``make abstract-check``). 253 pins have other antenna figures, 51 of
       them another gate or diffusion area.
   * - ``sar_checker_pins.txt``
     - The same, byte for byte.
   * - ``sar_checker.gds``
     - A new layout in the same outline, with release 2.0's TopMetal1
       straps. The GDS files themselves were not compared.
   * - ``sar_checker.v``, ``sar_checker.spef``
     - A new synthesis, placement and routing, with other instance and net
       names.
   * - ``sar_checker_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - The same pins with new values. The arcs were not compared with
       release 2.0's one by one; the top must time the block again with
       the new views.
   * - ``sar_checker_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - The same clocks, delays and exceptions; the reference registers of
       the port delays may differ, since they are the registers nearest the
       mean clock arrival of the new tree.

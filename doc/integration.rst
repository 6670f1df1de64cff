Integration notes
=================

``sar_checker`` is handed to the chip as one hard block of 1709.76 by
1220.94 um (2.0875 mm2) with its eight SRAMs inside. It has one clock port,
two asynchronous resets and four interfaces: the demodulator on the west
edge, ``trip`` and the block sums on the east edge, and AXI4-Lite, the resets
and scan on the south edge. These notes give what the top level must provide
and what it may do around the block.

Release 1.1 (the flow of commit 6c60bf1, run signoff-6c60bf1) keeps the
outline, pins, supply straps and clock structure of release 1.0, and adds
register copies placed from placed timing, spare cells, three-cut via
stacks under the straps and a hold repair on the routed layout. The
sections on scan, spare cells, the fast corner and the supply feed give
figures of release 1.1 and name its runs. The other figures come from the
release 1.0 layout, which is the RTL of 4c1d65a built with the flow of
commit 649b240, and from three runs on it:

- the views run, views-649b240 (``runs/views.rst``, section Release layout)
- the sign-off run, signoff-649b240 (``runs/signoff_649b240.rst``), and the
  own checks that followed it on the sign-off's extracted parasitics
- the supply feed run, ir-feed-f4a8156 (``runs/ir_feed.rst``, section Release
  layout)

Release 1.2 is the release 1.1 layout with change C1 made in metal alone
(``runs/eco_1.2.rst``): a start over a latched trip is refused with SLVERR,
and ``ID`` reads 0x5A4C0002. Its outline, pins, pin order, cells, clock tree
and supply shapes are those of release 1.1, so every figure here holds for
it unless a section says otherwise. Its views replace release 1.1's (section
Hand-off views). Release 1.2.1 builds the same layout from the frozen
release 1.1 design and the change's patches, and its views equal release
1.2's file for file (the GDS without its write dates).

Each section names the run that its figures come from. Where none is named,
they come from the views.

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
     - 895.86 to 926.10
     - 37: ``trip`` (highest), ``bs_data[35:0]``
   * - south
     - Metal2 and Metal4
     - 800.16 to 909.60
     - 135: ``s_axi_*``, ``axi_clk_en``, ``rst_n``, ``s_axi_aresetn``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The exact place of every pin is in ``sar_checker_pins.txt``. Four inputs
reach no logic, because the slave ignores address bits 1:0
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
     - 44 straps, full height, and two pieces 16 um long near the west and
       east edges (y 921.69 to 937.66 um)
     - every 37.8 um from 38.08 to 1663.48 um, and the pieces at 12.86 and
       1684.10 um

The two ``VSS`` pieces drop via stacks to the Metal1 rails under them. The
abstract also gives each strap a pin shape 1.64 um long at each end, which
the strap covers.

The memories' ``VDD!`` and ``VDDARRAY!`` run at the core supply and join
``VDD`` inside the block, and ``VSS!`` joins ``VSS``. There is one supply
domain.

The top feeds the straps on TopMetal2, as the feed run states it:

- horizontal TopMetal2 lines 10 um wide across the whole block width, a
  ``VDD`` line every 100 um at most and a ``VSS`` line halfway between two
  ``VDD`` lines, so that neighbouring lines stand 40 um apart
- a TopVia2 array of 2 by 5 cuts at every crossing of a line with a
  full-height strap of its own net (12 lines of each net, 552 ``VDD`` and
  528 ``VSS`` landings)
- 19.4 mA per rail on the workload (23.32 mW at 1.2 V, typical corner), and
  195 mA per rail at the flow's default activity (233.6 mW), which is the
  bound

The static drop limit of 3% per rail is divided between the levels, since
their drops add. The block takes 1.0% (12 mV) from the TopMetal2 landings to
its cells, and the top takes 2.0% (24 mV) from its supply to the landings at
the block's current. With sources only at the landings, the feed run of
release 1.1 (ir-feed-6c60bf1) reads the following worst drops in the block.

.. list-table::
   :header-rows: 1

   * - Activity
     - Layer resistances
     - ``VDD``
     - ``VSS``
   * - workload
     - flow
     - 0.17%
     - 0.14%
   * - workload
     - kit
     - 0.06%
     - 0.05%
   * - default
     - flow
     - 1.32%
     - 2.49%
   * - default
     - kit
     - 1.12%
     - 1.17%

The workload stays within the block's share, and ``make ir-feed`` fails
when it does not. At the default-activity bound the block is over its share
with either set of resistances, though under the 3% limit. Release 1.1 drops
the via stacks from the rails to the straps as three cuts in place of ten,
to free routing tracks (``runs/global_route_overflow.rst``), which raised the
default-activity figures from 1.73% and 1.38% (flow) and 0.57% and 0.61%
(kit) in release 1.0.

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
     - 1.547 to 1.869
     - 1.842
     - 1.614 to 2.124
   * - typ
     - 0.994 to 1.188
     - 1.177
     - 1.041 to 1.350
   * - fast
     - 0.687 to 0.816
     - 0.805
     - 0.721 to 0.937

The nominal insertion is read from the Liberty views. It runs from the clock
pin of ``u_bsum`` to the latest register (``u_eig_b0.dout_q[7]``) at every
corner. The mean arrival is what the port budgets count from, as the views
run reads it with the written constraints. Both rest on the router's
parasitics, which the views carry. The OCV arrivals come from the own checks'
timing sessions on the sign-off's extraction, in which the clock arrives
later (mean 1.929 ns at slow against 1.842 ns). There the own clock tree check
reads 2.124 ns of insertion and 0.340 ns of skew at slow, within the limits
of 2.7 ns and 0.6 ns. The top's neighbours of the block should be clocked at
the block's mean arrival, so that the budgets below hold as they are.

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

The block has eight chains of 442 or 443 flip-flops in release 1.1 (438 in
release 1.0), spare flip-flops aside. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. No chain passes an inverter, so a bit
leaves as it entered. ``test_mode`` is high in both test modes, and
``scan_en`` is high in shift. Both are static within a mode. The block holds
them by case analysis and times no path from them, so the Liberty views have
no arcs on them, and the top must let them settle between modes.

Shift runs at 25 MHz (40 ns) on ``clk``. In shift ``scan_en`` holds the AXI
clock gate open, so ``clk`` itself clocks every flip-flop and ``axi_clk_en``
is not needed. The 94 flip-flops on ``axi_clk`` stand together at the end of
chain 3, and a lockup latch (``scan_lockup_0``, ``sg13g2_dllrq_1``) stands
between its last ``clk`` flip-flop and its first ``axi_clk`` flip-flop. It is
the only change of clock in any chain (``doc/floorplan.rst``, section Scan).
In test mode ``trip`` is held high.

Spare cells and ECOs
--------------------

The block holds 47 groups of spare cells for metal-only changes, 376 cells
in all (47 each of ``sg13g2_sdfrbpq_1``, ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_inv_2``, ``sg13g2_mux2_1``, ``sg13g2_and2_1``,
``sg13g2_or2_1`` and ``sg13g2_buf_2``) and 141 ``sg13g2_tielo`` cells that
tie their inputs low. Every register has a group within 150 um in a
straight line, and within 211 um along the routing axes
(``doc/floorplan.rst``, section Spare cells). The cells are named
``spare_*`` and stand in the netlist, the DEF and the GDS, but have no
function. Their outputs are open, and the spare flip-flops have their clock
tied, join no scan chain and are held in reset. They are left out of the
cell counts above.

A change is made by ``make eco ECO_CHANGES=eco/NAME.tcl``, which connects
spares into the final database as the change file says, routes again only
the nets that it touched, and writes the variant ``eco_NAME`` of the layout.
A sign-off configuration of the change includes the block's limits, names
the base layout's DEF as the start of ``[frozen]``, and fails if a cell was
added, removed, resized or moved (``signoff/sar_checker_rev2.toml`` for
release 1.2).

Release 1.2 used 16 spares of six groups (4 NOR2, 1 NAND2, 3 AND2, 4 OR2,
4 MUX2) and no spare flip-flop, and changed Metal1 to Metal5 and Via1 to
Via4. Every spare inverter, buffer and flip-flop is still free, and 41
groups are wholly free (``runs/eco_1.2.rst``).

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
   * - ``dm_valid``, ``dm_fwd_q[9]``, ``rst_n``, ``scan_in[1]``
     - ``sg13g2_buf_2``
     - 0.2132
     -
   * - ``scan_in[2,3,4,5,7]``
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
   * - 87 outputs, all others
     - ``sg13g2_buf_1``
     -
     - 0.7086
   * - ``bs_data[5,9,24,25,37,39]``, ``s_axi_rdata[10,11,12,15,16,19]``,
       ``s_axi_awready``, ``s_axi_wready``
     - ``sg13g2_buf_2``
     -
     - 0.7068
   * - ``bs_data[26:31]``, ``bs_data[36]``
     - ``sg13g2_inv_1``
     -
     - 0.6324
   * - ``bs_data[32:35]``, ``bs_data[38]``, ``scan_out[0,1,2,4,5,6,7]``
     - ``sg13g2_buf_4``
     -
     - 1.4136
   * - ``s_axi_bresp[0]``, ``s_axi_rresp[0]``
     - ``sg13g2_tielo``
     -
     - 0.2992

The top's antenna check sees these figures. The release layout has no
antenna diode, so a long top-level wire into any input needs a diode at the
top.

Metal fill and density
----------------------

The block's GDS has no metal fill, and the block's sign-off did not check
density. The top fills the merged GDS over the whole chip, the block
included, and checks density there.

Fast corner
-----------

The kit characterizes the SRAMs' fast view at -55 C and the cells' at
-40 C, so the block's fast timing and its fast Liberty view mix the two. The
block's hold slack at fast is +0.087 ns at a port input and +0.094 ns at the
worst memory data input in release 1.1 (run signoff-6c60bf1; +0.037 ns in
release 1.0), and it rests on that mixed corner.

Hand-off views
--------------

``make`` builds the release layout, which is the release 1.1 layout rebuilt
from the frozen design in the checkout with the release 1.2 change on it,
and then every view into ``build/flow/views``. ``make -f Makefile.flow view-files FLOW_WORK=DIR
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
they give port slacks up to 3.5 ps and 1.0 ps from those of their sources,
so a top that times the block at those corners with them sees port slacks
shifted by that much.

The release layout has no antenna diode, and OpenSTA reads the netlist with
the SPEF without a warning. ``scripts/check_views.py`` checks the views
against the layout (``runs/views.rst``).

Release 1.2's views against release 1.1's (the views of the clean-checkout
build of 3c9f8ee, ``runs/release_1.1.rst``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Against release 1.1
   * - ``sar_checker.lef``, ``sar_checker_pins.txt``
     - the same, byte for byte
   * - ``sar_checker.gds``
     - Metal1 to Metal5 and Via1 to Via4 changed, every other layer the same
   * - ``sar_checker.v``
     - 16 spare cells connected, 16 new nets
   * - ``sar_checker.spef``
     - the rerouted nets and their neighbours
   * - ``sar_checker_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the same pins and arcs; delays and constraints move by up to 7 ps at
       slow and 3 ps at fast, and by up to 39 ps at one point of one
       typical table (``bs_data[2]``, clock to output, fall), since the
       router moved clock and signal wires beside the changed nets
   * - ``sar_checker_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - the same delays and exceptions; the reference register of the port
       delays is another one, since the mean clock arrival at the
       registers moved by under 1 ps

``make views-check`` passes on the release 1.2 views. It also compares the
layout and views with the checksums of release 1.2's files
(``eco/release_1.2.sha256``), which release 1.2.1 matches in all 16: the
final DEF, database, netlist, SPEF and GDS of the change, and the eleven
views. The GDS files are compared without the write dates in their
library and structure headers, the only bytes in which two writes of the
same layout differ.

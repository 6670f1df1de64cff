Integration notes
=================

``sar_checker`` is handed to the chip as one hard block of 1707.84 by
1228.50 um (2.098 mm2) with its eight SRAMs inside. It has one clock port,
two asynchronous resets and four interfaces: the demodulator on the west
edge, ``trip`` and the block sums on the east edge, and AXI4-Lite, the resets
and scan on the south edge. These notes give what the top level must provide
and what it may do around the block.

Unless another run is named, the figures come from run views-4c1d65a
(``runs/views.rst``), which is the layout of RTL 4c1d65a built with the flow
of commit fef1fb2, and will be refreshed from the release run.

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
     - 78.54 to 112.14
     - 30: ``clk`` (lowest, at 78.54), ``dm_valid``, ``dm_last``,
       ``dm_channel``, ``dm_fwd_i``, ``dm_fwd_q``
   * - west
     - Metal3
     - 899.22 to 918.54
     - 24: ``dm_rfl_i``, ``dm_rfl_q``
   * - east
     - Metal3
     - 81.90 to 112.14
     - 37: ``bs_valid``, ``bs_ready``, ``bs_last``, ``bs_index``,
       ``bs_data[63:36]``
   * - east
     - Metal3
     - 899.22 to 929.46
     - 37: ``trip``, ``bs_data[35:0]``
   * - south
     - Metal2 and Metal4
     - 800.16 to 907.68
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
straps stand in pairs on a 75.6 um pitch, and four more straps cross the
supply pins of the two column memories, so that a strap of the right net
lies over each of them.

.. list-table::
   :header-rows: 1

   * - Pin
     - Shapes on TopMetal1
     - Centres of the straps
   * - ``VDD``
     - 26 straps, full height
     - every 75.6 um from 30.08 to 1693.28 um, and 19.53, 55.03 and
       1652.37 um
   * - ``VSS``
     - 23 straps, full height, and two pieces of 16 um over the column
       memories (y 925.47 to 941.44 um)
     - every 75.6 um from 38.08 to 1625.68 um, and 1665.14 um

The memories' ``VDD!`` and ``VDDARRAY!`` run at the core supply and join
``VDD`` inside the block, and ``VSS!`` joins ``VSS``. There is one supply
domain.

The top feeds the straps on TopMetal2, as worked out in run
ir-feed-4c1d65a (``runs/ir_feed.rst``):

- horizontal TopMetal2 lines 10 um wide across the whole block width, a
  ``VDD`` line every 100 um at most and a ``VSS`` line halfway between two
  ``VDD`` lines, so that neighbouring lines stand 40 um apart
- a TopVia2 array of 2 by 5 cuts at every crossing of a line with a strap of
  its own net, which is every strap (338 ``VDD`` and 276 ``VSS`` landings)
- 18.8 mA per rail on the workload (22.5 mW at typical), and 145 mA per rail
  at the flow's default activity, which is the bound

The static drop limit of 3% per rail is divided between the levels, since
their drops add. The block takes 1.0% (12 mV) from the TopMetal2 landings to
its cells, and the top takes 2.0% (24 mV) from its supply to the landings at
the block's current. With sources only at the landings, the block reads
0.18% (``VDD``) and 0.23% (``VSS``) on the workload. At the default-activity
bound it reads 0.63% and 0.89% with the kit's layer resistances, but 1.60%
and 4.67% with the flow's. That last figure is over the block's share and
does not fall with a closer feed, because it arises in the block's own grid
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

``clk`` enters on the west edge, 78.54 um above the south-west corner, and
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
     - 1.656 to 1.958
     - 1.943
     - 1.628 to 2.116
   * - typ
     - 1.053 to 1.242
     - 1.238
     -
   * - fast
     - 0.721 to 0.843
     - 0.845
     - 0.706 to 0.908

The nominal insertion runs from the clock pin of ``u_mat_a0`` to the latest
register. The mean arrival is what the port budgets count from (run
views-4c1d65a), and the OCV arrivals come from the layout flow's final clock
report (``6_final_clock.rpt``) of the same layout. The top's neighbours of
the block should be clocked at the block's mean arrival, so that the budgets
below hold as they are.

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

The block has eight chains of 438 flip-flops. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. Each chain passes an even number of
inverters, so a bit leaves as it entered. ``test_mode`` is high in both test
modes, and ``scan_en`` is high in shift. Both are static within a mode. The
block holds them by case analysis and times no path from them, so the Liberty
views have no arcs on them, and the top must let them settle between
modes.

Shift runs at 25 MHz (40 ns) on ``clk``. In shift ``scan_en`` holds the AXI
clock gate open, so ``clk`` itself clocks every flip-flop and ``axi_clk_en``
is not needed. Chains 3, 4 and 5 change between ``clk`` and ``axi_clk``
registers 64 times without lockup latches, and shift-mode hold covers those
paths (README, section Status). In test mode ``trip`` is held high.

Antennas at the edge
--------------------

The abstract carries each signal pin's antenna figures, computed from the
layout. An input's gate area is that of the cell its net reaches, and an
output's diffusion area is that of its driver and of any antenna diode on
its net.

.. list-table::
   :header-rows: 1

   * - Pins
     - Cell inside
     - Gate area (um2)
     - Diffusion area (um2)
   * - most inputs
     - ``sg13g2_buf_1``
     - 0.1807
     -
   * - 16 inputs with a diode (``dm_last``, ``dm_fwd_i[0,6,7,10,11]``,
       ``dm_fwd_q[0]``, ``dm_rfl_i[0,2,7,8]``, ``dm_rfl_q[4,5,8,10]``,
       ``scan_in[6]``)
     - ``sg13g2_buf_1`` and ``sg13g2_antennanp``
     - 0.1807
     - 2.0154
   * - ``clk``
     - ``sg13g2_buf_16``
     - 1.4508
     -
   * - ``scan_en``
     - ``sg13g2_buf_8``
     - 0.7254
     -
   * - ``rst_n``, ``s_axi_aresetn``, ``test_mode``
     - ``sg13g2_buf_2``
     - 0.2132
     -
   * - most outputs
     - ``sg13g2_buf_1``
     -
     - 0.7086
   * - ``trip``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - ``sg13g2_buf_2``
     -
     - 0.7068
   * - ``s_axi_bresp[0]``, ``s_axi_rresp[0]``
     - ``sg13g2_tielo``
     -
     - 0.2992

The top's antenna check sees these figures. The block protects its inputs
only with the diodes listed, so a long top-level wire into any other input
needs a diode at the top.

Metal fill and density
----------------------

The block's GDS has no metal fill, and the block's sign-off did not check
density. The top fills the merged GDS over the whole chip, the block
included, and checks density there.

Fast corner
-----------

The kit characterizes the SRAMs' fast view at -55 C and the cells' at
-40 C, so the block's fast timing and its fast Liberty view mix the two. The
block's hold slack at fast is thin (+0.032 ns at the sign-off of 4c1d65a),
and it rests on that mixed corner.

Hand-off views
--------------

``make`` builds the layout and then every view into
``$(FLOW_WORK)/views`` (``build/flow/views``).
``make -f Makefile.flow view-files FLOW_WORK=DIR`` builds the views of a
layout that is already in ``DIR``.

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
the slow corner as the reference of every port delay. At the fast corner that
register is up to 7.9 ps from the mean, so a top that times the block at fast
with them sees port slacks shifted by that much.

The netlist lacks the 16 antenna diodes, which are physical cells only, so a
timer that reads it with the SPEF warns of their nets.
``scripts/check_views.py`` checks the views against the layout
(``runs/views.rst``).

Hand-off views of 4c1d65a
=========================

Run views-4c1d65a builds the hand-off views of the routed layout in
``build/flow_base`` (RTL 4c1d65a, flow of commit fef1fb2) with the view
scripts as they stand after the fixes below, and reads them as an integrator
would. The abstract is compared with the routed DEF and the pin order, each
Liberty view with the block's own port timing at the same corner, and each
mode's written constraints with their sources. The comparisons run in
OpenSTA (``sta``), so that the views are read by another timer than the one
that wrote them.

.. code-block:: none

   make -f Makefile.flow view-files FLOW_WORK=$PWD/build/flow_base
   python3 scripts/check_views.py lef --views build/flow_base/views \
     --def build/flow_base/results/ihp-sg13g2/sar_checker/base/6_final.def --cell-lef LEFS
   python3 scripts/check_views.py timing --views build/flow_base/views --corner CORNER \
     --liberty LIBERTY --work build/views_check/timing --show PORTS
   python3 scripts/check_views.py sdc --views build/flow_base/views --corner slow \
     --liberty LIBERTY --work build/views_check/sdc

``LEFS`` are the kit's cell LEF and the two SRAM LEFs, ``LIBERTY`` the cell
and SRAM Liberty of the corner, as ``Makefile.flow`` lists them for the
views.

Liberty views
-------------

The timing check times the routed netlist with the SPEF and the clocks,
derates and electricals of ``constraints/views.sdc``, with every input at 0
and no clock latency at the ports. A setup or hold figure is then the data
delay from the pin less the clock insertion at the register, plus the
library check, which is how the model writes its arcs. The view is read in
a top with one instance of the block and a propagated clock. Clock-to-output
figures must agree within 1% of the block's own, and setup figures within 1%
of the longer of their data and clock paths, since a setup figure is the
difference of the two. Hold may be pessimistic in the view, never
optimistic.

The first reading failed on every clock-to-output arc. The model writer keeps
the derates in the setup and hold checks but writes the delay arcs at
nominal delay, so each arc was 4.8% short of the block's late figure and
5.3% over its early one. ``flow/timing_view.tcl`` now scales the delay
arcs by the late and early derates that the constraints set, reading them
back from the session. The clock tree paths stay nominal, as the insertion
to balance against. The model's area was the sum of its instances
(1,953,172 um2), and it is now the die (2,098,081 um2). The source latency
of 0 that the script set on every clock was dropped, because the views
came out the same without it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Figure
     - Before, largest difference
     - After, largest difference
     - Arcs out of 1%, before and after
   * - slow
     - clock to output, late
     - -4.78% (``trip`` fall)
     - +0.11% (``s_axi_rresp[1]`` fall)
     - 240, 0
   * - slow
     - clock to output, early
     - +5.59% (``trip`` rise)
     - +0.31% (``trip`` rise)
     - 240, 0
   * - fast
     - clock to output, late
     - -4.79% (``trip`` rise)
     - +0.10% (``s_axi_rdata[23]`` fall)
     - 240, 0
   * - fast
     - clock to output, early
     - +5.58% (``trip`` rise)
     - +0.30% (``trip`` rise)
     - 240, 0

After the fix, a few ports of each interface, the worse transition of each
(difference as a share of the figure, or for setup of its longer path):

.. list-table::
   :header-rows: 1

   * - Port
     - Arc
     - Corner
     - View (ns)
     - Block (ns)
     - Difference
   * - ``dm_last``
     - setup, fall
     - slow
     - -1.3092
     - -1.3097
     - +0.0005 ns, +0.03%
   * - ``axi_clk_en``
     - setup, rise
     - slow
     - -1.1413
     - -1.1413
     - 0.0000 ns
   * - ``trip``
     - clock to output, fall
     - slow
     - 3.2248
     - 3.2254
     - -0.0006 ns, -0.02%
   * - ``bs_ready``
     - setup, fall
     - slow
     - 0.5911
     - 0.5911
     - 0.0000 ns
   * - ``bs_data[0]``
     - clock to output, rise
     - slow
     - 3.7704
     - 3.7702
     - +0.0002 ns, +0.01%
   * - ``s_axi_awvalid``
     - setup, rise
     - slow
     - 0.1548
     - 0.1490
     - +0.0058 ns, +0.32%
   * - ``s_axi_wdata[0]``
     - setup, rise
     - slow
     - -1.0176
     - -1.0176
     - 0.0000 ns
   * - ``s_axi_rvalid``
     - clock to output, rise
     - slow
     - 3.5211
     - 3.5210
     - +0.0000 ns
   * - ``s_axi_rdata[31]``
     - clock to output, rise
     - slow
     - 2.9818
     - 2.9798
     - +0.0020 ns, +0.07%
   * - ``scan_in[0]``
     - setup, rise
     - slow
     - -1.1531
     - -1.1530
     - -0.0001 ns, -0.01%
   * - ``scan_out[7]``
     - clock to output, fall
     - slow
     - 3.4585
     - 3.4578
     - +0.0008 ns, +0.02%
   * - ``dm_last``
     - setup, fall
     - fast
     - -0.5843
     - -0.5846
     - +0.0003 ns, +0.04%
   * - ``axi_clk_en``
     - setup, fall
     - fast
     - -0.4744
     - -0.4743
     - -0.0001 ns, -0.01%
   * - ``trip``
     - clock to output, rise
     - fast
     - 1.3501
     - 1.3505
     - -0.0004 ns, -0.03%
   * - ``bs_ready``
     - setup, rise
     - fast
     - 0.3153
     - 0.3154
     - -0.0001 ns, -0.01%
   * - ``bs_data[0]``
     - clock to output, rise
     - fast
     - 1.5996
     - 1.5995
     - +0.0001 ns, +0.01%
   * - ``s_axi_awvalid``
     - setup, rise
     - fast
     - 0.0134
     - 0.0094
     - +0.0040 ns, +0.51%
   * - ``s_axi_wdata[0]``
     - setup, rise
     - fast
     - -0.4650
     - -0.4650
     - -0.0001 ns, -0.01%
   * - ``s_axi_rvalid``
     - clock to output, fall
     - fast
     - 1.4091
     - 1.4090
     - +0.0001 ns
   * - ``s_axi_rdata[31]``
     - clock to output, rise
     - fast
     - 1.2745
     - 1.2735
     - +0.0010 ns, +0.08%
   * - ``scan_in[0]``
     - setup, fall
     - fast
     - -0.5280
     - -0.5279
     - -0.0001 ns, -0.01%
   * - ``scan_out[7]``
     - clock to output, fall
     - fast
     - 1.4534
     - 1.4529
     - +0.0005 ns, +0.03%

Over all ports, each corner has 264 setup, 264 hold and 480 clock-to-output
figures, and the check passes at slow, typ and fast. The largest setup
difference is on the AXI4-Lite inputs (+0.32% at slow, +0.51% at fast), a
few picoseconds on paths whose capture clock passes the AXI clock gate.

Hold reads up to 2.0% of the clock insertion pessimistic at two ports
(``s_axi_arvalid`` fall, ``bs_ready`` rise; 38 and 29 ps at slow). The two
timers differ there, not the view. The layout tool takes 0.119 ns for the
``sg13g2_a22oi_1`` before ``u_bsum_unit.head_copy2[0]`` on the earliest
path, where OpenSTA takes 0.152 ns at the same slew and load. In a scratch
session of the layout tool, timed the same way, the block gives the view's
hold figures within 0.45%.

The views read without warnings in OpenSTA. The layout tool notes, on
reading one, that ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` have no timing
group, since they are tied low.

The clock insertion is in the view. The clock tree paths of ``clk`` equal
the block's nominal insertion within 0.5 ps at every corner (slow: 1.656 to
1.958 ns rise, from the clock pin of ``u_mat_a0`` to the latest register),
and the setup, hold and clock-to-output arcs count it in, as the
comparison above shows.

Mode constraints
----------------

The check reads each mode's source constraints and its written file in two
sessions of the routed block (SPEF first, tree built, clocks propagated)
and compares the worst slack at every endpoint. It also holds the written
file to the specification's figures: periods, the generated ``axi_clk``,
uncertainties, derates, case analysis, the reset bound and its hold
exception, the driving cell and load, and each port's budget and clock. Any
other line fails it.

The first reading failed in every mode. ``flow/mode_sdc.tcl`` read the
constraints before the parasitics, so the register nearest the mean clock
arrival, which becomes the reference of every port delay, was picked on
clock arrivals without wires. It picked ``u_input.g_slot[2].slot[12]``,
whose routed arrival is 47 ps later than that of the register nearest the
mean. The script now reads the SPEF first, as the sign-off does.

.. list-table::
   :header-rows: 1

   * - Mode
     - Endpoints
     - Differing, before
     - Largest, before (ns)
     - Differing, after
     - Largest, after (ns)
   * - func
     - 17473
     - 496
     - 0.0519
     - 0
     - 0.0001
   * - shift
     - 16872
     - 505
     - 0.0515
     - 0
     - 0.0001
   * - capture
     - 16872
     - 494
     - 0.0519
     - 0
     - 0.0001

Every written file reads without a warning in OpenSTA and in the layout
tool, and holds every clock, budget and exception of its sources. The timer's
setup check gives the same two warnings with the written files as with the
sources: ``rst_n`` and ``s_axi_aresetn`` have no input delay, because they
are bounded by a maximum delay instead, and the first stages of the two reset
synchronizers, which take the reset pins as data, count as unconstrained
endpoints. The budgets count from a mean
clock arrival of 1.943 ns (``clk``) and 1.957 ns (``axi_clk``) at slow,
1.238 and 1.250 ns at typ, and 0.845 and 0.851 ns at fast.

The written files keep the reference registers chosen at the slow corner.
Read at typ and fast, their port slacks differ from the sources' by up to
3.8 ps and 7.9 ps, where the sources pick another register. The check
therefore passes at slow only, and the integration notes say so.

Abstract
--------

The abstract's size is the DEF's die, 1707.84 by 1228.50 um. All 263 signal
pins stand on the edge and layer that the pin order gives, at its position,
and the DEF has the same pins. ``VDD`` has 26 TopMetal1 straps and ``VSS`` 23,
each a pin shape over its whole length, plus two pieces of ``VSS`` 16 um long
at y 925.47 to 941.44 um over the column memories, which are pin shapes too.
Metal1 to Metal5 are obstructed over the whole die.

The writer obstructed TopMetal1 over the whole die as well, on top of the
supply pins, which leaves a top's TopVia2 no place to land that a router
takes as clear. ``flow/abstract_view.tcl`` now cuts that obstruction back to
the gaps between the straps.

The writer does give antenna figures, which OpenROAD's abstract writer
leaves out. ``flow/abstract_view.tcl`` computes them from the layout by query
(the gate area that each pin's net reaches and the diffusion of its drivers
and diodes, from the cells' and macros' LEF figures), adds any that the
writer left out and stops on any that differs. The check computes them again from
the DEF. All three agree on every pin: 137 inputs carry gate area, and 138
pins carry diffusion (122 outputs and 16 inputs with an antenna diode).

Checks seen to fail
-------------------

Each check failed on a bad input before it passed:

- ``check_views.py timing`` on the views written by the earlier
  ``flow/timing_view.tcl`` (480 arcs out of 1% at slow and at fast)
- ``check_views.py sdc`` on the files written by the earlier
  ``flow/mode_sdc.tcl`` (table above), and on a copy of the func file with
  the ``trip`` output delay set to 2.0 ns and the reset's hold exception
  removed (both reported, and the ``trip`` slack)
- ``check_views.py lef`` on the earlier abstract (TopMetal1 obstruction over
  the straps), and on a copy with ``trip`` moved to Metal2 and one diode's
  diffusion halved (both reported)
- ``flow/abstract_view.tcl`` stopped on an abstract whose ``dm_last`` gate
  area was halved after writing, and added the figures back to one whose
  antenna figures were all removed, equal to the writer's

Not checked
-----------

- The views carry the router's single SPEF at every corner, not the
  sign-off's extraction at each corner's RC. The comparisons use the same
  SPEF on both sides.
- The netlist has no antenna diodes, since they are physical cells only, so
  a timer reading it with the SPEF warns of 16 diode pins and 86 diode nets.
  A top-level LVS against this netlist would miss the 16 diodes.
- The Liberty views are of the functional mode only. ``scan_en`` and
  ``test_mode`` have no arcs, and shift and capture have no views.
- The GDS was not read back, and no DRC or LVS was run on the views.
- The 1% bound is set for slow and fast. The typical view was compared as
  well and passes.

Release layout (views-649b240)
------------------------------

Run views-649b240 builds the hand-off views of the release layout in
``build/flow`` (RTL 4c1d65a, flow of commit 649b240) and reads them with the
checks above. The view scripts are those of the fixes above. ``make
views-check`` ran the three parts on the views as written. The sdc part failed
there on rounding alone, so it was run again by itself once commit 649b240 had
raised its tolerance, and once more at typ and at fast for the mean clock
arrivals of those corners.

.. code-block:: none

   make views
   make views-check
   python3 scripts/check_views.py sdc --views build/flow/views --corner CORNER \
     --liberty LIBERTY --work DIR

The abstract passes. Its size is the die, 1709.76 by 1220.94 um, and all 263
signal pins stand where the pin order and the DEF put them. ``VDD`` has 138
TopMetal1 pin shapes and ``VSS`` 134. These are 46 ``VDD`` and 44 ``VSS``
straps, each given over its whole length and as a piece 1.64 um long at each
end, and two ``VSS`` pieces 16 um long at x 12.86 and 1684.10 um. The layout
has no antenna diode, so 137 inputs carry gate area and only the 122 outputs
carry diffusion.

.. code-block:: none

   Antenna figures: 137 pins with gate area, 122 with diffusion area.
   views lef: PASS

The Liberty views pass at every corner, each over 1008 arcs. The largest
difference of each kind of arc, as a share of the figure, or for setup of its
longer path:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock to output, late
     - Clock to output, early
     - Setup
     - Hold
   * - slow
     - +0.09% (``bs_data[27]`` fall)
     - +0.23% (``trip`` rise)
     - +0.29% (``s_axi_wvalid`` fall)
     - +0.34% (``s_axi_awvalid`` rise)
   * - typ
     - +0.10% (``bs_data[35]`` rise)
     - +0.19% (``trip`` rise)
     - +0.48% (``s_axi_wvalid`` fall)
     - +0.26% (``s_axi_wvalid`` rise)
   * - fast
     - +0.11% (``bs_data[27]`` rise)
     - +0.11% (``trip`` fall)
     - +0.45% (``s_axi_wvalid`` fall)
     - +0.20% (``s_axi_awvalid`` rise)

The clock tree paths of ``clk`` equal the block's nominal insertion within
0.3 ps at every corner. The rise runs from the clock pin of ``u_bsum`` to
``u_eig_b0.dout_q[7]``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock tree path, rise, view (ns)
     - Block (ns)
   * - slow
     - 1.5469 to 1.8691
     - 1.5470 to 1.8687
   * - typ
     - 0.9939 to 1.1884
     - 0.9940 to 1.1882
   * - fast
     - 0.6870 to 0.8157
     - 0.6869 to 0.8156

OpenSTA reads every view, the netlist and the SPEF without a warning. The
16 diode pins and 86 diode nets of the earlier layout are gone with the
diodes.

Each mode's written constraints against its sources, at slow:

.. list-table::
   :header-rows: 1

   * - Mode
     - Endpoints
     - Largest difference (ns)
     - Differing over 0.2 ps (``make views-check``)
     - Differing over 0.5 ps (run again)
   * - func
     - 17475
     - 0.0003
     - 44
     - 0
   * - shift
     - 16874
     - 0.0002
     - 68
     - 0
   * - capture
     - 16874
     - 0.0003
     - 44
     - 0

The slack tolerance of the sdc part was raised from 0.2 to 0.5 ps in commit
649b240, because each figure of the written files is rounded to 0.1 ps and
on the release layout these roundings added up to 0.3 ps (44 endpoints in
func) at the old tolerance.

.. code-block:: none

   mode     endpoints    differ   largest_ns read_warnings
   func         17475         0       0.0003            0
   shift        16874         0       0.0002            0
   capture      16874         0       0.0003            0
   func     mean clock arrival at the registers, from which the budgets count: clk 1.8424 ns, axi_clk 1.8396 ns
   shift    mean clock arrival at the registers, from which the budgets count: clk 1.8423 ns
   capture  mean clock arrival at the registers, from which the budgets count: clk 1.8424 ns, axi_clk 1.8396 ns
   views sdc: PASS

Read at typ and at fast, the written files keep the reference registers of
the slow corner, so the check fails there as it should. The port slacks
differ from the sources' by up to 3.5 ps at typ (508 endpoints in shift) and
1.0 ps at fast (508 in shift). The mean clock arrivals are 1.1766 ns
(``clk``) and 1.1774 ns (``axi_clk``) at typ, and 0.8045 and 0.8020 ns at
fast.

Not checked on the release layout:

- The views carry the router's SPEF at every corner. The sign-off's
  extraction puts the clock later, with a mean arrival of 1.929 ns at slow
  against the views' 1.842 ns (signoff-649b240).
- The Liberty views are of the functional mode only.
- The views' GDS was not read back. It is the same file as the layout's
  ``6_final.gds``, on which the sign-off run checked DRC and LVS.

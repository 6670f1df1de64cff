Supply feed from the top level (ir-feed-4c1d65a)
================================================

The sign-off's static drop of 0.04% assumes that the top level feeds the
block over its TopMetal1 straps. The layout flow's own analysis read more,
so this record gives what that analysis assumed, states the feed that the
top level must provide, and solves the block's grid with sources only where
that feed lands.

The run is ir-feed-4c1d65a, on the layout built from the flow of commit
fef1fb2 and the RTL of 4c1d65a in ``build/flow_base`` and copied to
``build/ir_feed/flow``. It is repeated with ``make ir-feed`` (from
``scripts/ir_feed.mk``, with ``FLOW_WORK`` pointing at that copy), which runs
``flow/ir_feed.tcl`` in OpenROAD on the final DEF and SPEF at the typical
corner (1.2 V, 25 C).

What the flow's analysis used
-----------------------------

The flow's final report stage calls ``analyze_power_grid`` for ``VDD`` and
``VSS`` with no source file. OpenROAD then takes its voltage sources from the
block pins of the net, and only falls back to a generated pattern when there
are none. Here the pins are not just the strap ends. The grid script makes
every TopMetal1 strap a pin over its whole length (78 pin shapes on ``VDD``,
71 on ``VSS``), so the flow fed every node of every strap. The log shows no
generated pattern (no PSM-0071, PSM-0072 or PSM-0073 message). The sign-off
assumes the same feed.

The power came from the default activity (0.1 transitions a clock period on
the inputs, propagated through the logic, clocks at their periods), with no
activity file, at the slow-corner libraries and a 1.2 V supply. Layer
resistances were the platform's ``setRC.tcl`` values, which the layout
database carries. Their Metal1 figure comes to about 1.4 ohm a square, ten
times the technology LEF's 0.135. From ``6_report.log`` of this layout:

.. code-block:: none

   Net              : VSS
   Corner           : slow
   Total power      : 1.28e-01 W
   Worstcase IR drop: 2.86e-02 V
   Percentage drop  : 2.38 %

``VDD`` read 1.95% at the same power. The README quotes 142 mW, 4.7% and
5.4%, which this layout does not reproduce.

So the gap to the sign-off's 0.04% does not come from the feed. It comes
from the activity (the default activity gives six to eight times the
workload's power) and from the resistances (the sign-off takes the kit's).
With the workload's activity and the kit's resistances, the stated feed
below reads 0.04%, as the sign-off does.

Stated feed
-----------

The block draws nothing on TopMetal2, so the top level feeds it there. The
analysis puts a voltage source at every crossing of a feed line with a
TopMetal1 strap of its own net, and nowhere else.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Layer and direction
     - TopMetal2, horizontal, across the whole block width
   * - Line width
     - 10 um
   * - Pitch
     - 100 um for each net, at most
   * - Position
     - ``VDD`` at y = 20 + 100 k um from the block's south edge, ``VSS``
       halfway between (y = 70 + 100 k um)
   * - Spacing
     - 40 um between neighbouring lines, over the 5 um of TM2.bR
   * - Landing
     - TopVia2 array on every crossed strap of the same net, 2 by 5 cuts
       (0.9 um cuts, 1.06 um spacing, 0.5 um enclosure) in the 4 by 10 um
       crossing
   * - Straps joined
     - all 26 ``VDD`` straps (23 on the 75.6 um pitch, and the column
       memory straps at x 17.53, 53.03 and 1650.37 um) and all 23 ``VSS``
       straps (22 on the pitch, and x 1663.14 um)
   * - Landings in the run
     - 338 on ``VDD`` (13 lines), 276 on ``VSS`` (12 lines)

Two short ``VSS`` pieces of TopMetal1 at the die edges (y 925.47 to
941.44 um) are not crossed. The analysis finds them joined to the grid
below. The offset is free: at 60 um in place of 20 um the drop moves by
0.2 mV.

Results
-------

Both powers, with the flow's layer resistances and with the kit's. The
workload's activity is the one that the sign-off's power check simulates on
this netlist, and it annotates all 126,712 pins and inputs. Its total of
22.558 mW agrees with that check's 22.538 mW.

.. list-table::
   :header-rows: 1

   * - Run
     - Power (mW)
     - ``VDD`` worst
     - ``VSS`` worst
     - Where
   * - workload, flow resistances
     - 22.56
     - 2.15 mV (0.18%)
     - 2.81 mV (0.23%)
     - (889, 1073) and (889, 1070)
   * - workload, kit resistances
     - 22.56
     - 0.53 mV (0.04%)
     - 0.44 mV (0.04%)
     - the same
   * - default activity, flow resistances
     - 173.5
     - 19.20 mV (1.60%)
     - 56.02 mV (4.67%)
     - (369, 204) and (369, 201)
   * - default activity, kit resistances
     - 173.5
     - 7.54 mV (0.63%)
     - 10.68 mV (0.89%)
     - (505, 152) and (370, 200)

Locations are in um from the block's origin. The workload's worst pins are
fill cells at the open west end of the rails in the channel between
``u_eig_b1`` and ``u_eig_b0``. The rails start at x 887.04 um and meet their
first strap 46 um (``VDD``) and 54 um (``VSS``) further east. The default
activity's worst pins lie in the rows about 200 um above the south edge
between the straps at x 330 and 416 um. There a dozen small gates (xor2,
xnor2, a21oi) take 44 to 80 uW each under the propagated default activity.

From the run's log:

.. code-block:: none

   [INFO PSM-0015] Reading location of sources from: build/ir_feed/workload/VSS.vsrc.
   Net              : VSS
   Total power      : 2.26e-02 W
   Worstcase IR drop: 2.81e-03 V
   Percentage drop  : 0.23 %
   workload          22.558 mW  VSS   2.81 mV  0.234 % at 889.0 1069.7, FILLER_229_1827/VSS
   vectorless       173.508 mW  VSS  56.02 mV  4.668 % at 368.7 200.6, _51488_/VSS
   ir feed: PASS

The default activity with the flow's resistances reads 4.67% on ``VSS``,
over the 3% limit. A closer feed does not help, since the drop lies below
TopMetal1, in the Metal1 rails between via stacks:

.. list-table::
   :header-rows: 1

   * - Feed (default activity, flow resistances)
     - ``VDD``
     - ``VSS``
   * - 200 um pitch
     - 1.603%
     - 4.727%
   * - 100 um pitch (stated)
     - 1.600%
     - 4.668%
   * - 50 um pitch
     - 1.592%
     - 4.647%
   * - every strap node (the block pins)
     - 1.584%
     - 4.643%

The grid change that does help is a closer strap pitch. Run
ir-feed-4c1d65a added a TopMetal1 strap of each net halfway between its straps (43 straps, 37.8 um
between straps of one net) with the regular via stack on every rail that it
crosses, to the analysis's copy of the database only, without routing
again. The default activity then read 0.61% on ``VDD`` and 1.12% on ``VSS``
with the flow's resistances. In the grid script that is ``strap_pitch``
37.8 in place of 75.6. It doubles the via stacks through Metal2 to Metal5
(about 2,500 more on each net), which take tracks from the signal layers,
so it needs a routed and timed run of its own. The
workload, which is what the sign-off judges, is 0.23% at worst without it.

The block's share
-----------------

The block is given 1.0% of the 3% on each rail (12 mV) and the top level
2.0% (24 mV), from its supply to the TopMetal2 landings at the block's
current. The block reads 0.23% at worst on the workload with the flow's
resistances and 0.89% with the default activity and the kit's. The block
draws 18.8 mA on each rail on the workload (22.56 mW at 1.2 V) and 145 mA
under the default activity, which bounds it. ``make ir-feed`` fails when the
workload's drop is over the block's share, or when a report is missing or
cannot be read.

Other runs and what was not modelled
------------------------------------

- The same script in the layout tool, on ``6_final.odb``, gave 148.9 mW
  with the default activity (2.46% and 2.83%) and 19.17 mW on the workload
  (0.26% and 0.27%). Its power on the same activity is 15% under the
  sign-off's, because it gives the scan flip-flops about 60% of their
  internal power (5.3 mW against 8.8 mW in all), so the figures above come
  from OpenROAD.
- The pitch, offset and strap tests were one-off runs of the script with
  other settings, and the whole-strap and closer-strap cases a changed copy
  of it. None of them is in the make target.
- Not modelled: the package, the bumps or pads, the top level's own grid
  and drop, and the TopVia2 arrays (about 0.22 ohm each at the LEF's 2.2 ohm
  a cut, 0.1 mV at the default activity's 0.43 mA a landing). Dynamic drop
  and current density were not analysed.
- The sign-off command's ``ir`` check was not run. It still judges the
  block, with the feed over the whole straps.

Release layout: straps on a 37.8 um pitch (ir-feed-f4a8156)
-----------------------------------------------------------

The grid script now sets the strap pitch to 37.8 um (commit f4a8156), and
the repair after hold repair of commit 3a37e7d followed. Run
ir-feed-f4a8156 is ``make ir-feed IR_FEED_DIR=build/ir_feed_release`` on that
layout, with the same
stated feed. Each net now has 46 straps, and the feed lands on 552 ``VDD``
and 528 ``VSS`` crossings (12 lines of each net). The workload's activity
annotates all 131,741 pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Power (mW)
     - ``VDD`` worst
     - ``VSS`` worst
   * - workload, flow resistances
     - 23.12
     - 2.65 mV (0.22%)
     - 0.95 mV (0.08%)
   * - workload, kit resistances
     - 23.12
     - 0.41 mV (0.03%)
     - 0.31 mV (0.03%)
   * - default activity, flow resistances
     - 225.9
     - 20.80 mV (1.73%)
     - 16.57 mV (1.38%)
   * - default activity, kit resistances
     - 225.9
     - 6.82 mV (0.57%)
     - 7.26 mV (0.61%)

.. code-block:: none

   workload          23.123 mW  VDD   2.65 mV  0.221 % at 87.4 223.4, hold14073/VDD
   workload          23.123 mW  VSS   0.95 mV  0.079 % at 810.7 1073.5, FILLER_232_1664/VSS
   vectorless       225.878 mW  VDD  20.80 mV  1.733 % at 120.8 601.3, _31666_/VDD
   vectorless       225.878 mW  VSS  16.57 mV  1.381 % at 697.5 877.3, _41324_/VSS
   ir feed: PASS

Every run now reads under 3% on both rails, and the workload stays within
the block's share of 1.0%. The default activity gives more power on this
layout (225.9 mW against 173.5 mW), from the cells that the slew bound and
the repairs added, and is still the bound of the block's current: 188 mA on
each rail. The sign-off's own ``ir`` check, with the feed over the whole
straps, read 0.034% (``VDD``) and 0.026% (``VSS``) on this layout.

Two-cut via stacks (ir-feed-cuts2)
----------------------------------

The grid's via stacks from the rails to the straps are now two cuts wide in
place of ten (``runs/global_route_overflow.rst``). ``make ir-feed
IR_FEED_DIR=build/ir_feed_cols2`` ran with ``FLOW_WORK`` on that layout (run
grt-cuts2), with the same stated feed, and once more on the layout of
0541285 before the change (ir-feed-base-0541285, which repeats the figures
of ir-feed-f4a8156 exactly).

.. list-table::
   :header-rows: 1

   * - Run
     - ir-feed-base-0541285
     - ir-feed-cuts2
   * - workload, flow resistances
     - 23.12 mW, 0.221% / 0.079%
     - 22.82 mW, 0.172% / 0.112%
   * - workload, kit resistances
     - 0.034% / 0.026%
     - 0.076% / 0.071%
   * - default activity, flow resistances
     - 225.9 mW, 1.733% / 1.381%
     - 207.0 mW, 1.342% / 1.470%
   * - default activity, kit resistances
     - 0.568% / 0.605%
     - 2.029% / 1.788%

Figures are ``VDD`` / ``VSS``. The workload stays within the block's share
of 1.0%, and the check passes. The flow's resistances give a via cut 2 ohm,
so the stacks hardly count there. The kit gives it 20 ohm, so a two-cut
stack of four via layers has about 40 ohm, and the default activity with the
kit's resistances now reads 2.0% on ``VDD``, over the block's share, though
under the 3% limit. Its worst pins lie in the rows between straps in the
middle of the band (1003.6, 631.6 and 740.4, 642.3).

Three-cut via stacks (ir-feed-funnel24-cuts3)
---------------------------------------------

Once the middle gap's shortage was cured by the funnels and the Metal2
reserve by rows (``runs/global_route_overflow.rst``), the via stacks went to
three cuts. ``make -j4 ir-feed IR_FEED_DIR=build/ir_feed_funnel3`` was run on
that layout (run grt-funnel24-cuts3) with the same stated feed, and
``IR_FEED_DIR=build/ir_feed_funnel`` on the two-cut layout before it
(grt-funnel15-cuts2).

.. list-table::
   :header-rows: 1

   * - Run
     - ir-feed-funnel15-cuts2
     - ir-feed-funnel24-cuts3
   * - workload, flow resistances
     - 22.52 mW, 0.169% / 0.116%
     - 23.25 mW, 0.189% / 0.486%
   * - workload, kit resistances
     - 0.080% / 0.077%
     - 0.069% / 0.087%
   * - default activity, flow resistances
     - 206.8 mW, 1.204% / 1.183%
     - 229.4 mW, 1.864% / 1.196%
   * - default activity, kit resistances
     - 1.370% / 1.476%
     - 1.116% / 1.136%

Figures are ``VDD`` / ``VSS``, and both runs pass. The default activity with
the kit's resistances reads 1.1% with three cuts, against 1.4% to 2.0% on the
two-cut layouts, which differ from each other by about as much. Its worst
pins lie in the band at (118.6, 601.0) and (121.4, 597.2).

Release 1.1 layout (ir-feed-6c60bf1)
------------------------------------

``make -j4 ir-feed IR_FEED_DIR=build/ir_feed_6c60bf1`` on the layout of run
signoff-6c60bf1 (three-cut stacks, funnels, register copies, spare cells and
the routed hold repair), with the same stated feed (552 ``VDD`` and 528
``VSS`` landings on 12 lines of each net):

.. code-block:: none

   workload          23.320 mW  VDD   2.03 mV  0.169 % at 808.8 1069.7, FILLER_229_1660/VDD
   workload          23.320 mW  VSS   1.62 mV  0.135 % at 729.1 310.0, FILLER_61_1494/VSS
   workload_kit      23.320 mW  VDD   0.73 mV  0.061 % at 808.8 1069.7, FILLER_229_1660/VDD
   workload_kit      23.320 mW  VSS   0.64 mV  0.053 % at 810.2 1073.5, FILLER_231_1663/VSS
   vectorless       233.575 mW  VDD  15.84 mV  1.320 % at 203.5 381.3, _35664_/VDD
   vectorless       233.575 mW  VSS  29.93 mV  2.494 % at 693.3 649.9, _49723_/VSS
   vectorless_kit   233.575 mW  VDD  13.49 mV  1.124 % at 234.2 381.8, FILLER_80_463/VDD
   vectorless_kit   233.575 mW  VSS  14.00 mV  1.167 % at 691.2 650.2, FILLER_151_1418/VSS
   ir feed: PASS

The workload is within the block's 1.0% share. The default activity reads
2.49% on ``VSS`` with the flow's resistances, under the 3% limit but over
the share, at the band's middle (693, 650 um), where the densest logic
draws through three-cut stacks. The sign-off's own ``ir`` check, fed over
every strap, read 0.059%.

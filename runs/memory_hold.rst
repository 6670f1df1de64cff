Hold at the memories' write inputs (route-0541285, route-hold)
==============================================================

The release layout met hold at the fast corner by +0.037 ns, at
``u_eig_b1.u_macro/A_DIN[20]``, although the flow repairs hold to a margin of
0.1 ns and its own last report read +0.063 ns. The layout of 0541285 was
rebuilt with ``make -f Makefile.flow finish`` (run route-0541285) and gave
the figures of route-3a37e7d again: +0.552 ns setup and +0.063 ns hold in the
flow's report, and +0.4863 ns and +0.0367 ns from ``signoff run
signoff/sar_checker.toml --only slack`` (signoff-slack-0541285). All hold
figures below are at the fast corner, at a memory's write data and mask
pins (``A_DIN``, ``A_BM``). The flow now writes them into
``<stage>_memory_hold.rpt`` at every stage from the clock tree on.

Loss within the flow
--------------------

.. list-table:: route-0541285, worst hold slack (ns) in the flow's reports
   :header-rows: 1

   * - Memory
     - After the tree (4_cts)
     - Global route (5_1_grt)
     - Final (6_final)
   * - ``u_bsum``
     - 0.109
     - 0.110
     - 0.114
   * - ``u_eig_b0``
     - 0.138
     - 0.166
     - 0.081
   * - ``u_eig_b1``
     - 0.102
     - 0.116
     - 0.082
   * - ``u_mat_a0``
     - 0.162
     - 0.135
     - 0.108
   * - ``u_mat_a1``
     - 0.106
     - 0.117
     - 0.108
   * - ``u_prod0``
     - 0.103
     - 0.102
     - 0.067
   * - ``u_prod1``
     - 0.102
     - 0.101
     - 0.102
   * - ``u_wlim``
     - 0.105
     - 0.118
     - 0.088

The repair after the tree and the repair of the global-route stage both
reach the margin at every memory. The design-rule repair that follows in
``flow/global_route_report.tcl`` moved these pins by -0.008 ns
(``u_mat_a0``) to +0.043 ns (``u_eig_b0``), from a temporary report taken
between the two repairs. The stage's own hold figure fell from 0.101 to
0.071 ns there, but at an endpoint that is not a memory input. Metal fill is
not drawn (``6_1_fill`` copies the database), and filler cells join no
signal net.

The loss lies between the global-route estimate and the extracted routed
layout, up to 0.085 ns (``u_eig_b0``). At ``u_eig_b0.u_macro/A_BM[0]`` the
estimate gave the last wire 29 ps and an edge of 0.116 ns at the pin, and
extraction gave 5 ps and 0.065 ns. The data arrive sooner, and the memory's
hold time grows as its input edge sharpens.

Loss between the flow and sign-off
----------------------------------

Each candidate was timed on the layout of route-0541285 in an OpenROAD
session of one corner, with the functional constraints and propagated
clocks.

- Corner and memory view. The flow and the sign-off read the same fast
  Liberty (``sg13g2_stdcell_fast_1p32V_m40C`` and the memories'
  ``fast_1p32V_m55C``). The flow's copies of the memory views differ only in
  the read-data capacitance limit. With the flow's Liberty and the
  sign-off's fast SPEF, ``u_eig_b1`` read 0.0367 ns, exactly the sign-off
  figure.
- Constraints. The flow's constraints (``scan_en`` free) in its two-corner
  session and the functional constraints in a one-corner session gave the
  same slack at every memory within 0.5 ps on the flow's SPEF.
- Clock latency at the macro clock pin. Both views propagate the clocks,
  and the tree builder removes the -0.2 ns latency on the macro clock pins
  once the tree stands, so the flow keeps no ideal latency. On the
  sign-off's parasitics the late clock at each ``A_CLK`` arrives 0.045 to
  0.066 ns later and the early clock at the launching registers 0.039 to
  0.054 ns later. This difference is part of the parasitics below.
- Parasitics, which account for the whole loss. The platform's
  ``setRC.tcl`` sets Via1 to Via4 to 2 ohm a cut, TopVia1 to 0.4 and TopVia2
  to 0.22, a tenth of the technology LEF's 20, 4.0 and 2.2 ohm. The layout
  database keeps these values and the flow's extraction uses them, while
  the sign-off extracts with the LEF's values. Extracted again with the
  LEF's values, the layout matched the sign-off's net resistances within
  1% (the resistors of ``clknet_2_0__f_clk_trunk_012322`` add up to 759 ohm
  in the flow, 1245 ohm extracted again and 1246 ohm at sign-off). The sign-off also reads the fast corner at
  0.88 times the extracted capacitance (1.12 at the slow corner), and the
  flow read nominal capacitance at both corners.

.. list-table:: route-0541285, worst hold slack (ns) by parasitics
   :header-rows: 1

   * - Memory
     - Flow's SPEF
     - LEF via resistance
     - and 0.88 of the capacitance
     - Sign-off's fast SPEF
   * - ``u_bsum``
     - 0.114
     - 0.104
     - 0.099
     - 0.096
   * - ``u_eig_b0``
     - 0.081
     - 0.101
     - 0.090
     - 0.088
   * - ``u_eig_b1``
     - 0.082
     - 0.073
     - 0.036
     - 0.037
   * - ``u_mat_a0``
     - 0.108
     - 0.093
     - 0.068
     - 0.073
   * - ``u_mat_a1``
     - 0.108
     - 0.081
     - 0.067
     - 0.063
   * - ``u_prod0``
     - 0.067
     - 0.059
     - 0.047
     - 0.045
   * - ``u_prod1``
     - 0.102
     - 0.092
     - 0.087
     - 0.083
   * - ``u_wlim``
     - 0.088
     - 0.092
     - 0.066
     - 0.059

The remainder, up to 7 ps either way, lies between the two extraction
engines.

Fix
---

- ``flow/layer_rc.tcl`` is the flow's layer parasitics file
  (``LAYER_PARASITICS_FILE``). It sets the platform's wire values for each
  corner with the sign-off's capacitance factor, sets every cut layer to the
  technology LEF's resistance, and gives the later stages a procedure that
  reads an extracted SPEF at each corner's capacitance.
- The final report reads the extraction that way, so its figures are the
  ones that the sign-off reads.
- ``flow/route_hold.tcl`` runs after detailed routing. It extracts the
  routed layout, reads it at each corner, writes the ``5_2_route`` reports,
  repairs the design rules and then hold to the same 0.1 ns margin
  (``ROUTED_HOLD_MARGIN``), legalizes, removes the wires of every net on a
  new, moved or resized cell, and routes them again after an incremental
  global route. The router's option that leaves ends which already meet the
  margin stands in ``tools/flow.mk``. Without it, a trial run
  (hold-rc-routed-padded) added 941 hold buffers where 30 served.

On route-hold the extracted layout read +0.057 ns before the routed repair.
The repair found 52 ends under the margin, added 30 hold buffers, resized 17
cells and routed 92 nets again, with no violation left:

.. code-block:: none

   [INFO RSZ-0046] Found 52 endpoints with hold violations.
   [INFO RSZ-0132] Resized 17 instances.
   [INFO RSZ-0032] Inserted 30 hold buffers.
   Routed hold: 92 nets of new, moved or resized cells routed again
   [INFO DRT-0199]   Number of violations = 0.

.. list-table:: route-hold, worst hold slack (ns) in the flow's reports
   :header-rows: 1

   * - Memory
     - 4_cts
     - 5_1_grt
     - 5_2_route, before the routed repair
     - 6_final
   * - ``u_bsum``
     - 0.134
     - 0.173
     - 0.123
     - 0.123
   * - ``u_eig_b0``
     - 0.119
     - 0.170
     - 0.112
     - 0.112
   * - ``u_eig_b1``
     - 0.102
     - 0.119
     - 0.074
     - 0.106
   * - ``u_mat_a0``
     - 0.142
     - 0.145
     - 0.057
     - 0.132
   * - ``u_mat_a1``
     - 0.110
     - 0.132
     - 0.076
     - 0.102
   * - ``u_prod0``
     - 0.103
     - 0.115
     - 0.098
     - 0.101
   * - ``u_prod1``
     - 0.105
     - 0.101
     - 0.098
     - 0.102
   * - ``u_wlim``
     - 0.104
     - 0.121
     - 0.069
     - 0.101

Before and after
----------------

route-hold was built from an empty work folder with ``make -f Makefile.flow
finish`` and timed with ``signoff run signoff/sar_checker.toml --only
slack,electrical --out build/so_hold`` (signoff-hold). The per-memory
sign-off figures come from an OpenROAD session on the sign-off's fast SPEF,
which gives the sign-off's own worst figure at the same pin.

.. list-table:: Worst hold slack (ns) at the write inputs, fast corner
   :header-rows: 1

   * - Memory
     - Flow's last report, route-0541285
     - Sign-off, signoff-slack-0541285
     - Flow's last report, route-hold
     - Sign-off, signoff-hold
   * - ``u_bsum``
     - 0.114
     - 0.096
     - 0.123
     - 0.117
   * - ``u_eig_b0``
     - 0.081
     - 0.088
     - 0.112
     - 0.113
   * - ``u_eig_b1``
     - 0.082
     - 0.037
     - 0.106
     - 0.104
   * - ``u_mat_a0``
     - 0.108
     - 0.073
     - 0.132
     - 0.125
   * - ``u_mat_a1``
     - 0.108
     - 0.063
     - 0.102
     - 0.098
   * - ``u_prod0``
     - 0.067
     - 0.045
     - 0.101
     - 0.095
   * - ``u_prod1``
     - 0.102
     - 0.083
     - 0.102
     - 0.099
   * - ``u_wlim``
     - 0.088
     - 0.059
     - 0.101
     - 0.099

.. code-block:: none

   hold/func/fast_1p32V_m40C: 0.095023 ns (at least 0), u_hermitian.h_s2_high[26]$_DFF_P_/Q to u_prod0.u_macro/A_DIN[58]
   setup/func/slow_1p08V_125C: 0.486 ns (at least 0), u_eig_b0.dout_q[57]$_DFF_P_/Q to u_chan_b.b_s1_im[1][21]$_DFF_P_/D

Sign-off setup stays at +0.486 ns (from +0.4863), bound by channel B's first
stage from ``u_eig_b0`` as before. The electrical check passed, and so did
``--only routing,antenna,clocks,parasitics``, ``make fanout stage-fill
flow-check``, ``make -k -j4 own-checks SIGNOFF_OUT=build/so_hold``, ``make
equivalence`` and ``signoff run --early`` on the placed DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-0541285
     - route-hold
   * - Cell area (um2)
     - 564,741
     - 578,050
   * - Cells, memories and filler aside
     - 38,697
     - 39,287
   * - Hold cells
     - 682
     - 738
   * - Global-route overflow after its repairs
     - 189 tracks on 154 edges
     - 299 tracks on 219 edges
   * - Flow's final setup slack, slow corner
     - 0.552 ns (nominal capacitance)
     - 0.412 ns (1.12 times)

Most of the 2.4% of area is repair buffers (42,118 to 50,482 um2), of which
the hold cells are 56 of the 676 added. The flow's estimates now carry the
slow corner's 1.12, and the flow's extraction reads 1 to 5% more
capacitance than the sign-off's on the worst setup path, so the flow puts
that path 0.073 ns below the sign-off's figure.

Two trials with other estimates were timed the same way. With the fast
factor alone (hold-trial-fast-only) and with no factor (hold-trial-via-only)
the sign-off's electrical check failed on slew at the north stacks' outer
memories (``u_eig_b0.u_macro/A_ADDR[6]`` 0.794 ns, ``u_mat_a0.u_macro/A_DIN[45]``
0.643 ns, ``u_eig_b0.u_macro/A_DIN[28]`` 0.672 ns, against 0.595 ns at the
slow corner). The routed repair then gained its design-rule repair, which
cleared both (setup +0.545 and +0.527 ns, hold +0.093 and +0.096 ns), and
left route-hold unchanged. Both trials overflowed on 399 and 494 gcell
edges, against 219. route-hold was kept, since its estimates agree with the
sign-off at both corners.

Release 1.1 layout
------------------

The flow of commit 6c60bf1 adds the register copies, the spare cells and the
global-route fixes to route-hold (run signoff-6c60bf1, ``make signoff
SIGNOFF_ARGS=--record``). The sign-off passed with hold +0.087 ns at the
fast corner (shift mode, ``s_axi_awaddr[14]`` to ``u_axi.host_addr[12]``)
and +0.094 ns at the worst memory input. ``make memory-inputs`` prints the
worst hold path into each memory at the fast corner and the worst setup path
at the slow corner, from the project's own timing sessions on the sign-off's
parasitics:

.. code-block:: none

   u_bsum.u_macro          0.1107  u_bsum.u_macro/A_DIN[50]                4.2774  u_bsum.u_macro/A_DIN[11]
   u_eig_b0.u_macro        0.1111  u_eig_b0.u_macro/A_DIN[4]               3.9842  u_eig_b0.u_macro/A_MEN
   u_eig_b1.u_macro        0.1000  u_eig_b1.u_macro/A_ADDR[4]              4.1612  u_eig_b1.u_macro/A_MEN
   u_mat_a0.u_macro        0.1049  u_mat_a0.u_macro/A_DIN[61]              3.4794  u_mat_a0.u_macro/A_ADDR[6]
   u_mat_a1.u_macro        0.0941  u_mat_a1.u_macro/A_DIN[30]              4.2350  u_mat_a1.u_macro/A_BM[0]
   u_prod0.u_macro         0.0988  u_prod0.u_macro/A_DIN[16]               4.9856  u_prod0.u_macro/A_MEN
   u_prod1.u_macro         0.0974  u_prod1.u_macro/A_DIN[9]                4.7882  u_prod1.u_macro/A_MEN
   u_wlim.u_macro          0.1012  u_wlim.u_macro/A_DIN[41]                4.0571  u_wlim.u_macro/A_MEN

.. list-table:: Worst hold (ns) at each memory's inputs, fast corner, sign-off's parasitics
   :header-rows: 1

   * - Memory
     - Release 1.0 layout (signoff-slack-0541285)
     - Release 1.1 (signoff-6c60bf1)
   * - ``u_bsum``
     - 0.096
     - 0.111
   * - ``u_eig_b0``
     - 0.088
     - 0.111
   * - ``u_eig_b1``
     - 0.037
     - 0.100
   * - ``u_mat_a0``
     - 0.073
     - 0.105
   * - ``u_mat_a1``
     - 0.063
     - 0.094
   * - ``u_prod0``
     - 0.045
     - 0.099
   * - ``u_prod1``
     - 0.083
     - 0.097
   * - ``u_wlim``
     - 0.059
     - 0.101

The routed repair on this layout found 141 ends under the margin, added 56
hold buffers and routed 205 nets again. The hand-off views are written from
the flow's final extraction, which now carries the LEF's via resistance, and
``make views-check`` passed on them.

Not checked
-----------

- The full sign-off did not run on route-hold itself. It ran on the release
  1.1 layout, which carries the same repair.
- Placement blockages or padding in front of the memory pin edges were not
  tried. No hold buffer stood far from its pin: the farthest driver of any
  memory write input on route-hold is a logic gate 98 um from the mask pins
  of ``u_eig_b1``.
- Every layout rests on one placement, so the setup figures of the trials
  carry placement noise.
- Fast-corner hold at the memory inputs still rests on the memories' -55 C
  view against the cells' -40 C.

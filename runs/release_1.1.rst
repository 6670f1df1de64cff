Release 1.1 (3c9f8ee)
=====================

Release 1.1 is commit 3c9f8ee. Its layout flow is that of commit 6c60bf1,
and the commits between add records, documentation and a report target
only. It was cloned into an empty folder, with an empty build folder and
HOME, and three commands ran in turn on eight threads:

.. code-block:: none

   make signoff SIGNOFF_ARGS=--record
   signoff run signoff/sar_checker.toml --release --out build/signoff_release \
     -D synth_dir=build/synth/lanes4 -D flow_work=build/flow
   make views-check

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` (synthesis to GDS, full
       sign-off, own checks, worst paths)
     - 20 min 17 s
     - SIGNOFF PASS, 30 checks; every own check passes; exit 0
   * - ``signoff run ... --release``
     - 8 min 55 s
     - SIGNOFF PASS, 31 checks; exit 0
   * - ``make views-check``
     - 1 min 57 s
     - LEF, Liberty at three corners and SDC of three modes pass; exit 0

The figures that ``--record`` wrote into ``runs/signoff.csv`` are equal to
those committed from run signoff-6c60bf1, so the clean checkout built the
same layout, and the release run's ``record`` check compared 18 figures and
passed. ``signoff/pending`` holds one row of the project's own, the
global-route overflow (``runs/global_route_overflow.rst``), and no row of
the sign-off's checks.

Release run
-----------

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 17 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  bench        15 of 15 items passed, 51 s
   PASS  crossings    7 of 7 items passed, 69 s
   PASS  electrical   28 of 28 items passed, 90 s
   PASS  slack        57 of 57 items passed, 93 s
   PASS  clocks       21 of 21 items passed, 142 s
   PASS  sdc          29 of 29 items passed, 144 s
   PASS  gatesim      24 of 24 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  routing      6 of 6 items passed, 199 s
   PASS  power        3 of 3 items passed, 208 s
   PASS  mutants      2 of 2 items passed, 229 s
   PASS  ir           2 of 2 items passed, 249 s
   PASS  lvs          11 of 11 items passed, 318 s
   PASS  drc          3 of 3 items passed, 335 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 368 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       11 of 11 items passed, 162 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_ksps=250 bench_vector_cycles=512 bench_trip_latency=8
     synth_cells=29725 die_area_um2=2.0875e+06 core_area_um2=1.7116e+06
     cell_area_um2=5.9348e+05 wire_length_um=2.0508e+06 power_mw=23.252
     period_ns=7.272 setup_slack_ns=0.54108 hold_slack_ns=0.087403
   SIGNOFF PASS sar_checker: 31 passed; not applicable: frozen, rebuilt, levels

The release run planted all eleven faults of the project's own checks, the
spare-cell fault and the clock-slew fault among them, and each was caught.
Its DRC left out the kit's extra rules, as the command does for a release
of this size; the ``make signoff`` run before it ran them and passed.

Worst paths
-----------

``make worst-paths``, which ``make signoff`` runs last, on the sign-off's
parasitics (setup at the slow corner, hold at the fast corner). It lists
register and input paths; the run's worst setup figure, +0.541 ns, is the
output path from ``rst_n`` to ``s_axi_wready`` in capture mode.

.. code-block:: none

   mode        slack  stage          path
   func        0.615  b_s1           u_chan_b.b_vec_q_copy[0][1][1]$_DFF_P_/Q -> u_chan_b.b_s1_re[1][27]$_DFF_P_/D
   func        0.633  b_s1           u_chan_b.b_vec_q_copy[0][1][1]$_DFF_P_/Q -> u_chan_b.b_s1_re[1][24]$_DFF_P_/D
   func        0.657  u_hermitian    u_hermitian.h_select0[0]$_DFF_P_/Q -> u_hermitian.h_s1_second[0][25]$_DFF_P_/D
   func        0.689  u_hermitian    u_hermitian.h_select0[0]$_DFF_P_/Q -> u_hermitian.h_s1_second[0][21]$_DFF_P_/D
   func        0.696  u_hermitian    u_hermitian.h_select0[0]$_DFF_P_/Q -> u_hermitian.h_s1_second[0][23]$_DFF_P_/D
   shift      18.961  u_axi          scan_lockup_0/Q -> u_axi.host_wdata[25]$_DFFE_PP_/SCD
   shift      21.136  u_axi          s_axi_wvalid -> u_axi.state[1]$_DFFE_PP0P_/D
   shift      21.154  u_bsum_unit    bs_ready -> u_bsum_unit.queue_count[2]$_DFF_PP0_/D
   shift      21.235  u_bsum_unit    bs_ready -> u_bsum_unit.g_entry[1].u_entry_gate.u_cell/GATE
   shift      21.236  u_axi          s_axi_wvalid -> u_axi.resp_error$_DFFE_PP0P_/D
   capture     0.615  b_s1           u_chan_b.b_vec_q_copy[0][1][1]$_DFF_P_/Q -> u_chan_b.b_s1_re[1][27]$_DFF_P_/D
   capture     0.633  b_s1           u_chan_b.b_vec_q_copy[0][1][1]$_DFF_P_/Q -> u_chan_b.b_s1_re[1][24]$_DFF_P_/D
   capture     0.657  u_hermitian    u_hermitian.h_select0[0]$_DFF_P_/Q -> u_hermitian.h_s1_second[0][25]$_DFF_P_/D
   capture     0.689  u_hermitian    u_hermitian.h_select0[0]$_DFF_P_/Q -> u_hermitian.h_s1_second[0][21]$_DFF_P_/D
   capture     0.696  u_hermitian    u_hermitian.h_select0[0]$_DFF_P_/Q -> u_hermitian.h_s1_second[0][23]$_DFF_P_/D

.. code-block:: none

   mode        slack  stage          path
   func        0.094  memory input   u_mem_access.host_din[30]$_DFF_PP0_/Q -> u_mat_a1.u_macro/A_DIN[30]
   func        0.097  memory input   u_hermitian.h_s2_low[9]$_DFF_P_/Q -> u_prod1.u_macro/A_DIN[9]
   func        0.099  memory input   u_hermitian.h_s2_low[16]$_DFF_P_/Q -> u_prod0.u_macro/A_DIN[16]
   func        0.100  memory input   u_hermitian.h_s2_low[12]$_DFF_P_/Q -> u_prod1.u_macro/A_DIN[12]
   func        0.100  memory input   u_mem_access.host_addr_q[4]$_DFFE_PP0P_/Q -> u_eig_b1.u_macro/A_ADDR[4]
   shift       0.087  u_axi          s_axi_awaddr[14] -> u_axi.host_addr[12]$_DFFE_PP_/D
   shift       0.090  u_axi          s_axi_araddr[5] -> u_axi.host_addr[3]$_DFFE_PP_/D
   shift       0.092  u_axi          s_axi_wdata[28] -> u_axi.host_wdata[28]$_DFFE_PP_/D
   shift       0.092  u_axi          s_axi_wdata[7] -> u_axi.host_wdata[7]$_DFFE_PP_/D
   shift       0.093  u_axi          s_axi_araddr[4] -> u_axi.host_addr[2]$_DFFE_PP_/D
   capture     0.094  memory input   u_mem_access.host_din[30]$_DFF_PP0_/Q -> u_mat_a1.u_macro/A_DIN[30]
   capture     0.097  memory input   u_hermitian.h_s2_low[9]$_DFF_P_/Q -> u_prod1.u_macro/A_DIN[9]
   capture     0.099  memory input   u_hermitian.h_s2_low[16]$_DFF_P_/Q -> u_prod0.u_macro/A_DIN[16]
   capture     0.100  memory input   u_hermitian.h_s2_low[12]$_DFF_P_/Q -> u_prod1.u_macro/A_DIN[12]
   capture     0.100  memory input   u_mem_access.host_addr_q[4]$_DFFE_PP0P_/Q -> u_eig_b1.u_macro/A_ADDR[4]

Against release 1.0
-------------------

Setup slack rose from +0.486 to +0.541 ns. Release 1.0's worst path was
channel B's first stage from a memory's capture register
(``u_eig_b0.dout_q[10]`` to ``b_s1``); that stage now has +0.615 ns, bound
by a held-vector operand copy that the copy stage moved onto its loads, and
the worst figure is an output path in capture mode. Hold rose from +0.037 to
+0.087 ns, and every memory input has at least +0.094 ns
(``runs/memory_hold.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, slow corner, every mode
     - +0.486 ns
     - +0.541 ns (functional +0.615 ns)
   * - Hold slack, fast corner, every mode
     - +0.037 ns
     - +0.087 ns (memory inputs +0.094 ns)
   * - Cells placed (spare cells and their tie cells aside)
     - 38,697
     - 40,187 (40,704 with 517 spare and tie cells)
   * - Cell area, spare cells included
     - 564,741 um2
     - 593,479 um2
   * - Power on the workload, typical corner
     - 23.0 mW
     - 23.3 mW
   * - Static drop, fed over the straps
     - 0.034% (``VDD``), 0.026% (``VSS``)
     - 0.059%
   * - Clock insertion and skew, slow corner (own check)
     - 2.124 ns, 0.340 ns
     - 2.121 ns, 0.397 ns
   * - Routed stage fill (own check)
     - 78.9% to 88.0%
     - 77.5% to 87.1%
   * - Scan
     - 8 chains of 438, one lockup latch
     - 8 chains of 442 or 443, one lockup latch
   * - Register copies over 150 um from their loads
     - not judged (up to 753 um)
     - 4, with a written reason (180 to 189 um)
   * - Spare cells
     - none
     - 47 groups, 376 cells
   * - Global-route overflow at the stage's last route
     - 190 tracks on 167 edges
     - 8 tracks on 8 edges

What was not checked
--------------------

- The memories are the kit's black boxes in DRC and LVS, and DRC did not
  check density. Metal fill is left to the top level.
- Fast-corner hold at the memories' inputs rests on their -55 C view.
- Dynamic drop and current density were not analysed; the static drop at the
  top level's stated feed is in ``runs/ir_feed.rst`` (ir-feed-6c60bf1).
- The rtl check rests 439 of 13,222 compare points on 20,000 random cycles,
  not on a proof.
- The equivalence check of ``tools/`` (``make equivalence``) gives no answer
  on this layout's register copies; the sign-off's ``equiv`` and ``rtl``
  passed.
- The hand-off views cover functional mode; the Liberty views carry no arcs
  for ``scan_en`` and ``test_mode``.
- Global routing ends with 8 tracks of overflow, which detailed routing
  cleared.

Sign-off of the release layout (signoff-649b240)
================================================

The layout was built from the RTL of 4c1d65a with the flow of 3a37e7d,
which no later commit up to 649b240 changes (synthesis to GDS in 1 min 8 s
on eight threads), and judged by one full run of the sign-off command with
``--record`` (16 min 39 s). Nothing was pending. The own checks then ran on
the same layout with the sign-off's parasitics (``make stage-fill fanout``,
``make -j4 own-checks``, ``make -j4 worst-paths``).

Sign-off lines
--------------

.. code-block:: none

   PASS  structure    7 of 7 items passed, 26 s
           note: latches that are listed: 1
   PASS  equiv        6 of 6 items passed, 70 s
   PASS  electrical   28 of 28 items passed, 93 s
   PASS  slack        57 of 57 items passed, 97 s
   PASS  clocks       21 of 21 items passed, 146 s
   PASS  gatesim      24 of 24 items passed, 189 s
   PASS  power        3 of 3 items passed, 215 s
   PASS  routing      6 of 6 items passed, 222 s
   PASS  mutants      2 of 2 items passed, 239 s
   PASS  ir           2 of 2 items passed, 260 s
   PASS  lvs          11 of 11 items passed, 347 s
   PASS  rtl          7 of 7 items passed, 694 s
   PASS  drc          3 of 3 items passed, 898 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       9 of 9 items passed, 94 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_ksps=250 bench_vector_cycles=512 bench_trip_latency=8
     synth_cells=29725 die_area_um2=2.0875e+06 core_area_um2=1.7116e+06
     cell_area_um2=5.6474e+05 wire_length_um=2.0262e+06 power_mw=23.044
     period_ns=7.272 setup_slack_ns=0.48629 hold_slack_ns=0.036662
   SIGNOFF PASS sar_checker: 30 passed; not applicable: frozen, rebuilt,
     levels, record

Worst paths
-----------

The five worst setup paths of each mode at the slow corner and the five
worst hold paths at the fast corner, one to an endpoint, from ``make
worst-paths`` on the sign-off's parasitics. They agree with the sign-off's
own worst slacks. Capture mode gives exactly the figures of func mode in both
tables, so it is not repeated.

.. list-table:: Setup, slow corner (1.08 V, 125 C)
   :header-rows: 1

   * - Mode
     - Start
     - End
     - Slack (ns)
     - Stage
   * - func, capture
     - ``u_eig_b0.dout_q[10]``
     - ``u_chan_b.b_s1_im[0][21]``
     - 0.486
     - b_s1
   * - func, capture
     - ``u_eig_b0.dout_q[10]``
     - ``u_chan_b.b_s1_im[0][27]``
     - 0.507
     - b_s1
   * - func, capture
     - ``u_hermitian.h_select0[0]``
     - ``u_hermitian.h_s1_second[0][25]``
     - 0.519
     - Hermitian unit
   * - func, capture
     - ``u_eig_b0.dout_q[10]``
     - ``u_chan_b.b_s1_im[0][25]``
     - 0.550
     - b_s1
   * - func, capture
     - ``u_hermitian.h_select0[0]``
     - ``u_hermitian.h_s1_second[0][21]``
     - 0.552
     - Hermitian unit
   * - shift
     - ``scan_lockup_0``
     - ``u_core_reset.stage1_n`` (SCD)
     - 18.997
     - scan chain 3
   * - shift
     - ``bs_ready``
     - ``u_bsum_unit.queue_count[2]``
     - 21.277
     - port
   * - shift
     - ``s_axi_wvalid``
     - ``u_axi.state[1]``
     - 21.343
     - port
   * - shift
     - ``bs_ready``
     - ``u_bsum_unit.bs_valid``
     - 21.421
     - port
   * - shift
     - ``bs_ready``
     - ``u_bsum_unit.queue_count[1]``
     - 21.434
     - port

.. list-table:: Hold, fast corner (1.32 V, -40 C cells, -55 C memories)
   :header-rows: 1

   * - Mode
     - Start
     - End
     - Slack (ns)
     - Stage
   * - func, shift, capture
     - ``u_mem_access.host_din[20]``
     - ``u_eig_b1.u_macro/A_DIN[20]``
     - 0.037
     - memory write data
   * - func, shift, capture
     - ``u_hermitian.h_s2_low[16]``
     - ``u_prod0.u_macro/A_DIN[16]``
     - 0.045
     - product write
   * - func, shift, capture
     - ``u_hermitian.h_s2_high[23]``
     - ``u_prod0.u_macro/A_DIN[55]``
     - 0.057
     - product write
   * - func, shift, capture
     - ``u_mem_access.host_din[24]``
     - ``u_wlim.u_macro/A_DIN[56]``
     - 0.059
     - memory write data
   * - func, shift, capture
     - ``u_mem_access.host_din[29]``
     - ``u_mat_a1.u_macro/A_DIN[61]``
     - 0.063
     - memory write data

Every worst hold path ends at a memory's data input, whose fast view is
characterized at -55 C, and the margin is thin. Setup is bound by channel
B's first stage from ``u_eig_b0``'s capture registers, as on every layout
so far.

Own checks
----------

.. code-block:: none

   stage fill: PASS
   register fanout check: PASS
   outline check: PASS
   netlist_0: PASS
   netlist_1: PASS
   rtl_0: PASS
   rtl_1: PASS
   chain 0 .. 7: length 438, 1752 bits compared, 0 mismatches, 0 unknown
   TM2.bR (5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um): PASS, 0 violations
   routed stage fill (55% of 7.272 ns is 4.00 ns): PASS
   func     clk      all       insertion 2.124 ns, skew 0.340 ns, ok
   func     axi_clk  all       insertion 2.028 ns, skew 0.006 ns, ok
   clock insertion and skew: PASS
   func     slow     5246   0.167   0.067  clkbuf_2_0_0__00581_/A (sg13g2_inv_16)
   clock slew: PASS

Routed stage fill runs from 78.9% (b_s5) to 88.0% (b_s1) of the period.

What was not checked
--------------------

- The memories are black boxes in DRC and LVS, as the kit ships them, and
  DRC did not check density (both notes of the sign-off command). Metal fill
  is left to the top level.
- Fast-corner hold at the memory inputs rests on the memories' -55 C view
  against the cells' -40 C.
- The mutants check set aside two mutants by rule (18, 22) and one survived
  (28, an inverted clock-gate input that changes no port in any run).
- The rtl check rests 448 of 13,070 compare points on 20,000 random cycles,
  as its note says, not on a proof.
- The power and the static drop use the workload's activity at the typical
  corner. Dynamic drop was not analysed.

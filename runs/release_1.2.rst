Release 1.2 (60a8aff)
=====================

Release 1.2 is commit 60a8aff: the release 1.1 layout with change C1 made in
metal alone (``runs/eco_1.2.rst``). The commits after it add records and
documentation only. It was cloned into an empty folder, with an empty build
folder and HOME, and three commands ran in turn on eight threads (run
release-1.2):

.. code-block:: none

   make signoff SIGNOFF_ARGS=--record
   signoff run signoff/sar_checker_rev2.toml --release --out build/signoff_release
   make views-check

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` (release 1.1 rebuilt from its
       commit and checked against its checksums, the change, synthesis of
       ``rtl/``, full sign-off, own checks, worst paths, equivalence check
       of ``tools/``, spare reach)
     - 25 min 43 s
     - SIGNOFF OPEN, 30 checks passed, ``equiv`` open; every own check
       passes but the spare reach, which is open; exit 0
   * - ``signoff run ... --release``
     - 25 min 12 s
     - SIGNOFF FAIL, 31 checks passed, ``equiv`` failed, since a release
       allows no open item; faults 13 of 13, record 18 of 18; exit 1
   * - ``make views-check``
     - 3 min 38 s
     - LEF, Liberty at three corners and SDC of three modes pass; exit 0

The rebuilt base matched ``eco/release_1.1.sha256`` (``3_place.def``,
``6_final.def``, ``6_final.odb``, ``6_final.spef`` and ``6_final.v`` of
release 1.1's clean-checkout build), so the change was made on the release
1.1 layout itself. The figures that ``--record`` wrote into
``runs/signoff.csv`` are those committed from the working-tree run before
it.

Sign-off run
------------

.. code-block:: none

   PASS  placement    3 of 3 items passed, 67 s
   PASS  bench        15 of 15 items passed, 76 s
   PASS  slack        57 of 57 items passed, 110 s
   PASS  frozen       5 of 5 items passed, 167 s
   PASS  gatesim      24 of 24 items passed, 236 s
   PASS  mutants      2 of 2 items passed, 259 s
   PASS  routing      6 of 6 items passed, 295 s
   PASS  lvs          11 of 11 items passed, 460 s
   PASS  rtl          7 of 7 items passed, 484 s
           note: not a full proof: 441 of 13225 compare points rest on 20000 random cycles
   OPEN  equiv        5 of 6 items passed, 895 s
   PASS  drc          3 of 3 items passed, 1169 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       11 of 11 items passed, 86 s
   figures: bench_ksps=250 bench_vector_cycles=512 bench_trip_latency=8
     synth_cells=29766 die_area_um2=2.0875e+06 core_area_um2=1.7116e+06
     cell_area_um2=5.9348e+05 wire_length_um=2.0567e+06 power_mw=23.254
     period_ns=7.272 setup_slack_ns=0.54108 hold_slack_ns=0.08727
   SIGNOFF OPEN sar_checker-rev2 (not signed off): 30 passed; open: equiv;
     not applicable: rebuilt, levels, record

``frozen`` compared the patched layout with the rebuilt release 1.1 DEF:
base layers, pins, pin order, outline and clock tree unchanged, 0 cells
added, removed, resized or moved, 50 nets rerouted. The goals bound the
first four at 0.

``equiv`` is open on one item of the sign-off command, listed in
``signoff/pending`` with a reason that starts with ``tool:``. Its prover
leaves 42 registers undecided, the products of lane 1 of the Hermitian unit
(``u_hermitian.h_s1_first[1]`` and ``h_s1_second[1]``, bits 5 to 25). Their
RTL did not change, but the synthesis of the new RTL maps these two 13 x 13
multipliers afresh: once the run control reads the causes, the synthesis
gives the two operators new keys and plans them anew, even with release
1.1's operator choices. The layout keeps release 1.1's mapping. The
prover's own SAT sweep on that miter, run alone for 22 minutes, decided
none of them. Against release 1.1's synthesis (``-D
synth_dir=build/synth/release_1.1``) the same check proves every register
of the patched layout in 43 s but the 7 that the change alters, which differ
as intended. The equivalence check of ``tools/``, which ``make signoff``
runs, proves the patched netlist equal to the RTL in ``rtl/``:

.. code-block:: none

   [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   equivalence: RTL against the single netlist exit 0, single netlist against the layout exit 0

The own checks of ``make signoff``:

.. code-block:: none

   register fanout check: PASS
   stage fill: PASS
   netlist_0: PASS
   netlist_1: PASS
   rtl_0: PASS
   rtl_1: PASS
   TopMetal2 check self-test: PASS
   outline check: PASS
   spare cell check: PASS
   routed stage fill (55% of 7.272 ns is 4.00 ns): PASS
   clock insertion and skew: PASS
   clock slew: PASS
   spare-reach: OPEN (signoff/pending)

The scan shift simulation passed all eight chains (442 or 443 flip-flops,
no mismatch, nothing unknown).

Release run
-----------

.. code-block:: none

   PASS  frozen       5 of 5 items passed, 142 s
   PASS  gatesim      24 of 24 items passed, 204 s
   PASS  rtl          7 of 7 items passed, 427 s
   PASS  drc          3 of 3 items passed, 434 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   ERROR equiv        5 of 6 items passed, 839 s
           error registers: 42 of 3590 registers' next states are undecided: u_hermitian.h_s1_first[1][10], ...
           [open: tool: the prover leaves 42 registers undecided, ...]
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       13 of 13 items passed, 667 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL sar_checker-rev2 (not signed off): 31 passed; failed: equiv;
     not applicable: rebuilt, levels

A release admits no open item, so the ``tool:`` row of ``equiv`` fails it:
release 1.2 is not signed off by the command, and the README says so. Every
other check passed. The release run planted all thirteen faults, the two
of the change file among them: with the refusal's error response left
unwired, the gate simulation of the patched netlist failed
(``start_refusal``), and with a buffer added, ``make release-eco`` stopped
on the script's own cell count ("so it is no longer metal-only"). Its DRC
left out the kit's extra rules, as the command does for a release of this
size; the ``make signoff`` run before it ran them and passed.

Worst paths
-----------

``make worst-paths`` on the sign-off's parasitics, equal to release 1.1's
but for the worst memory input, 1 ps better:

.. code-block:: none

   mode        slack  stage          path
   func        0.615  b_s1           u_chan_b.b_vec_q_copy[0][1][1]$_DFF_P_/Q -> u_chan_b.b_s1_re[1][27]$_DFF_P_/D
   func        0.633  b_s1           u_chan_b.b_vec_q_copy[0][1][1]$_DFF_P_/Q -> u_chan_b.b_s1_re[1][24]$_DFF_P_/D
   func        0.657  u_hermitian    u_hermitian.h_select0[0]$_DFF_P_/Q -> u_hermitian.h_s1_second[0][25]$_DFF_P_/D
   shift      18.962  u_axi          scan_lockup_0/Q -> u_axi.host_wdata[25]$_DFFE_PP_/SCD
   capture     0.615  b_s1           u_chan_b.b_vec_q_copy[0][1][1]$_DFF_P_/Q -> u_chan_b.b_s1_re[1][27]$_DFF_P_/D

   mode        slack  stage          path
   func        0.095  memory input   u_mem_access.host_din[30]$_DFF_PP0_/Q -> u_mat_a1.u_macro/A_DIN[30]
   func        0.097  memory input   u_hermitian.h_s2_low[9]$_DFF_P_/Q -> u_prod1.u_macro/A_DIN[9]
   shift       0.087  u_axi          s_axi_awaddr[14] -> u_axi.host_addr[12]$_DFFE_PP_/D
   capture     0.095  memory input   u_mem_access.host_din[30]$_DFF_PP0_/Q -> u_mat_a1.u_macro/A_DIN[30]

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - worst setup slack (capture mode, output path)
     - +0.541 ns
     - +0.541 ns
   * - functional setup slack (``b_s1``)
     - +0.615 ns
     - +0.615 ns
   * - worst hold slack (shift, port input)
     - +0.087 ns
     - +0.087 ns
   * - worst memory input hold
     - +0.094 ns
     - +0.095 ns
   * - cells placed, with spares
     - 40,704
     - 40,704
   * - spare cells in use
     - 0
     - 16
   * - power on the workload
     - 23.3 mW
     - 23.3 mW
   * - wire length
     - 2,050,810 um
     - 2,056,690 um
   * - synthesis cells (the sign-off's reference)
     - 29,725
     - 29,766

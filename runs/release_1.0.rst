Release 1.0 (1dfe2f6)
=====================

Release 1.0 is commit 1dfe2f6. It was cloned into an empty folder, with an
empty build folder and HOME, and three commands ran in turn on eight
threads:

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
     - 18 min 41 s
     - SIGNOFF PASS, 30 checks; every own check passes; exit 0
   * - ``signoff run ... --release``
     - 14 min 9 s
     - SIGNOFF PASS, 31 checks; exit 0
   * - ``make views-check``
     - 2 min 13 s
     - LEF, Liberty at three corners and SDC of three modes pass; exit 0

``signoff/pending`` was empty. The layout that the clean checkout built is
the one signed off as signoff-649b240: the figures written into
``runs/signoff.csv`` by ``--record`` are equal to those already committed,
and the release run's ``record`` check compared 18 figures and passed.

Release run
-----------

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  bench        15 of 15 items passed, 55 s
   PASS  crossings    7 of 7 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 71 s
   PASS  coverage     3 of 3 items passed, 73 s
   PASS  electrical   28 of 28 items passed, 93 s
   PASS  slack        57 of 57 items passed, 106 s
   PASS  clocks       21 of 21 items passed, 159 s
   PASS  sdc          29 of 29 items passed, 160 s
   PASS  gatesim      24 of 24 items passed, 223 s
   PASS  routing      6 of 6 items passed, 240 s
   PASS  power        3 of 3 items passed, 250 s
   PASS  mutants      2 of 2 items passed, 265 s
   PASS  ir           2 of 2 items passed, 294 s
   PASS  lvs          11 of 11 items passed, 372 s
   PASS  drc          3 of 3 items passed, 400 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 686 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 158 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_ksps=250 bench_vector_cycles=512 bench_trip_latency=8
     synth_cells=29725 die_area_um2=2.0875e+06 core_area_um2=1.7116e+06
     cell_area_um2=5.6474e+05 wire_length_um=2.0262e+06 power_mw=23.044
     period_ns=7.272 setup_slack_ns=0.48629 hold_slack_ns=0.036662
   SIGNOFF PASS sar_checker: 31 passed; not applicable: frozen, rebuilt, levels

The release run plants all ten faults of the project's own checks, the
clock-slew fault among them, and each was caught. Its DRC left out the
kit's extra rules, as the command does for a release of this size; the
``make signoff`` run before it ran them and passed (``drc`` 3 of 3, 876 s).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, every mode
     - +0.486 ns (func and capture, ``u_eig_b0.dout_q[10]`` to b_s1)
   * - Hold slack, fast corner, every mode
     - +0.037 ns (``u_mem_access.host_din[20]`` to ``u_eig_b1`` A_DIN[20])
   * - Die
     - 1709.76 x 1220.94 um, aspect 1.4004, 2.0875 mm2
   * - Cells
     - 29,725 after synthesis, 38,697 placed, 564,741 um2 of cells
   * - Power on the workload, typical corner
     - 23.0 mW
   * - Static drop, fed over the straps
     - 0.034% (``VDD``), 0.026% (``VSS``)
   * - Clock insertion and skew, slow corner (own check)
     - 2.124 ns, 0.340 ns
   * - Routed stage fill (own check)
     - 78.9% to 88.0% of the period
   * - Scan
     - 8 chains of 438 flip-flops, one lockup latch
   * - Testbench
     - 250 kS/s, 512 cycles a vector, trip latency 8 cycles

What was not checked
--------------------

- The memories are the kit's black boxes in DRC and LVS, and DRC did not
  check density. Metal fill is left to the top level.
- Fast-corner hold at the memories' inputs rests on their -55 C view.
- Dynamic drop and current density were not analysed; the static drop at the
  top level's stated feed is in ``runs/ir_feed.rst``.
- The rtl check rests 436 of 13,052 compare points on 20,000 random cycles
  in this run, not on a proof.
- The hand-off views cover functional mode; the Liberty views carry no arcs
  for ``scan_en`` and ``test_mode``.

Exit criteria
=============

The block has four exit criteria. This record shows each of them on the release
layout, built from the frozen RTL of 4c1d65a with the flow of commit 649b240
and signed off in run signoff-649b240 (``runs/signoff_649b240.rst``). Every
excerpt below was printed on that layout by the command given with it, and
the same commands regenerate the excerpts on a later build.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Criterion
     - Result on this layout
     - Shown by
   * - 1. Results, block sums and trips bit-exact on the 250 kS/s workload
     - 12 of 12 runs pass on the RTL, 12 of 12 on the synthesized and 12 of
       12 on the final netlist from four start states
     - sign-off ``bench``, ``gatesim``
   * - 2. Trip latency constant, at most 20 cycles
     - 8 cycles at all 32 points, RTL and final netlist
     - testbench run ``trip``
   * - 3. Every arithmetic stage at least 55% of the period, slow corner
     - 78.9% (b_s5) to 88.0% (b_s1)
     - ``scripts/check_routed_stage_fill.py``
   * - 4. Register copies listed with their fanout before and after
     - 79 copy groups in 18 sets, none over 32 loads. None was made from a
       placed-timing report.
     - ``scripts/check_fanout.py``

1. Bit-exact results on the workload
------------------------------------

The testbench compares every result, block sum, trip cause and trip time with
the reference model. Its ``workload`` run sends 24 vectors at the 550-cycle
spacing and checks every block sum bit for bit, and ``trip``, ``fullscale``
and ``causes`` check the trips. Two checks of the sign-off command ran the
twelve runs:

- ``bench`` on the RTL, in Verilator.
- ``gatesim`` on the synthesized netlist and on the final netlist written
  from the routed layout, with the kit's cell models and no delays, each run
  from three random start states and from all ones.

``signoff run signoff/sar_checker.toml --record``, the full run that ``make
signoff SIGNOFF_ARGS=--record`` also makes after rebuilding the layout. The
check lines and the figures line are from its log, and the item lines from
the ``report.json`` that it leaves in ``build/signoff/sar_checker``. With
``-v --only bench,gatesim`` the command prints the items itself, and ``make
bench`` runs ``bench`` alone.

.. code-block:: none

   PASS  bench        15 of 15 items passed, 50 s
           pass run/test=workload: BENCH PASS
           pass run/test=trip: BENCH PASS
           pass run/test=fullscale: BENCH PASS
           pass run/test=causes: BENCH PASS
   PASS  gatesim      24 of 24 items passed, 189 s
           pass synth/test=workload: passes from seed1, seed2, seed3, ones
           pass final/test=workload: passes from seed1, seed2, seed3, ones
           pass final/test=trip: passes from seed1, seed2, seed3, ones
           pass final/test=fullscale: passes from seed1, seed2, seed3, ones
           pass final/test=causes: passes from seed1, seed2, seed3, ones
   figures: bench_ksps=250 bench_vector_cycles=512 bench_trip_latency=8 synth_cells=29725 die_area_um2=2.0875e+06 core_area_um2=1.7116e+06 cell_area_um2=5.6474e+05 wire_length_um=2.0262e+06 power_mw=23.044 period_ns=7.272 setup_slack_ns=0.48629 hold_slack_ns=0.036662 timed_endpoints=26214 exceptions=4 excepted_endpoints=3242 max_delays_ns=47.272
   SIGNOFF PASS sar_checker: 30 passed; not applicable: frozen, rebuilt, levels, record

The report gives the bench's range over its runs as well, 250 kS/s and
512 cycles a vector in every run (``bench_min_ksps``, ``bench_max_ksps``,
``bench_min_vector_cycles`` and ``bench_max_vector_cycles``). The workload
run on the final netlist printed ``FIGURE ksps 250.0`` and ``FIGURE
vector_cycles 512`` from each of the four start states (``gatesim`` logs in
``build/signoff/sar_checker/gatesim/final``).

2. Trip latency
---------------

In the ``trip`` run each point's limit is set one below its own result, so
vector p trips at point p alone. The testbench measures from the last
coefficient read of the point to the rise of ``trip`` and fails unless the
count is the same at all 32 points and at most 20. It printed
``FIGURE trip_latency 8`` on the RTL and on the final netlist from each of
the four start states, which is the latency that the specification's
pipeline table derives. The sign-off report gives ``bench_min_trip_latency``
and ``bench_max_trip_latency`` as 8 over the bench's runs.

3. Stage fill on routed timing
------------------------------

``scripts/routed_timing.tcl`` times the routed layout in the functional mode
at the slow corner (1.08 V, 125 C) and writes the worst setup path of every
endpoint. ``scripts/check_routed_stage_fill.py`` takes for each stage the
longest path from the launching clock pin to a data pin, setup included,
and fails where it is under 55% of 7.272 ns (4.00 ns), where a stage has
negative slack, or where a stage has no endpoint. The comparator's stages are
listed and not judged. The session read the sign-off command's extracted
parasitics at the slow corner, which it takes whenever they are newer than
the layout.

``make routed-stage-fill``, which ``make signoff`` also runs after the
sign-off command (record in ``routed_stage_fill.csv`` of the own checks'
folder):

.. code-block:: none

   parasitics from build/signoff/sar_checker/parasitics/slow_1p08V_125C.spef
   stage  endpoints  path_ns   fill  slack_ns  verdict          path
   a_s1         131    6.222  85.6%     0.664  ok               u_mat_a0.dout_q[24]$_DFF_P_/Q -> u_chan_a.a_s1_prod[1][28]$_DFF_P_/D
   a_s2          71    5.973  82.1%     0.965  ok               u_chan_a.a_s1_first_copy[0]$_DFF_P_/Q -> u_chan_a.a_s2_result[13]$_DFF_PP0_/D
   b_s1         130    6.398  88.0%     0.486  ok               u_eig_b0.dout_q[10]$_DFF_P_/Q -> u_chan_b.b_s1_im[0][21]$_DFF_P_/D
   b_s2         104    5.931  81.6%     0.978  ok               u_chan_b.b_s1_first_copy[0]$_DFF_P_/Q -> u_chan_b.b_s2_proj_re[1]$_DFF_P_/D
   b_s3          24    5.950  81.8%     1.063  ok               u_chan_b.b_s2_proj_im[3]$_DFF_P_/Q -> u_chan_b.b_s3_mag[3]$_DFF_P_/D
   b_s4          40    6.122  84.2%     0.891  ok               u_chan_b.b_s3_eigen[1]$_DFF_P_/Q -> u_chan_b.b_s4_prod[24]$_DFF_P_/D
   b_s5          71    5.735  78.9%     1.244  ok               u_chan_b.b_s4_eigen[1]$_DFF_P_/Q -> u_chan_b.b_s5_result[12]$_DFF_PP0_/D
   c_s1          53    5.798  79.7%     1.150  note, ok         u_chan_a.a_s2_result[9]$_DFF_PP0_/Q -> u_comparator.c_s1_excess[22]$_DFF_P_/D
   c_s2           9    6.210  85.4%     0.686  note, ok         u_comparator.c_s1_larger[23]$_DFF_P_/Q -> u_comparator.c_s2_cause[1]$_DFF_PP0_/D
   stage record: build/own_checks/routed_stage_fill.csv
   routed stage fill (55% of 7.272 ns is 4.00 ns): PASS

The worst paths of a_s2 and b_s2 start at register copies
(``a_s1_first_copy``, ``b_s1_first_copy``). The worst of b_s1 is the block's
worst setup path, with the sign-off run's setup slack of 0.486 ns.

4. Register copies
------------------

``scripts/check_fanout.py`` reads the placed DEF and counts each register's
loads through buffers and inverters, with clock, scan and reset pins aside.
Copies (registers named ``*_copy*``, or split off another register by the
layout's repair) that load the same data form one copy group. The group's
fanout before the copies is the sum of its loads, which is what one register
would drive, and each copy's fanout after is its own count. The distance of a copy
from its loads is the Manhattan distance from the copy's centre to the
centroid of the load pins that it drives (cell centres, and the pin shapes of
macro pins). The check fails on a register over 32 loads.

No copy in this design was made in answer to a placed-timing report:

- Most copies were written into the first RTL (9154aef, 5d0cc23), where a
  select, flag or shift amount reaches more than 32 loads across the data
  path.
- The write mask half select was copied once per memory in 5830e6d, which
  brought the 12 registers over 32 loads at that time to none. The held-vector load was
  copied in the same commit for channel B's new operand registers.
- Channel B's operand registers are held twice (real and imaginary sums)
  since 5830e6d, to shorten its first stage. Each bit has at most 18 loads,
  so this is not a load count. The commit message gives 0.19 ns taken off
  channel B's first stage, and no placed-timing report from before the
  change is kept.

``scripts/copy_reasons.csv`` gives the cause, reason and source of every
set of copies. The check fails when a set found in the layout has no row,
when a row names no set of the layout, and when a row gives a load count for
a group of 32 loads or fewer.

``make fanout``, which ``make signoff`` also runs (record of every copy in
``fanout_copies.csv`` of the flow's reports, with the original register,
loads before and after, distance, cause, reason and source). The check
first lists the 217 copies one by one, then the sets:

.. code-block:: none

   Copy sets: 18
   groups copies    before after_max distance_max  cause        set
        1      6       146        27        102.8  load count   u_bsum_unit.flush_a_copy
        1      6       147        27        109.9  load count   u_bsum_unit.flush_b_copy
        4     12        77        26        139.3  load count   u_bsum_unit.head_copy
        1      3        72        30        210.0  load count   u_bsum_unit.keep_copy
        1      2        48        24        130.2  load count   u_bsum_unit.take_b_copy
        1      3        44        17         40.6  load count   u_chan_a.a_s1_first_copy
        5     15     48-67        25         59.7  load count   u_chan_a.a_shift_copy
        1      4        64        16         44.7  load count   u_chan_b.b_s1_first_copy
        5     15     48-66        25         93.4  load count   u_chan_b.b_shift_copy
       26     52      4-17        12        187.3  timing       u_chan_b.b_vec_i_copy
       26     52      4-18        11        257.2  timing       u_chan_b.b_vec_q_copy
        1      6       157        27        141.0  load count   u_hermitian.h_invert_copy u_hermitian.h_swap_copy
        1     10       320        32        753.0  load count   u_mem_access.write_half_copy
        1      3        63        31        556.0  load count   u_regs.run_start_copy
        1      8       128        16         24.8  load count   u_sequencer.eig_select_copy
        1      4        76        20        287.6  load count   u_sequencer.held_load_copy
        1      8       128        16         41.9  load count   u_sequencer.mat_select_copy
        1      8       128        16         33.6  load count   u_sequencer.prod_select_copy
   Registers over 32 loads: 0 of 3504
   register fanout check: PASS

Several copies sit far from their loads. The farthest,
``write_half_copy[0][0]``, is 753 um from the centroid of the lower mask
pins of ``u_mat_a0`` (``A_BM[31:0]``), and its paths to those pins have at
least 4.65 ns of routed slack at the slow corner (own checks' functional
session on the sign-off's parasitics). The next is ``run_start_copy1``, at
556 um. The check records the distances and does not judge them. The write
mask copies drive 32 loads each, which is the limit.

What was not checked
--------------------

- The gate-level runs have no delays, so they check function, not timing.
  Timing is judged by the sign-off run's ``slack`` check and, per stage, by
  the routed stage fill above.
- The stage fill is judged at the slow corner in the functional mode only.
- Distances are measured on the placed DEF. The tree and the repair after it
  move cells and add buffers.

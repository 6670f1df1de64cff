Exit criteria
=============

The block has four exit criteria. We show each of them on the layout built
from the RTL of 4c1d65a with the layout flow of fef1fb2. The RTL is the
frozen RTL, and fef1fb2 returned the flow to the one that signed off the
layout of 4c1d65a. Every excerpt below was printed by the command given with
it, on that layout, and the same commands regenerate the excerpts on the
release layout.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Criterion
     - Result on this layout
     - Shown by
   * - 1. Results, block sums and trips bit-exact on the 250 kS/s workload
     - 12 of 12 runs pass on the RTL, 12 of 12 on the final netlist from
       four start states
     - sign-off ``bench``, ``gatesim``
   * - 2. Trip latency constant, at most 20 cycles
     - 8 cycles at all 32 points, RTL and final netlist
     - testbench run ``trip``
   * - 3. Every arithmetic stage at least 55% of the period, slow corner
     - 80.7% (b_s5) to 91.0% (b_s1)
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

``signoff run signoff/sar_checker.toml -v --only bench,gatesim -D synth_dir=... -D flow_work=...``
(both checks also run in ``make signoff``, and ``bench`` in ``make bench``):

.. code-block:: none

   PASS  bench        15 of 15 items passed, 68 s
           pass run/test=workload: BENCH PASS
           pass run/test=trip: BENCH PASS
   PASS  gatesim      24 of 24 items passed, 147 s
           pass final/test=workload: passes from seed1, seed2, seed3, ones
           pass final/test=trip: passes from seed1, seed2, seed3, ones
           pass final/test=fullscale: passes from seed1, seed2, seed3, ones
           pass final/test=causes: passes from seed1, seed2, seed3, ones
   figures: bench_ksps=250 bench_min_ksps=250 bench_max_ksps=250 bench_vector_cycles=512 bench_min_vector_cycles=512 bench_max_vector_cycles=512 bench_trip_latency=8 bench_min_trip_latency=8 bench_max_trip_latency=8 rtl_simulation_s=3.268

The workload run on the final netlist printed ``FIGURE ksps 250.0`` and
``FIGURE vector_cycles 512`` from each of the four start states.

2. Trip latency
---------------

In the ``trip`` run each point's limit is set one below its own result, so
vector p trips at point p alone. The testbench measures from the last
coefficient read of the point to the rise of ``trip`` and fails unless the
count is the same at all 32 points and at most 20. It printed
``FIGURE trip_latency 8`` on the RTL and on the final netlist from each of
the four start states, which is the latency that the specification's
pipeline table derives.

3. Stage fill on routed timing
------------------------------

``scripts/routed_timing.tcl`` times the routed layout in the functional mode
at the slow corner (1.08 V, 125 C) and writes the worst setup path of every
endpoint. ``scripts/check_routed_stage_fill.py`` takes for each stage the
longest path from the launching clock pin to a data pin, setup included,
and fails where it is under 55% of 7.272 ns (4.00 ns), where a stage has
negative slack, or where a stage has no endpoint. The comparator's stages are
listed and not judged. This layout has no extracted parasitics of the
sign-off command, so the session read the router's SPEF. After
``make signoff`` the session reads the command's extracted parasitics.

``make routed-stage-fill`` (record in ``routed_stage_fill.csv`` of the own
checks' folder):

.. code-block:: none

   stage  endpoints  path_ns   fill  slack_ns  verdict          path
   a_s1         131    6.376  87.7%     0.576  ok               u_sequencer.prod_select_copy[0]$_DFF_PP0_/Q -> u_chan_a.a_s1_prod[0][26]$_DFF_P_/D
   a_s2          71    6.321  86.9%     0.640  ok               u_chan_a.a_s1_prod[2][1]$_DFF_P_/Q -> u_chan_a.a_s2_result[14]$_DFF_PP0_/D
   b_s1         130    6.621  91.0%     0.287  ok               u_eig_b0.dout_q[14]$_DFF_P_/Q -> u_chan_b.b_s1_re[0][27]$_DFF_P_/D
   b_s2         104    6.491  89.3%     0.456  ok               u_chan_b.b_s1_first_copy[0]$_DFF_P_/Q -> u_chan_b.b_s2_proj_re[1]$_DFF_P_/D
   b_s3          24    6.106  84.0%     0.918  ok               u_chan_b.b_s2_proj_im[11]$_DFF_P_/Q -> u_chan_b.b_s3_mag[0]$_DFF_P_/D
   b_s4          40    6.445  88.6%     0.561  ok               u_chan_b.b_s3_eigen[1]$_DFF_P_/Q -> u_chan_b.b_s4_prod[31]$_DFF_P_/D
   b_s5          71    5.868  80.7%     1.099  ok               u_chan_b.b_s4_eigen[0]$_DFF_P_/Q -> u_chan_b.b_s5_result[19]$_DFF_PP0_/D
   c_s1          53    5.993  82.4%     0.948  note, ok         u_chan_a.a_s2_result[9]$_DFF_PP0_/Q -> u_comparator.c_s1_excess[24]$_DFF_P_/D
   c_s2           9    6.438  88.5%     0.543  note, ok         u_comparator.c_s1_larger[8]$_DFF_P_/Q -> u_comparator.c_s2_cause[1]$_DFF_PP0_/D
   routed stage fill (55% of 7.272 ns is 4.00 ns): PASS

The worst paths of a_s1 and b_s2 start at register copies
(``prod_select_copy``, ``b_s1_first_copy``).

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
  since 5830e6d, to shorten its first stage. Each bit has at most 19 loads,
  so this is not a load count. The commit message gives 0.19 ns taken off
  channel B's first stage, and no placed-timing report from before the
  change is kept.

``scripts/copy_reasons.csv`` gives the cause, reason and source of every
set of copies. The check fails when a set found in the layout has no row,
when a row names no set of the layout, and when a row gives a load count for
a group of 32 loads or fewer.

``make fanout`` (record of every copy in ``fanout_copies.csv`` of the flow's
reports, with the original register, loads before and after, distance,
cause, reason and source):

.. code-block:: none

   Copy sets: 18
   groups copies    before after_max distance_max  cause        set
        1      6       146        27         50.2  load count   u_bsum_unit.flush_a_copy
        1      6       147        27         58.6  load count   u_bsum_unit.flush_b_copy
        4     12        77        26        172.9  load count   u_bsum_unit.head_copy
        1      3        71        29        139.2  load count   u_bsum_unit.keep_copy
        1      2        48        24         69.1  load count   u_bsum_unit.take_b_copy
        1      3        46        16        101.8  load count   u_chan_a.a_s1_first_copy
        5     15     48-66        25        130.7  load count   u_chan_a.a_shift_copy
        1      4        65        17         79.6  load count   u_chan_b.b_s1_first_copy
        5     15     48-66        26         88.1  load count   u_chan_b.b_shift_copy
       26     52      4-19        13        437.1  timing       u_chan_b.b_vec_i_copy
       26     52      4-18        10        319.0  timing       u_chan_b.b_vec_q_copy
        1      6       157        27        145.7  load count   u_hermitian.h_invert_copy u_hermitian.h_swap_copy
        1     10       320        32       1051.0  load count   u_mem_access.write_half_copy
        1      3        63        30        427.9  load count   u_regs.run_start_copy
        1      8       128        16        425.5  load count   u_sequencer.eig_select_copy
        1      4        78        21        156.2  load count   u_sequencer.held_load_copy
        1      8       131        18        361.7  load count   u_sequencer.mat_select_copy
        1      8       128        16        193.3  load count   u_sequencer.prod_select_copy
   Registers over 32 loads: 0 of 3504
   register fanout check: PASS

Several copies sit far from their loads. The farthest,
``write_half_copy[3][1]``, is 1,051 um from the centroid of the upper mask
pins of ``u_eig_b1``, and its paths to those pins have 4.58 ns of routed
slack. The check records the distances and does not judge them. The write
mask copies drive 32 loads each, which is the limit.

What was not checked
--------------------

- Only the ``bench`` and ``gatesim`` checks of the sign-off command ran on
  this layout.
- The stage fill rests on the router's parasitics, not on the sign-off
  command's extraction.
- The gate-level runs have no delays, so they check function, not timing.
- Distances are measured on the placed DEF. The tree and the repair after it
  move cells and add buffers.

Power of release 2.0 on the workload (release-2.0)
==================================================

The block draws 23.66 mW on the workload at the typical corner (1.2 V,
25 C), by the sign-off's power check of run release-2.0. This study splits that
figure by group, unit, register bank and memory to see where the 10% cut
(2.37 mW) can come from, and traces why the clock network rose from
5.57 mW in release 1.2.1 to 6.25 mW.

The tables come from ``scripts/power_breakdown.py`` on the sign-off output
of run release-2.0 (``build/signoff/sar_checker`` of the release clone), as
``make power-table`` runs it:

.. code-block:: none

   make power-table SIGNOFF_OUT=<release build>/signoff/sar_checker POWER_RUN=release-2.0

The script reads the check's per-instance power, the final netlist, the
gate-level activity and ``report.json``. Its groups equal the report's to
0.0001 mW and its total equals ``power_mw`` (23.664 mW, 0.0000% apart).
The workload lasts 375.247 us, 51,602 cycles of ``clk`` at 137.51 MHz.

By group
--------

===================  =====  ========  =========  =======  =======  ======  ======
group                cells  internal  switching  dynamic  leakage   total  report
===================  =====  ========  =========  =======  =======  ======  ======
clock network          973     3.343      2.909    6.253    0.001   6.253   6.253
registers             3611     8.869      0.288    9.157    0.003   9.160   9.160
combinational        36403     1.841      3.729    5.570    0.005   5.575   5.575
memories                 8     2.655      0.020    2.675    0.001   2.676   2.676
total                40995    16.709      6.947   23.655    0.009  23.664  23.664
===================  =====  ========  =========  =======  =======  ======  ======

Power in mW. The clock network is every cell from port ``clk`` through
buffers, inverters and clock gates, which is how the check groups it.
Registers take 39% of the block, nearly all of it internal power. Most of
that is spent at the clock pins: a register clocked on every cycle draws
about 5.8 uW even when its output never changes (``u_chan_a.a_sat_mask``).

By unit
-------

=================  =====  =====  =========  =============  ======  ======  =======
unit               cells  clock  registers  combinational  memory   total  share %
=================  =====  =====  =========  =============  ======  ======  =======
input               1425  0.021      0.432          0.119   0.000   0.572      2.4
Hermitian           5170  0.009      0.112          0.072   0.000   0.193      0.8
channel A           8250  0.010      2.596          1.653   1.544   5.803     24.5
channel B          15213  0.034      2.977          3.281   1.069   7.360     31.1
comparator          2675  0.005      0.116          0.026   0.000   0.147      0.6
block sum           3462  0.024      1.167          0.047   0.064   1.301      5.5
AXI and registers   2603  0.015      1.117          0.345   0.000   1.477      6.2
sequencer            354  0.000      0.644          0.030   0.000   0.673      2.8
spares               913  0.000      0.000          0.000   0.000   0.000      0.0
clock tree           927  6.135      0.000          0.000   0.000   6.135     25.9
not placed             3  0.000      0.000          0.003   0.000   0.003      0.0
total              40995  6.253      9.160          5.575   2.676  23.664    100.0
=================  =====  =====  =========  =============  ======  ======  =======

Power in mW. Channel A holds ``u_chan_a`` and the memories that it reads
(``u_mat_a0/1``, ``u_prod0/1``, with the wrappers' ``dout_q`` capture
registers), and channel B holds ``u_chan_b``, ``u_eig_b0/1`` and ``u_wlim``.
Synthesis flattened most of the logic into unnamed cells, so a name places
only 6,261 cells. A further 33,804 (synthesized logic and repair, hold and
fanout buffers) take the unit of the cells that they drive, or else of
their drivers. 267 of these (0.020 mW) touch two units and go to the
larger side. Three cells stay unplaced: the ``axi_clk_en`` input buffer and
two tie cells on AXI response outputs. The clock tree row holds the tree
cells outside the units, and a unit's clock column holds its own clock
gates.

Memories
--------

================  ======  ======  ========  =====  =======  =========  =====
memory            words   read %  read M/s  burst  write %  write M/s  power
================  ======  ======  ========  =====  =======  =========  =====
u_bsum.u_macro    64x64     1.36      1.88      2     5.46       7.50  0.064
u_eig_b0.u_macro  256x64   21.83     30.02    256     1.51       2.07  0.478
u_eig_b1.u_macro  256x64   21.83     30.02    256     1.51       2.07  0.478
u_mat_a0.u_macro  256x64   21.83     30.02    256     1.51       2.07  0.478
u_mat_a1.u_macro  256x64   21.83     30.02    256     1.51       2.07  0.478
u_prod0.u_macro   64x64    21.83     30.02    512     0.68       0.94  0.294
u_prod1.u_macro   64x64    21.83     30.02    512     0.68       0.94  0.294
u_wlim.u_macro    64x64     5.46      7.50      1     0.39       0.54  0.112
================  ======  ======  ========  =====  =======  =========  =====

A read is a cycle with ``A_MEN`` and ``A_REN`` high and a write one with
``A_MEN`` and ``A_WEN`` high, in % of ``clk`` cycles and in millions a
second. Burst is the mean run of ``A_REN`` in cycles. Power in mW.

The enables are decoded from registers, so a duty counts whole cycles. The
transitions agree: no enable changes more than once a cycle, and none has
more runs than cycles high. For every memory the script proves from the
netlist that ``A_REN`` and ``A_WEN`` are never high without ``A_MEN`` (all
values of the registers that feed the cones), so the rates are exact and
not bounds. Every ``A_CLK`` sees every edge of ``clk``, but the memory
power follows the accesses: 0.48 mW for a 256x64 memory accessed in 23% of
cycles against 0.06 mW for ``u_bsum`` at 7%.

Registers
---------

The 15 register banks with the most power, of 257:

=====================  =========  =====  =====  =========  ===========
bank                   unit       flops  power  clocked %  Q changes %
=====================  =========  =====  =====  =========  ===========
u_chan_a.a_s1_prod     channel A    120  0.545       43.7         9.75
u_mat_a1.dout_q        channel A     64  0.391      100.0         5.39
u_eig_b1.dout_q        channel B     64  0.389      100.0         5.50
u_mat_a0.dout_q        channel A     64  0.385      100.0         5.36
u_prod1.dout_q         channel A     64  0.382      100.0         4.88
u_eig_b0.dout_q        channel B     64  0.380      100.0         5.49
u_prod0.dout_q         channel A     64  0.375      100.0         4.69
u_bsum.dout_q          block sum     64  0.364      100.0         0.09
u_wlim.dout_q          channel B     64  0.334      100.0         1.33
u_chan_b.b_s1_re       channel B     58  0.265       43.7        10.45
u_chan_b.b_s1_im       channel B     58  0.262       43.7        10.46
u_chan_b.b_vec_i_copy  channel B     52  0.235       43.7         9.91
u_chan_b.b_vec_q_copy  channel B     52  0.232       43.7         9.49
u_chan_a.a_sat_mask    channel A     39  0.227      100.0         0.00
u_chan_b.b_sat_mask    channel B     39  0.226      100.0         0.00
=====================  =========  =====  =====  =========  ===========

Power in mW. Clocked is the share of ``clk`` cycles with an edge at the
register, and Q changes the share of cycles in which its output changes.

The eight memory capture banks are clocked on every cycle, but each memory
is read in at most 22% of cycles. 865 registers are clocked on every edge of
their own clock (``clk``, or ``axi_clk`` for the AXI side) while their
output changes at fewer than 5% of those edges. They draw 4.61 mW, about
twice the 10% cut:

=================  =====  =====
unit               flops  power
=================  =====  =====
input                 42  0.228
Hermitian             12  0.066
channel A            154  0.901
channel B            133  0.730
comparator            17  0.095
block sum            180  1.019
AXI and registers    230  1.058
sequencer             97  0.513
total                865  4.610
=================  =====  =====

Clock power from release 1.2.1 to 2.0
-------------------------------------

The same breakdown on release 1.2.1's sign-off output gives 23.252 mW,
also equal to its report. Of the 0.412 mW rise, the clock network accounts
for +0.683 mW, combinational logic for -0.244 mW and registers for
-0.026 mW. The memories are unchanged.

The workload's activity does not explain it. All 47 clock gates have the
same output rates in both runs, as do the clock pins and outputs of all
3,504 registers that are in both netlists. The sinks are 3,536 against
3,549.

The rise is in the part of the tree that runs on every cycle:

=============================  =====  =====  ========  ========  =========  =========
part                           cells  cells  internal  internal  switching  switching
                               1.2.1    2.0     1.2.1       2.0      1.2.1        2.0
=============================  =====  =====  ========  ========  =========  =========
not behind an enabled gate       352    448     2.098     3.163      2.757      2.446
behind an enabled gate           489    525     0.250     0.180      0.464      0.464
clock network                    841    973     2.349     3.343      3.222      2.910
=============================  =====  =====  ========  ========  =========  =========

Power in mW, leakage with the switching. The free-running part, by cell:

============================  =====  =====  ========  ========  =========  =========
cell types                    cells  cells  internal  internal  switching  switching
                              1.2.1    2.0     1.2.1       2.0      1.2.1        2.0
============================  =====  =====  ========  ========  =========  =========
inv_4, inv_8, inv_16            168     15     0.429     0.013      1.034      0.044
buf_1, buf_2, buf_4, buf_8       86    334     0.515     2.005      0.333      1.560
buf_16                           51     52     1.039     1.029      1.380      0.833
slgcp_1                          47     47     0.116     0.116      0.010      0.010
============================  =====  =====  ========  ========  =========  =========

In release 1.2.1 the last stage above the registers was mostly ``inv_8``,
126 of them, each driven straight from a ``buf_16`` level. In release 2.0
that stage is ``buf_4`` and ``buf_8`` (141 and 126), with one more level of
small buffers above it. A buffer has two stages, so it burns more internal
power per edge than an inverter of the same drive: 6.0 uW a cell for the
small buffers against 2.6 uW for the inverters of the old tree. The
free-running part gained 96 cells and 1.065 mW of internal power.

Its switching power fell by 0.311 mW. Its wire grew from 5.96 to 6.37 pF
(all clock wire from 14.35 to 14.44 pF, from the extracted parasitics), but
the pin load fell from 9.50 to 7.33 pF, because the ``buf_4`` inputs load
the ``buf_16`` level less than the ``inv_8`` inputs did. The ``buf_16``
outputs drive 4.32 pF in place of 6.97 pF.

So the cause is the tree's make-up, not longer wires and not activity. The
tree options are the same in both releases (``flow/clock_tree.tcl`` and the
tool settings did not change), and the tree stage built 885 cells for
release 2.0 against 753, on the new placement of revision 2.0. Why it chose
buffers over inverters there was not traced. A tree of release
1.2.1's make-up should give back about 0.7 mW, which has not been tried.

What can be recovered
---------------------

Part of the power is fixed by the architecture. The memories' 2.68 mW
follow the reads that the specification requires: every step of both
channels reads a matrix or eigenvector word and a product word, and the
Hermitian unit writes 16 words a vector. No memory is enabled in a cycle
that reads or writes nothing, and its clock pin draws no power then, so
there is nothing to gate at the macros themselves. The pipeline registers
of the arithmetic stages already sit behind clock gates that open only for a
valid step (``a_s1_prod`` is clocked in 43.7% of cycles), and a flip-flop
clocked every cycle whose output changes often, such as the sequencer's step
counts, has to clock.

The candidates below were estimated from these tables before any change was
tried. A register clocked on every cycle costs about 5.8 uW, of which about
5 uW goes when its clock is gated off, and the free-running tree above it
costs about 1.5 uW a register more (5.4 mW of free-running tree for some
3,600 sinks).

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Candidate
     - Estimate (mW)
     - Reason in the tables
   * - Gate the eight memories' capture registers with the read of the
       cycle before
     - 2.4 + 0.8
     - 512 flip-flops clocked on every cycle for 3.0 mW, while each memory
       is read in at most 22% of cycles and holds its output between reads
   * - Gate channel A's and B's ``RESULT_SHIFT`` copies and saturation masks
       when they differ from the register
     - 0.6 + 0.15
     - 108 flip-flops clocked on every cycle for 0.62 mW, output never
       changing on the workload
   * - Gate the AXI read data, memory read data, vector and block counts
       and the block-sum addend on their loads
     - 0.65 + 0.15
     - 136 flip-flops with an enable held by a multiplexer and clocked on
       every cycle, 0.76 mW
   * - Rebuild the clock tree's last stage from inverters as in 1.2.1
     - up to 0.7
     - see above; not tried, since the gating removes most of the
       free-running tree's sinks
   * - Operand isolation in the multipliers
     - under 0.2
     - combinational power is 5.6 mW in all, and the multiplier operands
       already come from gated registers that hold between steps

The first three were taken together (commit 53fc38f); their outcome is in
the release 2.1 record.

Estimates before routing
------------------------

``scripts/power_instances.tcl`` writes the same per-instance table in
OpenROAD for any stage of the layout, with estimated wires where no SPEF is
given, and ``make power-stage POWER_STAGE=<stage>`` runs it and the
breakdown. On release 2.0's layout, with the workload activity of run
release-2.0, the kit's typical Liberty and ``constraints/func.sdc``:

==============  =========================  =====  ======  =====  =========  =============  ========
layout          parasitics                 total  off by  clock  registers  combinational  memories
==============  =========================  =====  ======  =====  =========  =============  ========
3_place.def     placement, no tree         17.85  -24.6%   0.29      9.270          5.633     2.656
4_cts.def       placement                  24.25   +2.5%   6.74      9.145          5.715     2.656
5_1_grt.def     global routes              24.24   +2.4%   6.53      9.139          5.911     2.656
6_final.def     placement                  24.33   +2.8%   6.74      9.151          5.789     2.656
6_final.def     sign-off SPEF              23.61  -0.25%   6.25      9.122          5.575     2.656
sign-off check  sign-off SPEF              23.66           6.25      9.160          5.575     2.676
==============  =========================  =====  ======  =====  =========  =============  ========

Power in mW. The layout tool's databases are of a newer schema than
OpenROAD reads, so the stage's DEF is read. Before the tree the clock
network is only the clock gates, and the clock pins are given a 0.1 ns
slew in place of the untreed net's. With extracted parasitics the gap of
0.25% comes from the 1,024 read-data and capture-register D pins, whose
activity the timer sets aside under the kit's memory Liberty. With the
sign-off's own copies of the two memory Liberty files and its port loads,
the sign-off's ``final.odb`` reads 23.6642 mW, 0.0003% from the check.

Not run or not checked
----------------------

- The sign-off command was not run. Every figure rests on the release
  builds of 2.0 and 1.2.1 as they stand.
- The stage estimates used the final activity, whose names match this
  layout. For a changed netlist only the names in common are annotated, and
  the log counts the rest.
- The placement of unnamed cells into units follows the netlist's
  connections and is not proved against the RTL hierarchy.
- No tree was rebuilt to test the inverter make-up.
- The script was shown to fail, with exit 1 and a FAIL line, on a missing
  netlist, a missing report figure, a foreign instance, an unreadable
  activity line, an unknown cell, an unreadable number, a group 1% off and
  a total 1% off.

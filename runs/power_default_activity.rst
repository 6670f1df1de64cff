Power at the default activity (power-default-3.0)
=================================================

The drop analysis at the top level's feed (``make ir-feed``,
``runs/ir_feed.rst``) solves the block's grid at two activities: the
workload's, from the sign-off's simulation, and the timer's default, which
its ``vectorless`` runs take as a stress case. At the default activity the
derivative of release 3.0 draws 126.9 mW (run ir-feed-3.0), against
220.8 mW on trial m6-trial-c before the word flags and 218.3 mW for
``sar_checker`` 2.2 at 137.5 MHz (238.1 mW at 150 MHz, run ir-feed-2.2).
The workload power of the same drop runs went the other way, from 19.19 to
19.99 mW. This study splits the three default-activity figures by group and unit and
traces the fall.

What was run
------------

``scripts/power_instances.tcl`` takes ``POWER_DEFAULT_ACTIVITY=1``. No
activity file is then needed, the inputs keep the timer's default, and the
activity that each pin took is written to ``activity.tcl`` in the workload
file's form, so that ``scripts/power_breakdown.py`` reads it unchanged. A
file given with the option is sourced as it stands, which holds chosen pins
at an activity of their own on top of the default. ``make power-default``
runs the two on the final DEF and SPEF with the drop run's libraries and
mode constraints (typical corner, ``constraints/func.sdc``, or
``func_150.sdc`` with ``GRADE=150``) and removes the table unless its total
is within 0.1% of that run's ``power_mw``. Run power-default-3.0 read the
layouts where they were built, one thread and about 40 s each:

.. code-block:: none

   make power-default LEVEL=sar_checker_m6 FLOW_WORK=<release-3.0 build>/flow_m6 \
     POWER_DEFAULT_FEED=<release-3.0 build>/ir_feed_m6/vectorless/ir_feed.rpt \
     POWER_DEFAULT_DIR=build/power_default/release-3.0_m6
   make power-default LEVEL=sar_checker_m6 FLOW_WORK=<m6-trial-c build>/flow_m6 \
     POWER_DEFAULT_FEED=<m6-trial-c build>/ir_feed_m6/vectorless/ir_feed.rpt \
     POWER_DEFAULT_DIR=build/power_default/m6-trial-c
   make power-default FLOW_WORK=<release-3.0 build>/flow \
     POWER_DEFAULT_FEED=<release-2.2 build>/ir_feed/vectorless/ir_feed.rpt \
     POWER_DEFAULT_DIR=build/power_default/release-3.0
   make power-default GRADE=150 FLOW_WORK=<release-3.0 build>/flow \
     POWER_DEFAULT_FEED=<release-2.2 build>/ir_feed_150/vectorless/ir_feed.rpt \
     POWER_DEFAULT_DIR=build/power_default/release-3.0_150

.. code-block:: none

   power default: PASS, total 126.917 mW against the drop run's 126.917 mW (+0.0000%)
   power default: PASS, total 220.817 mW against the drop run's 220.816 mW (+0.0005%)
   power default: PASS, total 218.258 mW against the drop run's 218.257 mW (+0.0005%)
   power default: PASS, total 238.098 mW against the drop run's 238.098 mW (+0.0000%)

``sar_checker``'s layout of run release-3.0 has the same DEF, SPEF and
netlist, byte for byte, as run release-2.2's, so it is compared with the
drop runs of ir-feed-2.2. In its RTL the source copy of m6-trial-c differs
from release 3.0 in ``rtl/m6/mem_access.sv`` alone, where each channel's
word is its capture register, with no flag.

With the option off the script writes the same files, byte for byte, as
before the change (instances, report, power report, pins without activity,
netlist and log), checked on the derivative with the workload activity of
ir-feed-3.0 (19.986 mW). The comparison with the drop run was seen to fail
on three bad inputs, each time removing the table and exiting non-zero: the
derivative's table against m6-trial-c's drop report (-42.52%), a drop
report that does not exist, and a file without ``power_mw`` (the drop run's
``power.rpt``).

Power by group and unit
-----------------------

Default activity, typical corner, extracted parasitics, 137.5 MHz, in mW
(run power-default-3.0 on the layouts of release-3.0 and m6-trial-c).

=========================  ===============  ==========  ==============  =======
group or unit              sar_checker 2.2  m6-trial-c  derivative 3.0   change
=========================  ===============  ==========  ==============  =======
clock network                        7.007       6.998           7.254   +0.256
registers                           56.823      62.228          37.342  -24.886
combinational                      114.505     120.375          56.367  -64.008
memories                            39.922      31.216          25.955   -5.261
total                              218.258     220.817         126.917  -93.900

channel B                           96.635     109.334          25.286  -84.048
Hermitian                           60.126      52.624          46.390   -6.234
channel A                           28.367      24.240          19.224   -5.016
other units                         26.489      28.012          29.145   +1.133
clock tree                           6.640       6.607           6.872   +0.265
=========================  ===============  ==========  ==============  =======

The change is from m6-trial-c to the derivative. The units hold their
memories, as in ``make power-table``. At 150 MHz ``sar_checker`` reads
238.098 mW, 1.0909 times its 137.5 MHz figure, which is the ratio of the
clocks, since the default activity is a fixed number of transitions a
cycle.

Channel B accounts for 84 of the 94 mW. Its registers fell from 28.4 to
6.2 mW and its logic from 68.8 to 10.1 mW. The Hermitian unit, channel A
and the memories make up the rest.

How the default activity reaches the data path
----------------------------------------------

The timer gives every input port 0.1 transitions a clock period at a duty of
0.5 (1.375e7 a second at 7.272 ns) and carries it forward gate by gate, each
input weighted by the probability that it decides the output, with no
correlation between signals. A register takes the activity of its data
function, up to one transition for each edge at its clock pin. The kit's
memory Liberty gives the read data no function, so ``A_DOUT`` and the D pins
of the capture registers get none (768 pins of the derivative, 1,024 of
``sar_checker``).

The functional mode holds ``scan_en`` and ``test_mode`` with
``set_case_analysis``. Timing sees it (a capture register's ``SCE`` reads
logic 0), but the activity propagation does not, and ``scan_en`` takes the
input default like any port. Every scan flip-flop then mixes its chain
predecessor's activity into its own through ``SCD``. The memory capture
registers get no other activity. With ``D`` silent, such a register's duty is
half its predecessor's, and the scan order decides which bits of a word
carry activity at all. From the ``activity.tcl`` of m6-trial-c, in transitions a
second and duty:

.. code-block:: none

   set "::so::activity(scan_en)" {1.37514e+07 0.500}
   set "::so::activity(u_eig_b.dout_q\[31\]\$_DFF_P_.SCE)" {1.37514e+07 0.500}
   set "::so::activity(u_eig_b.dout_q\[31\]\$_DFF_P_.D)" {0.00000e+00 0.000}
   set "::so::activity(u_eig_b.dout_q\[31\]\$_DFF_P_.SCD)" {1.51712e+07 0.415}
   set "::so::activity(u_eig_b.dout_q\[31\]\$_DFF_P_.Q)" {1.26308e+07 0.207}
   set "::so::activity(u_chan_b.b_vec_i_copy\[0\]\[0\]\[0\]\$_DFF_P_.Q)" {1.01193e+08 0.398}
   set "::so::activity(u_chan_b.b_s1_re\[0\]\[20\]\$_DFF_P_.D)" {1.34098e+10 0.519}

Over the 64 bits the eigenvector capture registers average 1.1e7 a second at
a duty of 0.057, the vector copies of channel B 1.0e8 at 0.39. Through the
products of channel B (four 15 by 13 bit products feeding ``b_s1_re`` and
``b_s1_im``) the activity then grows about a quarter at each level, since an
exclusive-or passes the activity of all its inputs, until the slew caps it.
The D pin above sees about 100 transitions a clock cycle.

With ``scan_en`` and ``test_mode`` held at 0, as the mode holds them, the
data path is idle (the product registers' D pins read 0) and the default
activity gives 49.2 mW for the derivative, 51.8 mW for m6-trial-c and
70.8 mW for ``sar_checker``, mostly memories (36.2, 36.0 and 52.8 mW) and the
clock network. Of the figures that the drop check uses, 78, 169 and 147 mW
enter through the two test inputs, nearly all of it through ``scan_en``
(holding ``scan_en`` alone gives 49.3 and 51.9 mW for the two derivative
layouts).

Why the derivative fell
-----------------------

The word flags lower the probability of the word, but that is not where the
fall comes from. Under the default activity a flag copy
(``u_mem_access.eig_valid_copy``) changes 7.9e7 times a second at a duty of
0.35 (``mat_valid_copy`` 5.4e7 and 0.21), so the AND takes the eigenvector
word's probability from 0.058 to about 0.020. Holding all 16 flag copies at
1 on the derivative's layout gives 135.5 mW, 8.6 mW more (channel B
+5.1 mW, channel A +3.7 mW, memories within 0.1 mW).

The rest lies in the netlist of channel B's products. The cone of logic that
feeds the 116 D pins of ``b_s1_re`` and ``b_s1_im`` has about the same size
in each layout (8,014 cells in m6-trial-c, 7,773 in the derivative, 8,207 in
``sar_checker``) but draws 61.0, 4.7 and 48.1 mW, and its D pins average
7.5e9, 4.4e8 and 5.7e9 transitions a second. Its partial products are
``a22oi`` gates, in which one input of each pair is a single bit of one
operand and the other a function of several bits of the other operand. In
m6-trial-c and ``sar_checker`` the single bits are eigenvector bits and the
functions are of the vector, which toggle at 1.3e8 and 1.05e8 a second and
pass wherever the eigenvector bit beside them (often inverted) is at 1, a
duty of 0.41 and 0.49 on average. The derivative's netlist has the
operands the other way round, with single vector bits at 7.8e7 a second
paired with functions of the flagged eigenvector bits whose duty is 0.022,
so the vector's transitions seldom pass. The partial products leave at 3.0e7 a
second in the derivative against 2.7e8 in m6-trial-c, and the adder tree
widens that to 17 times at the product registers. The synthesized netlists
of both runs show the same arrangement as the routed ones.

Imposing m6-trial-c's own activity on the derivative's cone inputs (its 64
eigenvector capture registers and 104 vector copies, bit for bit, with the
flags held at 1) gives 137.4 mW, channel B 35.0 mW and the cone 11.2 mW
against 61.0 mW in m6-trial-c. The cone, not its inputs, makes the
difference. Why synthesis arranged the products the
other way round for the derivative was not traced. ``sar_checker``'s read-select
multiplexer stood where the flags stand, and its netlist keeps the
arrangement of m6-trial-c, so 2.2 reads close to the trial.

The Hermitian unit (-6.2 mW, same RTL) and the memories (-5.3 mW) were not
traced. The memories follow their enables' propagated duties (``u_eig_b``
read in 54% of cycles in m6-trial-c and 16% in the derivative), which the
flags do not change, and with the test inputs held at 0 the memories of
the two derivative layouts read alike (36.0 and 36.2 mW).

The experiments used ``POWER_DEFAULT_ACTIVITY=1`` with a file of held pins,
run as in the ``make power-default`` recipe with ``POWER_ACTIVITY`` set to
the file and the breakdown after it (no drop run exists to compare them
with, and each total equals its own report). The flags and the mode inputs
were held by:

.. code-block:: none

   set_power_activity -pins [get_pins {u_mem_access.eig_valid_copy*/Q u_mem_access.mat_valid_copy*/Q}] -density 0 -duty 1
   set_power_activity -input_ports [get_ports {scan_en test_mode}] -density 0 -duty 0

The file of m6-trial-c's activities was written from its ``activity.tcl``
and was not kept. The cone, gate and duty figures of this section were
counted over each run's ``netlist.v``, ``instances.tsv`` and
``activity.tcl`` with a short script that was not kept.

For the drop check
------------------

The default activity is a stress case of the timer's making. In this block
it is mostly activity that enters through a test input that the mode holds
still, spread along the scan chains and multiplied in channel B's products
to densities that no logic reaches, and it moves with how synthesis maps
the products. The fall from 220.8 to 126.9 mW is therefore no power saving
(the workload rose), and the derivative's drop at the default activity
(0.638% / 0.681%) says less about its grid than the figure suggests. Scaled
by current, as a static drop is for the same spread of loads, 220.8 mW
would give about 1.1% / 1.2% on the released layout and 238.1 mW about
1.2% / 1.3%, still within the 3% limit. That is an estimate only, because
the share of channel B in the current, and with it where the current is
drawn, differs between the layouts. The check is left as it is.

Not run or not checked
----------------------

- The drop was not solved again. The totals rest on the released and trial
  layouts as built, and are compared with the drop runs of ir-feed-3.0,
  ir-feed-2.2 and m6-trial-c.
- That the activity propagation leaves out the mode's case analysis was
  seen in the timer's figures, not in its documentation.
- Why synthesis arranged channel B's products differently for the
  derivative was not traced, nor the Hermitian unit's and the memory
  enables' share of the fall.
- At the default activity the breakdown's register and memory tables are
  printed but mean little: enables change several times a cycle, and the
  timer gives duties to three places.
- No layout of the derivative without the flags other than m6-trial-c was
  measured.

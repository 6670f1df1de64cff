Release 2.1 (117f584)
=====================

Release 2.1 is commit 117f584: revision 2.1 of the block, with change C2 in
``rtl/`` (clock gates on registers that hold their value), placed and routed
again in release 2.0's outline and with release 2.0's pins. The commits
after it add this record, the README and the runs table. It was cloned with
``git clone --depth 1`` into an empty folder, with an empty build folder and
HOME, and these commands ran in turn on eight threads (run release-2.1):

.. code-block:: none

   make signoff SIGNOFF_ARGS=--record
   signoff run signoff/sar_checker.toml --release --out build/signoff_release
   make views-check
   make -j4 ir-feed
   make power-table POWER_RUN=release-2.1

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` (synthesis and layout to GDS,
       the sign-off command, the own checks, worst paths, an empty change
       through the ECO stage)
     - 21 min 48 s
     - SIGNOFF PASS, 30 checks passed (record not compared, renewed); every own check passes, the abstract check among them; the empty change left DEF, netlist, SPEF and GDS as they were; exit 0
   * - ``signoff run signoff/sar_checker.toml --release``
     - 9 min 43 s
     - SIGNOFF PASS, 31 checks passed, faults 12 of 12, record 18 of 18, goals 6 of 6 (power_mw 17.72 against 21.3)
   * - ``make views-check``
     - 2 min 43 s
     - LEF, Liberty at three corners (1,008 arcs each) and SDC pass; the layout and views equal ``eco/release_2.1.sha256`` in 16 files of 16; exit 0
   * - ``make -j4 ir-feed`` (run ir-feed-2.1)
     - 3 min 34 s
     - PASS; workload 0.531% / 0.375% with the flow's resistances, within the block's 1% share
   * - ``make power-table``
     - seconds
     - PASS, total 17.719 mW equal to ``power_mw``, groups within 0.1%

``signoff/pending`` was empty. ``--record`` renewed eight figures of
``runs/signoff.csv``: cell area, excepted and timed endpoints, hold and
setup slack, power, synthesis cells and wire length. The record run's DRC ran
the kit's extra rules as well (996 s); the release run left them out, as
the command does for a release of over 10,000 cells. The layout equals, file
for file, the one that runs signoff-2.1-pre and grt21-final built in other
folders. Mutants: 28 of 30 caught (18 set aside by rule and redrawn) and 20
of 20 in control logic. Coverage: 99.3% of lines and 99.1% of branches.
``rtl`` rests 440 of 13,324 compare points on random cycles.

Sign-off
--------

From the release run's log:

.. code-block:: none

   PASS  bench        15 of 15 items passed, 60 s
   PASS  slack        57 of 57 items passed, 69 s
   PASS  coverage     3 of 3 items passed, 116 s
   PASS  gatesim      24 of 24 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  routing      6 of 6 items passed, 217 s
   PASS  power        3 of 3 items passed, 226 s
   PASS  mutants      2 of 2 items passed, 250 s
   PASS  ir           2 of 2 items passed, 279 s
   PASS  lvs          11 of 11 items passed, 349 s
   PASS  drc          3 of 3 items passed, 379 s
   PASS  rtl          7 of 7 items passed, 394 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       12 of 12 items passed, 184 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sar_checker: 31 passed; not applicable: frozen, rebuilt, levels

Own checks, from ``make signoff``:

.. code-block:: none

   register fanout check: PASS
   stage fill: PASS
   outline check: PASS
   netlist_0: PASS
   netlist_1: PASS
   rtl_0: PASS
   rtl_1: PASS
   TM2.bR (5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um): PASS, 0 violations
   spare cell check: PASS
   spare reach check: PASS
   abstract check: PASS, 265 pins, 629 shapes
   clock insertion and skew: PASS
   routed stage fill (55% of 7.272 ns is 4.00 ns): PASS
   clock slew: PASS
   layout digest: 4 of 4 files equal build/flow/eco_empty.sha256

Against release 2.0
-------------------

Release 2.0's figures are from run release-2.0 (``runs/release_2.0.rst``).

Power on the workload, by group (typical corner, extracted parasitics, mW):

.. list-table::
   :header-rows: 1

   * - Group
     - 2.0
     - 2.1
   * - clock network
     - 6.253
     - 3.887
   * - registers
     - 9.160
     - 5.753
   * - combinational
     - 5.575
     - 5.403
   * - memories
     - 2.676
     - 2.676
   * - total (leakage included)
     - 23.664
     - 17.719

By unit (mW), as ``make power-table`` places the cells
(``runs/power_2.0.rst`` gives 2.0's table in full):

.. list-table::
   :header-rows: 1

   * - Unit
     - 2.0
     - 2.1
   * - input
     - 0.572
     - 0.578
   * - Hermitian
     - 0.193
     - 0.188
   * - channel A (with its memories)
     - 5.803
     - 4.487
   * - channel B (with its memories)
     - 7.360
     - 6.197
   * - comparator
     - 0.147
     - 0.144
   * - block sum
     - 1.301
     - 0.748
   * - AXI and registers
     - 1.477
     - 0.979
   * - sequencer
     - 0.673
     - 0.665
   * - clock tree outside the units
     - 6.135
     - 3.731
   * - total
     - 23.664
     - 17.719

The saving is 5.945 mW (25.1%), against the 2.37 mW that the budget of
21.3 mW asked for. The gated registers and their gates went from 4.384 to
1.030 mW (``doc/design_review.rst``, C2), and the free-running clock tree
lost most of their sinks. Combinational power fell by 0.17 mW with fewer
repair cells. The memories' power is the same, since the reads and writes
are the specification's.

Slack in ns, setup at slow and hold at fast, from the sign-off's ``slack``
check:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup 2.0
     - Setup 2.1
     - Hold 2.0
     - Hold 2.1
   * - func
     - +0.703
     - +0.503
     - +0.098
     - +0.091
   * - shift
     - +19.008
     - +18.910
     - +0.097
     - +0.091
   * - capture
     - +0.600
     - +0.503
     - +0.098
     - +0.091

The worst setup path of functional and capture mode runs in the Hermitian
unit's first stage (``u_hermitian.h_select0[0]`` to
``u_hermitian.h_s1_second[0][21]``); the worst hold is at ``u_mat_a1``'s
data input ``A_DIN[34]``. The capture-mode path from ``rst_n`` to
``s_axi_awready`` that was release 2.0's worst is no longer among the five
worst (``doc/integration.rst``, Resets).

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - clock insertion, skew at slow (own clock-tree-check)
     - 2.179 ns, 0.433 ns
     - 2.158 ns, 0.428 ns
   * - placed timing (ideal clocks)
     - +0.741 ns
     - +0.538 ns
   * - cells after synthesis
     - 29,770
     - 29,690
   * - placed instances, with spares and their tie cells
     - 40,988
     - 40,301
   * - cell area, spares included
     - 591,932 um2
     - 585,238 um2
   * - spare groups, farthest register
     - 83, 137.3 um
     - 87, 136.7 um
   * - wire length
     - 2.005 m
     - 2.034 m
   * - global-route overflow, first and incremental routes
     - 0, 0
     - 0, 0
   * - tightest area in the router's routability check
     - 107%
     - 109%
   * - static drop fed over the straps (sign-off ``ir``)
     - 0.148%
     - 0.093%
   * - drop at the stated feed, workload, flow resistances
     - 0.68% / 0.41%
     - 0.53% / 0.38%
   * - drop at the stated feed, default activity, flow resistances
     - 1.74% / 2.72%
     - 3.69% / 2.86%
   * - die, pins, straps, obstructions
     - -
     - equal to 2.0's (``make abstract-check``)

.. image:: routed_2.1.png

Not run or not checked
----------------------

- The trials of revision 2.1 were judged at global route and by the flow's
  timing; their detailed routes were not read (``runs/global_route_overflow.rst``).
- The default activity's drop at the stated feed is over 3% on ``VDD``
  with the flow's resistances; no limit covers it, and the README lists it.
- A mutant that holds one of the new clock gates open would survive; none
  was drawn.
- The Liberty views were not compared arc by arc with release 2.0's.

Release 2.2 (474e81e)
=====================

Release 2.2 is commit 474e81e: revision 2.2 of the block, revision 2.1's
RTL placed and routed again for a 150 MHz speed grade in release 2.0's
outline and with release 2.0's pins, and signed off on that one layout at
150 MHz (``signoff/sar_checker_150.toml``) and at the specification's
137.5 MHz (``signoff/sar_checker.toml``). The commits after it add this
record, the README and the runs table. It was cloned with ``git clone
--depth 1`` into an empty folder, with an empty build folder and HOME, and
these commands ran in turn on eight threads (run release-2.2):

.. code-block:: none

   make signoff SIGNOFF_ARGS=--record
   signoff run signoff/sar_checker_150.toml --release --out build/signoff_release_150
   signoff run signoff/sar_checker.toml --release --out build/signoff_release
   make views-check
   make -j4 ir-feed GRADE=150
   make -j4 ir-feed GRADE=137.5
   make power-table POWER_RUN=release-2.2 SIGNOFF_OUT=build/signoff/sar_checker_150
   make power-table POWER_RUN=release-2.2 SIGNOFF_OUT=build/signoff/sar_checker
   make memory-inputs
   make placed-copies

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` (synthesis and layout to GDS,
       the sign-off command for both configurations, the own checks at both
       grades, worst paths, an empty change through the ECO stage)
     - 38 min 10 s
     - SIGNOFF PASS for ``sar_checker_150`` and for ``sar_checker``, 30
       checks passed each (record not compared, renewed); every own check
       passes, the abstract check among them; the empty change left DEF,
       netlist, SPEF and GDS as they were; exit 0
   * - ``signoff run signoff/sar_checker_150.toml --release``
     - 9 min 32 s
     - SIGNOFF PASS, 31 checks passed, faults 12 of 12, record 18 of 18, goals 6 of 6 (power_mw 19.73 against 21.3)
   * - ``signoff run signoff/sar_checker.toml --release``
     - 9 min 22 s
     - SIGNOFF PASS, 31 checks passed, faults 12 of 12, record 18 of 18, goals 6 of 6 (power_mw 18.09 against 21.3)
   * - ``make views-check``
     - 5 min 22 s
     - LEF, Liberty at three corners (1,008 arcs each, timed at 6.666 and at 7.272 ns) and the SDC of five modes pass; the layout and views equal ``eco/release_2.2.sha256`` in 18 files of 18, all listed; exit 0
   * - ``make -j4 ir-feed GRADE=150`` and ``GRADE=137.5`` (run ir-feed-2.2)
     - 3 min 17 s and 3 min 11 s
     - PASS at both grades; workload 0.593% / 0.320% (150 MHz) and 0.544% / 0.293% (137.5 MHz), within the block's 1% share; default activity 2.612% / 2.691% (238.1 mW) and 2.395% / 2.467% (218.3 mW), within 3%
   * - ``make power-table``, each grade
     - seconds
     - PASS, totals 19.734 mW and 18.090 mW equal to ``power_mw``, groups within 0.1%

``signoff/pending`` was empty. ``--record`` renewed eight figures of the
137.5 MHz grade's rows of ``runs/signoff.csv`` (cell area, excepted and
timed endpoints, hold and setup slack, power, synthesis cells and wire
length) and wrote the 16 rows of the 150 MHz grade (``sar_checker_150``).
The record run's DRC ran the kit's extra rules as well; the release runs
left them out, as the command does for a release of over 10,000 cells. The
layout equals, file for file, the one that runs signoff-2.2-pre and
rebuild-2.2 built in other folders. ``make memory-inputs`` on the release
layout reads hold at the memories' inputs from 0.086 ns (``u_wlim``,
``A_DIN[62]``) to 0.140 ns at the fast corner, and input setup of 3.02 ns or
more at 6.666 ns; ``make placed-copies`` lists 89 copies made from placed
timing (60 in revision 2.1), as the slack bound of 15% of the period now
counts at 6.666 ns. Mutants: 28 of 30 caught (18 set aside
by rule and redrawn) and 20 of 20 in control logic, the same survivors at
both grades. Coverage: 99.3% of lines and 99.1% of branches. ``rtl`` rests
445 of 13,411 compare points on random cycles.

Sign-off
--------

From the release runs' logs, 150 MHz:

.. code-block:: none

   PASS  bench        15 of 15 items passed, 58 s
   PASS  slack        57 of 57 items passed, 68 s
   PASS  clocks       21 of 21 items passed, 122 s
   PASS  sdc          29 of 29 items passed, 123 s
   PASS  gatesim      24 of 24 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  power        3 of 3 items passed, 216 s
   PASS  mutants      2 of 2 items passed, 238 s
   PASS  ir           2 of 2 items passed, 258 s
   PASS  lvs          11 of 11 items passed, 318 s
   PASS  drc          3 of 3 items passed, 343 s
   PASS  rtl          7 of 7 items passed, 379 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       12 of 12 items passed, 188 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=19.734 period_ns=6.666 setup_slack_ns=0.15785 hold_slack_ns=0.083642 ...
   SIGNOFF PASS sar_checker_150: 31 passed; not applicable: frozen, rebuilt, levels

and 137.5 MHz:

.. code-block:: none

   PASS  bench        15 of 15 items passed, 53 s
   PASS  slack        57 of 57 items passed, 96 s
   PASS  clocks       21 of 21 items passed, 148 s
   PASS  sdc          29 of 29 items passed, 150 s
   PASS  gatesim      24 of 24 items passed, 202 s
   PASS  equiv        6 of 6 items passed, 209 s
   PASS  power        3 of 3 items passed, 223 s
   PASS  mutants      2 of 2 items passed, 240 s
   PASS  ir           2 of 2 items passed, 271 s
   PASS  lvs          11 of 11 items passed, 335 s
   PASS  drc          3 of 3 items passed, 347 s
   PASS  rtl          7 of 7 items passed, 385 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       12 of 12 items passed, 172 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=18.09 period_ns=7.272 setup_slack_ns=0.76385 hold_slack_ns=0.083642 ...
   SIGNOFF PASS sar_checker: 31 passed; not applicable: frozen, rebuilt, levels

Own checks, from ``make signoff``:

.. code-block:: none

   register fanout check: PASS
   placed worst slack 0.148 ns (ports), least allowed -0.333 ns
   stage fill at 6.666 ns: PASS
   placed worst slack 0.754 ns (ports), least allowed -0.364 ns
   stage fill at 7.272 ns: PASS
   netlist_0: PASS
   netlist_1: PASS
   rtl_0: PASS
   rtl_1: PASS
   outline check: PASS
   TM2.bR (5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um): PASS, 0 violations
   spare cell check: PASS
   abstract check: PASS, 265 pins, 629 shapes
   farthest register from a wholly free spare group: u_hermitian.h_s2_addr[2], 141.7 um along the routing axes (limit 150 um)
   spare reach check: PASS
   routed stage fill (55% of 6.666 ns is 3.67 ns): PASS
   routed stage fill (55% of 7.272 ns is 4.00 ns): PASS
   func     clk      all       insertion 2.196 ns, skew 0.491 ns, ok
   clock insertion and skew: PASS
   clock slew: PASS
   layout digest: 4 of 4 files equal build/flow/eco_empty.sha256

Slack by mode and grade
-----------------------

Setup at the slow corner and hold at the fast corner, in ns, from the
sign-off's ``slack`` check. Revision 2.1's figures are from run release-2.1
(137.5 MHz) and from run reading-150 (its layout timed at 6.666 ns).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup 2.1, 137.5 MHz
     - Setup 2.2, 137.5 MHz
     - Setup 2.1, 150 MHz
     - Setup 2.2, 150 MHz
     - Hold 2.1
     - Hold 2.2
   * - func
     - +0.503
     - +0.999
     - -0.103
     - +0.393
     - +0.091
     - +0.084
   * - shift
     - +18.910
     - +18.797
     - +18.910
     - +18.797
     - +0.091
     - +0.084
   * - capture
     - +0.503
     - +0.764
     - -0.103
     - +0.158
     - +0.091
     - +0.084

Hold does not depend on the grade, and shift runs at 40 ns in both. The
worst setup path of either grade is the capture-mode path from ``rst_n``
through the test-mode reset bypass to ``s_axi_wready``, whose cells have
0.866 ns at 150 MHz (one core period of ``set_max_delay`` less the 5.8 ns
output budget; ``doc/integration.rst``, Resets). The worst register paths
at 150 MHz, from ``make worst-paths``:

.. code-block:: none

   mode        slack  stage          path
   func_150    0.393  b_s1           u_chan_b.b_vec_i_copy[1][0][1]/Q -> u_chan_b.b_s1_im[0][28]/D
   func_150    0.417  b_s1           u_chan_b.b_vec_i_copy[1][0][1]/Q -> u_chan_b.b_s1_im[0][26]/D
   func_150    0.419  b_s1           u_chan_b.b_vec_i_copy[1][0][1]/Q -> u_chan_b.b_s1_im[0][27]/D
   func_150    0.429  b_s1           u_chan_b.b_vec_q_copy[0][0][1]/Q -> u_chan_b.b_s1_re[0][24]/D
   func_150    0.443  b_s1           u_chan_b.b_vec_q_copy[0][0][1]/Q -> u_chan_b.b_s1_re[0][22]/D
   hold (every mode, fast)
               0.084  u_wlim         scan_in[4] -> u_wlim.dout_q[2]/SCD
               0.086  memory input   u_mem_access.host_din[30]/Q -> u_wlim.u_macro/A_DIN[62]
               0.086  u_input        dm_fwd_q[6] -> u_input.beat_fwd_q[6]/D

The Hermitian unit's first stage, revision 2.1's worst path, is at +0.506
ns at 150 MHz after sizing. The stage fill on routed timing runs from
77.8% to 89.7% of 6.666 ns (``b_s1`` the fullest) and from 71.3% to 82.2%
of 7.272 ns.

Power by group
--------------

Workload power in mW, typical corner, extracted parasitics. The workload's
cycles are the same at both grades, so its power rises with the clock.

.. list-table::
   :header-rows: 1

   * - Group
     - 2.1, 137.5 MHz
     - 2.2, 137.5 MHz
     - 2.2, 150 MHz
   * - clock network
     - 3.887
     - 4.028
     - 4.394
   * - registers
     - 5.753
     - 5.773
     - 6.298
   * - combinational
     - 5.403
     - 5.612
     - 6.122
   * - memories
     - 2.676
     - 2.676
     - 2.920
   * - total (leakage included)
     - 17.719
     - 18.090
     - 19.734

Both grades stay within the chip's budget of 21.3 mW. At 137.5 MHz the
layout draws 0.37 mW more than revision 2.1: combinational power rises by
0.21 mW with the cells sized up for 6.666 ns, and the clock network by
0.14 mW with the larger tree.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
   * - clock insertion, skew at slow (own clock-tree-check)
     - 2.158 ns, 0.428 ns
     - 2.196 ns, 0.491 ns
   * - placed timing (ideal clocks)
     - +0.538 ns at 7.272 ns
     - +0.148 ns at 6.666 ns
   * - cells after synthesis
     - 29,690 (at 7.272 ns)
     - 30,041 (at 6.666 ns)
   * - placed instances, with spares and their tie cells
     - 40,301
     - 40,755
   * - cell area, spares included
     - 585,238 um2
     - 599,968 um2
   * - spare groups, farthest register
     - 87, 136.7 um
     - 92, 141.7 um
   * - wire length
     - 2.034 m
     - 2.036 m
   * - global-route overflow, first and incremental routes
     - 0, 0 (slack-blind, no repair)
     - 0, 0, 0, 0 (by slack, with repair)
   * - tightest area in the router's routability check
     - 109%
     - 107%
   * - static drop fed over the straps (sign-off ``ir``), 150 / 137.5 MHz
     - 0.093%
     - 0.113% / 0.104%
   * - drop at the stated feed, workload, flow resistances, 150 / 137.5 MHz
     - 0.53% / 0.38% (137.5 MHz)
     - 0.59% / 0.32%, 0.54% / 0.29%
   * - drop at the stated feed, default activity, flow resistances, 150 / 137.5 MHz
     - 3.69% / 2.86% (137.5 MHz)
     - 2.61% / 2.69%, 2.40% / 2.47%
   * - die, pins, straps, obstructions
     - equal to 2.0's
     - equal to 2.0's (``make abstract-check``)

The cell area grew by 14,730 um2 (2.5%): sizing at 6.666 ns gave 5,454 um2
(run flow150-2.1), and the repair at global route, which sizes up cells on
the router's pessimistic estimate, about 8,900 um2 more (run grt22-td,
``runs/speed_150.rst``). The copies and buffers of placement changed little.
The spare groups rose from 87 to 92 with the cells' spread. The margin of
the global route is recorded in ``runs/global_route_overflow.rst``
(Revision 2.2): trials one change away end one or two tracks over.

.. image:: routed_2.2.png

Not run or not checked
----------------------

- The trials of revision 2.2 were judged at global route, by the flow's
  timing and, for the rail trials, by the drop; of their detailed routes
  only the router's violation count was read (0 in each rail trial).
- The default activity's drop at the stated feed is within 3% with about
  0.3% to spare; the rail stacks that revision 2.1 left bare are still bare.
- A mutant that holds one of revision 2.1's clock gates open would survive;
  none was drawn.
- The Liberty views were compared with revision 2.1's by pins and arcs,
  not value by value; the top must time the block again with them.

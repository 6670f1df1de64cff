Release 2.3 (232d41c)
=====================

Release 2.3 is commit 232d41c: revision 2.3 of ``sar_checker``, revision
2.2's RTL placed and routed again in release 2.0's outline, pins and straps
with every rail via stack of the grid kept, the global route's estimate on
the fitted wire values and cells sized down after global routing where
slack allows, signed off at 150 MHz (``signoff/sar_checker_150.toml``) and
at the specification's 137.5 MHz (``signoff/sar_checker.toml``). The
derivative ``sar_checker_m6`` is release 3.0's and was judged again. The
commits after it add this record, the README, the runs table, the sign-off
rows and the pictures.

The run was started by ``scripts/release_run.sh 232d41c release-2.3`` with
no process of an earlier run alive: it checked the recorded process groups
and found no ``signoff run`` process. It fetched the commit at depth 1 into
a new folder, linked ``build/`` to a new empty folder, set an empty HOME,
and ran these steps in turn on eight threads (run release-2.3):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` (synthesis and layout to GDS of
       both levels, the sign-off command for the three configurations, the
       own checks of both levels, worst paths, an empty change through the
       ECO stage of each level)
     - 59 min 20 s
     - SIGNOFF PASS for ``sar_checker_150``, ``sar_checker`` and
       ``sar_checker_m6``, 29 checks each (record renewed, not compared);
       every own check of both levels passes; each empty change left DEF,
       netlist, SPEF and GDS as they were; exit 0
   * - ``signoff run signoff/sar_checker_150.toml --release``, with
       ``sar_checker.toml`` and ``sar_checker_m6.toml`` beside it
     - 22 min 2 s, 22 min 2 s and 14 min 40 s
     - SIGNOFF PASS each, 30 checks; faults 12 of 12, 12 of 12 and 13 of 13;
       record 18 of 18 each; goals 6 of 6 (power_mw 19.25, 17.647 and 20.09
       against 21.3)
   * - ``make views-check`` for each level
     - 3 min 59 s and 2 min 21 s
     - LEF, Liberty at three corners (1,008 arcs each, timed at 6.666 and at
       7.272 ns) and the SDC of five modes pass; ``sar_checker``'s layout and
       views equal ``eco/release_2.3.sha256`` in 18 of 18 files, the
       derivative's ``eco/release_3.0_m6.sha256`` in 16 of 16
   * - ``make abstract-check`` for each level
     - seconds
     - PASS, 265 pins and 629 shapes equal to release 2.0's; 265 pins and
       617 shapes equal to the derivative's own base
   * - ``make -j4 ir-feed GRADE=150``, ``GRADE=137.5`` and
       ``LEVEL=sar_checker_m6``
     - 2 min 56 s, 3 min 14 s and 3 min 17 s
     - PASS each (table in section Supply; derivative as in release 3.0)
   * - ``make power-table`` for the three configurations
     - seconds
     - PASS, totals equal to ``power_mw``, groups within 0.1%
   * - ``make route-margin``
     - seconds
     - the design will route; the tightest area asks for 104%
   * - ``make grt-correlation GRADE=150``
     - seconds
     - estimate +0.030 ns against +0.176 ns extracted, 8,058 endpoints
   * - ``make -f Makefile.flow route-pictures``
     - seconds
     - the pictures below

``signoff/pending`` was empty. ``--record`` renewed the rows of both
``sar_checker`` grades in ``runs/signoff.csv`` and left the derivative's as
they were. The layout equals, file for file, the one that the candidate run
rebuild-2.3 built from commit aec515b (``eco/release_2.3.sha256``, 18 of 18
files), and the derivative's equals release 3.0's
(``eco/release_3.0_m6.sha256``, 16 of 16).

Sign-off
--------

From the release runs' logs, 150 MHz:

.. code-block:: none

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  antenna      1 of 1 items passed, 96 s
   PASS  grid         7 of 7 items passed, 201 s
   PASS  crossings    7 of 7 items passed, 215 s
   PASS  bench        15 of 15 items passed, 217 s
   PASS  placement    3 of 3 items passed, 262 s
   PASS  macros       11 of 11 items passed, 290 s
   PASS  electrical   28 of 28 items passed, 304 s
   PASS  parasitics   3 of 3 items passed, 305 s
   PASS  corners      15 of 15 items passed, 306 s
   PASS  slack        57 of 57 items passed, 306 s
   PASS  coverage     3 of 3 items passed, 307 s
   PASS  routing      6 of 6 items passed, 462 s
   PASS  exceptions   3 of 3 items passed, 504 s
   PASS  constrained  26 of 26 items passed, 504 s
   PASS  clocks       21 of 21 items passed, 504 s
   PASS  sdc          29 of 29 items passed, 504 s
   PASS  equiv        6 of 6 items passed, 538 s
   PASS  gatesim      24 of 24 items passed, 547 s
   PASS  power        3 of 3 items passed, 589 s
   PASS  mutants      2 of 2 items passed, 610 s
   PASS  ir           2 of 2 items passed, 651 s
   PASS  lvs          11 of 11 items passed, 684 s
   PASS  drc          3 of 3 items passed, 723 s
   PASS  rtl          7 of 7 items passed, 1142 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       12 of 12 items passed, 175 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=19.25 period_ns=6.666 setup_slack_ns=0.15951 hold_slack_ns=0.072007 ...
   SIGNOFF PASS sar_checker_150: 30 passed; not applicable: lock, frozen, rebuilt, levels

137.5 MHz:

.. code-block:: none

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  antenna      1 of 1 items passed, 98 s
   PASS  placement    3 of 3 items passed, 101 s
   PASS  grid         7 of 7 items passed, 203 s
   PASS  parasitics   3 of 3 items passed, 231 s
   PASS  electrical   28 of 28 items passed, 232 s
   PASS  slack        57 of 57 items passed, 234 s
   PASS  corners      15 of 15 items passed, 235 s
   PASS  crossings    7 of 7 items passed, 241 s
   PASS  bench        15 of 15 items passed, 278 s
   PASS  coverage     3 of 3 items passed, 315 s
   PASS  macros       11 of 11 items passed, 436 s
   PASS  exceptions   3 of 3 items passed, 440 s
   PASS  constrained  26 of 26 items passed, 440 s
   PASS  routing      6 of 6 items passed, 440 s
   PASS  clocks       21 of 21 items passed, 445 s
   PASS  sdc          29 of 29 items passed, 446 s
   PASS  equiv        6 of 6 items passed, 490 s
   PASS  power        3 of 3 items passed, 550 s
   PASS  gatesim      24 of 24 items passed, 556 s
   PASS  mutants      2 of 2 items passed, 624 s
   PASS  ir           2 of 2 items passed, 638 s
   PASS  lvs          11 of 11 items passed, 678 s
   PASS  drc          3 of 3 items passed, 725 s
   PASS  rtl          7 of 7 items passed, 1152 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       12 of 12 items passed, 164 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=17.647 period_ns=7.272 setup_slack_ns=0.76551 hold_slack_ns=0.072007 ...
   SIGNOFF PASS sar_checker: 30 passed; not applicable: lock, frozen, rebuilt, levels

and the derivative:

.. code-block:: none

   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 31 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  antenna      1 of 1 items passed, 87 s
   PASS  parasitics   3 of 3 items passed, 149 s
   PASS  electrical   28 of 28 items passed, 150 s
   PASS  grid         7 of 7 items passed, 150 s
   PASS  slack        57 of 57 items passed, 151 s
   PASS  corners      15 of 15 items passed, 151 s
   PASS  crossings    7 of 7 items passed, 229 s
   PASS  bench        15 of 15 items passed, 301 s
   PASS  macros       11 of 11 items passed, 313 s
   PASS  exceptions   3 of 3 items passed, 370 s
   PASS  clocks       21 of 21 items passed, 371 s
   PASS  constrained  26 of 26 items passed, 371 s
   PASS  coverage     3 of 3 items passed, 373 s
   PASS  sdc          29 of 29 items passed, 380 s
   PASS  equiv        6 of 6 items passed, 403 s
   PASS  routing      6 of 6 items passed, 488 s
   PASS  gatesim      24 of 24 items passed, 525 s
   PASS  power        3 of 3 items passed, 553 s
   PASS  mutants      2 of 2 items passed, 587 s
   PASS  ir           2 of 2 items passed, 626 s
   PASS  lvs          11 of 11 items passed, 672 s
   PASS  rtl          7 of 7 items passed, 710 s
   PASS  drc          3 of 3 items passed, 721 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 154 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=20.09 period_ns=7.272 setup_slack_ns=0.12094 hold_slack_ns=0.097844 ...
   SIGNOFF PASS sar_checker_m6: 30 passed; not applicable: lock, frozen, rebuilt, levels

Own checks of ``sar_checker``, from ``make signoff``:

.. code-block:: none

   register fanout check: PASS
   placed worst slack 0.152 ns (ports), least allowed -0.333 ns
   stage fill at 6.666 ns: PASS
   placed worst slack 0.758 ns (ports), least allowed -0.364 ns
   stage fill at 7.272 ns: PASS
   netlist_0: PASS
   netlist_1: PASS
   rtl_0: PASS
   rtl_1: PASS
   chain 0: length 453, 1812 bits compared, 0 mismatches, 0 unknown
   chain 1: length 453, 1812 bits compared, 0 mismatches, 0 unknown
   chain 2: length 453, 1812 bits compared, 0 mismatches, 0 unknown
   chain 3: length 453, 1812 bits compared, 0 mismatches, 0 unknown
   chain 4: length 453, 1812 bits compared, 0 mismatches, 0 unknown
   chain 5: length 452, 1812 bits compared, 0 mismatches, 0 unknown
   chain 6: length 452, 1812 bits compared, 0 mismatches, 0 unknown
   chain 7: length 452, 1812 bits compared, 0 mismatches, 0 unknown
   outline check: PASS
   TM2.bR (5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um): PASS, 0 violations
   spare cell check: PASS
   abstract check: PASS, 265 pins, 629 shapes
   farthest register from a wholly free spare group: u_eig_b0.dout_q[0], 143.2 um along the routing axes (limit 150 um)
   spare reach check: PASS
   rail stacks check: PASS
   routed stage fill (55% of 6.666 ns is 3.67 ns): PASS
   routed stage fill (55% of 7.272 ns is 4.00 ns): PASS
   func     clk      all       insertion 2.185 ns, skew 0.485 ns, ok
   clock insertion and skew: PASS
   clock slew: PASS
   memory pins: PASS
   layout digest: 4 of 4 files equal /work/release/release-2.3/build/flow/eco_empty.sha256

Slack by mode and grade
-----------------------

Setup at the slow corner and hold at the fast corner, in ns, from the
sign-off's ``slack`` check (revision 2.2: run release-2.2).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup 2.2, 137.5 MHz
     - Setup 2.3, 137.5 MHz
     - Setup 2.2, 150 MHz
     - Setup 2.3, 150 MHz
     - Hold 2.2
     - Hold 2.3
   * - func
     - +0.999
     - +0.782
     - +0.393
     - +0.176
     - +0.084
     - +0.072
   * - shift
     - +18.797
     - +19.010
     - +18.797
     - +19.010
     - +0.084
     - +0.072
   * - capture
     - +0.764
     - +0.766
     - +0.158
     - +0.160
     - +0.084
     - +0.072

The worst setup path of either grade is still the capture-mode path from
``rst_n`` through the test-mode reset bypass to ``s_axi_wready``. The worst
register paths now end in the Hermitian unit's first stage, where the power
recovery at global route sized cells down while 0.1 ns of setup slack stayed
on the estimate. At 150 MHz, from ``make worst-paths``:

.. code-block:: none

   mode        slack  stage          path
   func_150    0.176  u_hermitian    u_hermitian.h_select1[4]/Q -> u_hermitian.h_s1_second[1][25]/D
   func_150    0.178  u_hermitian    u_hermitian.h_select1[4]/Q -> u_hermitian.h_s1_second[1][24]/D
   func_150    0.184  u_hermitian    u_hermitian.h_select1[4]/Q -> u_hermitian.h_s1_second[1][23]/D
   func_150    0.204  u_hermitian    u_hermitian.h_select0[5]/Q -> u_hermitian.h_s1_first[0][19]/D
   func_150    0.213  u_hermitian    u_hermitian.h_select1[3]/Q -> u_hermitian.h_s1_first[1][24]/D

The stage fill on routed timing runs from 82.9% to 92.5% of 6.666 ns
(``h_s1`` the fullest) and from 75.9% to 84.8% of 7.272 ns. The worst hold is at
``scan_in[1]`` into ``u_prod0.dout_q[24]``; the memories' inputs hold by
0.098 ns (``u_prod1`` ``A_DIN[1]``, ``u_wlim`` ``A_DIN[29]``) to 0.153 ns by memory at the fast corner (own memory-pins-check).

Global route and area
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2
     - 2.3
   * - wire values of the global-route estimate
     - the platform's
     - fitted to extraction (``flow/global_route_rc.tcl``)
   * - estimate against extraction, 150 MHz functional, worst slack
     - -0.310 ns against +0.393 ns
     - +0.030 ns against +0.176 ns
   * - cells resized by the repair at global route
     - 3,272 (3,119 up), and 898 by its design-rule repair
     - 1,402 (278 up, 1,124 down), and 158 by its design-rule repair
   * - cells resized by the power recovery at global route
     - none
     - 1,864 (89 up, 1,775 down), 0.5% of the design's area
   * - overflow, first and incremental routes
     - 0; 0, 0, 0
     - 0; 0, 0, 0 and the recovery's route
   * - tightest area in the router's routability check
     - 107%
     - 104%, two gcell edges short of tracks, in the middle gap
   * - wire length
     - 2.036 m
     - 2.097 m
   * - cells after synthesis
     - 30,041
     - 30,041
   * - placed instances, with spares and their tie cells
     - 40,755
     - 40,741
   * - cell area, spares included
     - 599,968 um2
     - 587,319 um2
   * - spare groups, farthest register
     - 92, 141.7 um
     - 88, 143.2 um

The cell area fell by 12,649 um2. Against revision 2.2 without the repair
at global route (run grt22-td, 591,080 um2), the looser placement that every
rail stack needs (density 0.52, funnels and keep-outs) gave r23-X
593,220 um2, and the power recovery took 5,901 um2 of that back. The trials
and the margin are in ``runs/global_route_overflow.rst`` (Revision 2.3);
the margin is about one track, since trials one step away in density ended
one to seven tracks over. The estimate against extraction and the run that
judged the repair at global route are in ``runs/grt_correlation.rst``
(Revision 2.3).

Power by group
--------------

Workload power in mW, typical corner, extracted parasitics (``make
power-table``; revision 2.2: run release-2.2).

.. list-table::
   :header-rows: 1

   * - Group
     - 2.2, 137.5 MHz
     - 2.3, 137.5 MHz
     - 2.2, 150 MHz
     - 2.3, 150 MHz
   * - clock network
     - 4.028
     - 3.912
     - 4.394
     - 4.268
   * - registers
     - 5.773
     - 5.750
     - 6.298
     - 6.272
   * - combinational
     - 5.612
     - 5.308
     - 6.122
     - 5.790
   * - memories
     - 2.676
     - 2.676
     - 2.920
     - 2.920
   * - total (leakage included)
     - 18.090
     - 17.647
     - 19.734
     - 19.250

The saving at 150 MHz is 0.484 mW: 0.332 mW in combinational cells, which
the repair no longer sizes up and the recovery sizes down, 0.126 mW in the
clock network and 0.026 mW in the registers; the memories draw the same.

Supply
------

Every crossing of a rail with a strap of its net carries a stack two cuts
wide: ``make rail-stacks-check`` counts 4,826 on ``VDD`` and 4,836 on
``VSS`` (revision 2.2: 4,341 and 4,346, 1,026 bare). The drop at the
stated TopMetal2 feed, flow resistances, ``VDD`` / ``VSS``:

.. list-table::
   :header-rows: 1

   * - Run
     - 2.2, 137.5 MHz
     - 2.3, 137.5 MHz
     - 2.2, 150 MHz
     - 2.3, 150 MHz
   * - workload
     - 0.544% / 0.293%
     - 0.087% / 0.160%
     - 0.593% / 0.320%
     - 0.095% / 0.174%
   * - default activity
     - 2.395% / 2.467%
     - 1.495% / 0.879% (194.7 mW)
     - 2.612% / 2.691%
     - 1.624% / 0.959% (212.3 mW)

At 150 MHz the default activity's margin to 3% grew from 0.39% / 0.31% to
1.38% / 2.04%. The sign-off's ``ir`` check, fed over every strap, reads
0.071% at 150 MHz and 0.065% at 137.5 MHz (2.2: 0.113% and 0.104%).

Clock insertion and skew at the slow corner with the macro pins (own
clock-tree-check) are 2.185 ns and 0.485 ns (2.2: 2.196 ns and 0.491 ns).

.. image:: routed_2.3.png

.. image:: congestion_2.3.png

Not run or not checked
----------------------

- The trials of revision 2.3 were judged at global route; of their
  detailed routes only the router's violation count was read (0 in each).
- The Liberty views were compared with revision 2.2's by pins and arcs,
  not value by value; the top must time the block again with them.
- The derivative's figures are release 3.0's; its layout and views equal
  that release's, and its sign-off was repeated, not its trials.

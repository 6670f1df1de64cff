Release 2.4 (e0722ff)
=====================

Release 2.4 is commit e0722ff: revision 2.4 of ``sar_checker`` and revision
3.1 of the derivative ``sar_checker_m6``. Both take change C4, in which each
write-mask half select is held twice for each half of each host-written
memory, so that no register drives more than 32 loads with the next
register's scan data pin counted (requirement 8; design review R64). The
fanout check now counts that pin (commit 882bcc7), and failed on both
levels' earlier layouts (``runs/register_copies.rst``). The copy stage parts
a register's loads at 31, less the gates that stay with it, splits an
inverter that alone carries more, and in the stacked floorplan stands the
outer memories' mask copies at their channels' ends by the die edge.
``sar_checker`` keeps release 2.0's die, pins and straps and is signed off
at 150 MHz (``signoff/sar_checker_150.toml``) and 137.5 MHz
(``signoff/sar_checker.toml``); the derivative keeps release 3.0's die,
core and pins and places at 0.49 (``signoff/sar_checker_m6.toml``). The
commits after it list the open items in ``signoff/pending`` and add this
record, the README, the runs table, the sign-off rows, the pictures and the
closing documents.

The run was started by ``scripts/release_run.sh e0722ff release-2.4`` with
no process of an earlier run alive. It fetched the commit at depth 1 into a
new folder, linked ``build/`` to a new empty folder, set an empty HOME, and
ran these steps in turn on eight threads (run release-2.4):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` (synthesis and layout to GDS of
       both levels, the sign-off command for the three configurations, the
       own checks of both levels, worst paths, an empty change through the
       ECO stage of each level)
     - 2 h 18 min
     - SIGNOFF PASS for ``sar_checker_150``, ``sar_checker`` and
       ``sar_checker_m6``, 29 checks each (record renewed, not compared);
       every own check of both levels passes but ``sar_checker``'s spare
       reach; each empty change left DEF, netlist, SPEF and GDS as they were;
       exit 2
   * - ``signoff run signoff/sar_checker_150.toml --release``, with
       ``sar_checker.toml`` and ``sar_checker_m6.toml`` beside it
     - 35 min 8 s, 34 min 52 s and 34 min 14 s
     - SIGNOFF PASS each, 30 checks; faults 12 of 12, 12 of 12 and 13 of 13;
       record 18 of 18 each; goals 6 of 6 (power_mw 19.43, 17.81 and 19.83
       against 21.3)
   * - ``make views-check`` for each level
     - 8 min 15 s and 3 min 54 s
     - LEF, Liberty at three corners (1,008 arcs each, timed at 6.666 and at
       7.272 ns) and the SDC of five modes pass; ``sar_checker``'s layout and
       views equal ``eco/release_2.4.sha256`` in 18 of 18 files, the
       derivative's ``eco/release_3.1_m6.sha256`` in 16 of 16
   * - ``make abstract-check`` for each level
     - seconds
     - PASS, 265 pins and 629 shapes equal to release 2.0's; 265 pins and
       617 shapes equal to release 3.0's
   * - ``make -j4 ir-feed GRADE=150``, ``GRADE=137.5`` and
       ``LEVEL=sar_checker_m6``
     - 4 min 33 s, 6 min 0 s and 5 min 0 s
     - PASS each (section Supply)
   * - ``make power-table`` for the three configurations
     - seconds
     - PASS, totals equal to ``power_mw``, groups within 0.1%
   * - ``make route-margin``
     - seconds
     - the design will route; the tightest area asks for 107%, one gcell
       edge lacks tracks
   * - ``make grt-correlation GRADE=150``
     - seconds
     - estimate +0.020 ns against +0.146 ns extracted, 8,208 endpoints
   * - ``make -f Makefile.flow route-pictures``
     - seconds
     - the pictures below

The run's last line is ``done: status 1``, from the first step alone. The
steps ran with the three ``--release`` runs side by side, which is why each
took longer than in run release-2.3.

``make signoff`` exited 2 (a failed target) for one reason: the spare-reach check of
``sar_checker`` failed, two registers standing 154.4 and 150.5 um from a
wholly free spare group (limit 150 um). Every other own check of both levels
passed, and the sign-off command gave SIGNOFF PASS for all three
configurations. ``signoff/pending`` was empty at e0722ff. The commit after
it (58cc793) lists the spare reach, the global route's overflow and the
cell area in ``signoff/pending``, and from there ``make signoff`` runs the
spare-reach check apart and reports it as open. That commit changes no
layout file, and no run repeated ``make signoff`` on it.

Sign-off
--------

From ``make signoff``, 150 MHz:

.. code-block:: none

   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  placement    3 of 3 items passed, 47 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  antenna      1 of 1 items passed, 90 s
   PASS  bench        15 of 15 items passed, 124 s
   PASS  grid         7 of 7 items passed, 141 s
   PASS  crossings    7 of 7 items passed, 168 s
   PASS  parasitics   3 of 3 items passed, 190 s
   PASS  electrical   28 of 28 items passed, 192 s
   PASS  macros       11 of 11 items passed, 197 s
   PASS  slack        57 of 57 items passed, 198 s
   PASS  corners      15 of 15 items passed, 202 s
   PASS  coverage     3 of 3 items passed, 205 s
   PASS  exceptions   3 of 3 items passed, 354 s
   PASS  constrained  26 of 26 items passed, 355 s
   PASS  clocks       21 of 21 items passed, 355 s
   PASS  sdc          29 of 29 items passed, 358 s
   PASS  gatesim      24 of 24 items passed, 490 s
   PASS  mutants      2 of 2 items passed, 526 s
   PASS  equiv        6 of 6 items passed, 536 s
   PASS  routing      6 of 6 items passed, 548 s
   PASS  power        3 of 3 items passed, 566 s
   PASS  ir           2 of 2 items passed, 658 s
   PASS  rtl          7 of 7 items passed, 798 s
   PASS  lvs          11 of 11 items passed, 901 s
   PASS  drc          3 of 3 items passed, 2414 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       11 of 11 items passed, 236 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=19.428 period_ns=6.666 setup_slack_ns=0.14582 hold_slack_ns=0.098612 ...
   SIGNOFF PASS sar_checker_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

137.5 MHz:

.. code-block:: none

   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  antenna      1 of 1 items passed, 85 s
   PASS  placement    3 of 3 items passed, 89 s
   PASS  grid         7 of 7 items passed, 113 s
   PASS  bench        15 of 15 items passed, 116 s
   PASS  crossings    7 of 7 items passed, 143 s
   PASS  parasitics   3 of 3 items passed, 160 s
   PASS  electrical   28 of 28 items passed, 162 s
   PASS  slack        57 of 57 items passed, 166 s
   PASS  corners      15 of 15 items passed, 169 s
   PASS  macros       11 of 11 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 180 s
   PASS  exceptions   3 of 3 items passed, 319 s
   PASS  constrained  26 of 26 items passed, 320 s
   PASS  clocks       21 of 21 items passed, 320 s
   PASS  sdc          29 of 29 items passed, 324 s
   PASS  gatesim      24 of 24 items passed, 426 s
   PASS  equiv        6 of 6 items passed, 429 s
   PASS  mutants      2 of 2 items passed, 473 s
   PASS  power        3 of 3 items passed, 484 s
   PASS  routing      6 of 6 items passed, 486 s
   PASS  ir           2 of 2 items passed, 571 s
   PASS  rtl          7 of 7 items passed, 738 s
   PASS  lvs          11 of 11 items passed, 809 s
   PASS  drc          3 of 3 items passed, 2287 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       11 of 11 items passed, 219 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=17.81 period_ns=7.272 setup_slack_ns=0.75182 hold_slack_ns=0.098612 ...
   SIGNOFF PASS sar_checker: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

and the derivative:

.. code-block:: none

   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 37 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  antenna      1 of 1 items passed, 76 s
   PASS  bench        15 of 15 items passed, 110 s
   PASS  crossings    7 of 7 items passed, 126 s
   PASS  macros       11 of 11 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  parasitics   3 of 3 items passed, 171 s
   PASS  electrical   28 of 28 items passed, 174 s
   PASS  slack        57 of 57 items passed, 178 s
   PASS  corners      15 of 15 items passed, 179 s
   PASS  exceptions   3 of 3 items passed, 285 s
   PASS  constrained  26 of 26 items passed, 286 s
   PASS  clocks       21 of 21 items passed, 286 s
   PASS  sdc          29 of 29 items passed, 319 s
   PASS  gatesim      24 of 24 items passed, 431 s
   PASS  equiv        6 of 6 items passed, 444 s
   PASS  mutants      2 of 2 items passed, 470 s
   PASS  power        3 of 3 items passed, 488 s
   PASS  routing      6 of 6 items passed, 497 s
   PASS  ir           2 of 2 items passed, 564 s
   PASS  rtl          7 of 7 items passed, 706 s
   PASS  lvs          11 of 11 items passed, 764 s
   PASS  drc          3 of 3 items passed, 2023 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       12 of 12 items passed, 221 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=19.83 period_ns=7.272 setup_slack_ns=0.14324 hold_slack_ns=0.099444 ...
   SIGNOFF PASS sar_checker_m6: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Own checks of ``sar_checker``, from ``make signoff``:

.. code-block:: none

   Registers over 32 loads: 0 of 3784
   Copies farther than 150 um from their loads without a reason: 0
   register fanout check: PASS
   placed worst slack 0.150 ns (ports), least allowed -0.333 ns
   stage fill at 6.666 ns: PASS
   placed worst slack 0.756 ns (ports), least allowed -0.364 ns
   stage fill at 7.272 ns: PASS
   netlist_0: PASS  netlist_1: PASS  rtl_0: PASS  rtl_1: PASS
   3696 of 3696 scan flip-flops on the chains (8 chains of 462, 1 lockup latch)
   outline check: PASS
   TM2.bR (5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um): PASS, 0 violations
   spare cell check: PASS
   farthest register from a wholly free spare group: u_eig_b1.dout_q\[0\]$_DFF_P_, 154.4 um along the routing axes (limit 150 um)
   beyond reach: u_eig_b1          1 registers, x 896 to 896 um, y 924 to 924 um, farthest 154.4 um
   beyond reach: u_input           1 registers, x 269 to 269 um, y 455 to 455 um, farthest 150.5 um
   spare reach check: FAIL
   abstract check: PASS, 265 pins, 629 shapes
   VDD        4826    4826        0            0
   VSS        4836    4836        0            0
   rail stacks check: PASS
   routed stage fill (55% of 6.666 ns is 3.67 ns): PASS
   routed stage fill (55% of 7.272 ns is 4.00 ns): PASS
   func     clk      all       insertion 2.177 ns, skew 0.457 ns, ok
   clock insertion and skew: PASS
   clock slew: PASS
   memory pins: PASS (hold 0.099 to 0.139 ns; 512 of 512 read-data nets on two pins)
   layout digest: 4 of 4 files equal .../build/flow/eco_empty.sha256

and of the derivative:

.. code-block:: none

   Registers over 32 loads: 0 of 3525
   register fanout check: PASS
   placed worst slack -0.034 ns (u_eig_b), least allowed -0.364 ns
   stage fill at 7.272 ns: PASS
   outline check: PASS
   3440 of 3440 scan flip-flops on the chains (8 chains of 430, 1 lockup latch)
   farthest register from a wholly free spare group: u_mat_a.dout_q\[32\]$_DFF_P_, 139.0 um along the routing axes (limit 150 um)
   spare reach check: PASS
   abstract check: PASS, 265 pins, 617 shapes
   VDD        4653    4653        0            0
   VSS        4664    4664        0            0
   rail stacks check: PASS
   func     clk      all       insertion 2.185 ns, skew 0.472 ns, ok
   clock insertion and skew: PASS
   routed stage fill (55% of 7.272 ns is 4.00 ns): PASS
   memory pins: PASS (hold 0.099 to 0.114 ns; 384 of 384 read-data nets on two pins)
   layout digest: 4 of 4 files equal .../build/flow_m6/eco_empty.sha256

The spare-reach failure is the only error of the target (``make[2]: ***
[scripts/checks.mk:146: spare-reach] Error 1``); both levels' other own
checks and the empty changes passed.

Figures against revision 2.3
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 2.3 (release-2.3)
     - Revision 2.4 (release-2.4)
   * - Registers over 32 loads, scan data pin counted
     - 10 of 3,709 (33 loads each)
     - 0 of 3,784
   * - Setup at 150 MHz, worst mode
     - +0.160 ns (capture, ``rst_n`` to ``s_axi_wready``)
     - +0.146 ns (functional and capture, ``u_hermitian.h_select1[2]`` to
       ``h_s1_first[1][21]``); ``rst_n`` to ``s_axi_wready`` +0.159 ns
   * - Setup at 137.5 MHz
     - +0.766 ns
     - +0.752 ns
   * - Hold, fast corner
     - +0.072 ns
     - +0.099 ns
   * - Power, 150 / 137.5 MHz
     - 19.25 / 17.647 mW
     - 19.43 / 17.81 mW
   * - Cell area with the spares
     - 587,319 um2
     - 593,545 um2 (goal 592,000, missed)
   * - Cells, synthesis / placed
     - 30,041 / 40,741
     - 29,943 / 41,057 (the sign-off's counts)
   * - Copies added by the copy stage
     - 109
     - 174, and one inverter split
   * - Clock insertion / skew
     - 2.185 / 0.485 ns
     - 2.177 / 0.457 ns
   * - Wire
     - 2.097 m
     - 2.140 m
   * - Global route, first; later routes
     - 0; 0, 0, 0
     - 6; 2, 2, 2 (missed)
   * - Spare reach
     - 143.2 um
     - 154.4 um (missed)

The derivative's revision 3.1 against release 3.0: setup +0.143 ns (3.0:
+0.121 ns), the ``u_mat_a`` read path in every mode; hold +0.099 ns (3.0:
+0.098); power 19.83 mW (3.0: 20.09); cell area 558,467 um2 (3.0: 563,313);
38,371 placed cells; every global route at 0; spare reach 139.0 um; the
abstract equal to release 3.0's.

Supply
------

The drop at the top level's stated TopMetal2 feed (``make ir-feed``), with
the flow's resistances:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Workload, VDD / VSS
     - Default activity, VDD / VSS
   * - ``sar_checker``, 150 MHz
     - 0.185% / 0.156% (19.30 mW)
     - 2.155% / 1.722% (239.6 mW)
   * - ``sar_checker``, 137.5 MHz
     - 0.169% / 0.143% (17.69 mW)
     - 1.975% / 1.579% (219.8 mW)
   * - ``sar_checker_m6``
     - 0.121% / 0.092% (19.73 mW)
     - 1.409% / 0.712% (128.9 mW)

Revision 2.3 read 0.095% / 0.174% and 1.624% / 0.959% (212 mW) at 150 MHz.
The default activity of revision 2.4 propagates to 240 mW, and its drop
stays within 3%. The sign-off's own drop, fed over every strap, is 0.075%
at 150 MHz, 0.069% at 137.5 MHz and 0.094% for the derivative.

Estimate and routability
------------------------

``make grt-correlation GRADE=150`` pairs the global-route estimate with the
extraction at 8,208 ``clk`` endpoints: estimate WNS +0.020 ns, extracted
+0.146 ns; the difference has mean -0.001, median +0.002 and stdev 0.075 ns.
``make route-margin`` reads 107% at the tightest area, 878.4, 964.8 to
907.2, 993.6 um in the middle gap, with one gcell edge short of tracks
(revision 2.3: 104%, two edges).

Pictures
--------

``runs/routed_2.4.png`` is the routed layout and ``runs/congestion_2.4.png``
the congestion map of the layout after the tree, from this run;
``runs/routed_m6_3.1.png`` is the derivative's routed layout, from the build
whose files equal this run's (``eco/release_3.1_m6.sha256``).

Not run or not checked
----------------------

- ``make signoff`` was not repeated on 58cc793, which lists the open items;
  that commit changes no layout file, and the spare-reach check's own run
  on the same layout reads the same figures and reports it as open.
- The route-pictures step draws ``sar_checker`` only; the derivative's
  picture comes from the build of the same files.
- No simulation of ``rst_n`` pulses of 4 to 6 cycles was run for the
  reset's new minimum.

Revision 2.1 at 150 MHz
=======================

The 150 MHz grade runs ``clk`` at 6.666 ns and ``axi_clk`` at 13.332 ns,
with the uncertainty (0.22 ns setup, 0.05 ns hold), derates and port budgets
of the 137.5 MHz grade. Before anything was changed, two layouts were timed at
that period: the routed layout of release 2.1 as released (run reading-150),
and the 2.1 flow run again with the clock at 6.666 ns and nothing else
changed (run flow150-2.1: ``constraints/flow.sdc`` at 6.666 ns, and the
register copies' slack bound at 15% of that period). Each session read one
layout in one mode at one corner as ``scripts/routed_timing.tcl`` does,
with ``constraints/func_150.sdc`` or ``capture_150.sdc``, propagated clocks
and the sign-off's extracted parasitics (slow for setup, fast for hold), and
listed the worst path to each endpoint. Endpoints are grouped by unit (the
top-level instance) and by stage, a stage register carrying its stage in its
name (``a_s1``, ``b_s4``, ``h_s1``), read-data capture being every
``dout_q`` register, and scan and reset pins counting apart.

Release 2.1 at 6.666 ns
-----------------------

Thirteen endpoints fail setup, all in two first stages, and none fails hold.
The worst path is the one that was worst at release and has lost exactly the
0.606 ns that the period lost (+0.503 ns at 7.272 ns, -0.103 ns at
6.666 ns). The functional and capture modes fail the same endpoints.

.. code-block:: none

   r21_func_slow      setup endpoints  8894  worst  -0.103 ns  failing   13  tns   -0.500 ns
   r21_capture_slow   setup endpoints  8891  worst  -0.103 ns  failing   13  tns   -0.500 ns
   r21_func_fast      hold  endpoints  8889  worst   0.091 ns  failing    0  tns    0.000 ns

By unit, seven endpoints fail in ``u_hermitian`` (TNS -0.360 ns) and six in
``u_chan_b`` (-0.141 ns). By stage:

=========  =========  =======  ========  ========  ==================================================
Stage      Endpoints  Failing  TNS (ns)  WNS (ns)  Worst path
=========  =========  =======  ========  ========  ==================================================
h_s1       111        7        -0.360    -0.103    ``h_select0[0]`` to ``h_s1_second[0][21]``
b_s1       130        6        -0.141    -0.037    ``u_eig_b0.dout_q[44]`` to ``b_s1_im[1][26]``
b_s4       40         0        0         +0.021    ``b_s3_eigen[1]`` to ``b_s4_prod[30]``
a_s1       131        0        0         +0.061    ``u_mat_a0.dout_q[32]`` to ``a_s1_prod[2][23]``
c_s2       9          0        0         +0.170    ``c_s1_larger[17]`` to ``c_s2_cause[1]``
b_s2       104        0        0         +0.229    ``b_s1_first_copy[2]`` to ``b_s2_proj_im[14]``
a_s2       71         0        0         +0.301    ``a_s1_first_copy[0]`` to ``a_s2_result[15]``
capture    512        0        0         +0.790    ``u_eig_b1.u_macro/A_DOUT[25]`` to ``dout_q[25]``
ports      261        0        0         +1.138    ``bs_ready`` to ``u_bsum_unit.queue_count[2]``
all        8894       13       -0.500    -0.103
=========  =========  =======  ========  ========  ==================================================

.. code-block:: none

   h_s1  data 6.137 ns, depth 33 (7 buffers), launch sdfrbpq_2 0.42, wire max 0.007 total 0.032, skew +0.061,
         setup 0.350; slowest and4_1 0.37, and4_1 0.32, buf_1 0.30
   b_s1  data 6.036 ns, depth 30 (9 buffers), launch sdfrbpq_1 0.35, wire max 0.022 total 0.083, skew +0.100,
         setup 0.345; slowest buf_1 0.35, buf_1 0.32, xnor2_1 0.28

Both failing stages are long because of their logic, not their wires. The
``h_s1`` path is the eight-way operand select on ``h_select0`` followed by a
13 by 13 bit product, 33 cells deep with 0.032 ns of wire in all, and its
slowest cells are single-strength ``and4_1`` gates. The ``b_s1`` path
starts at the read-data capture of ``u_eig_b0`` and is 30 cells deep, nine
of them buffers, the slowest two ``buf_1``. The clock costs little (the
launch is 0.061 ns and 0.100 ns later than the capture). Repair at 7.272 ns
stopped once these paths met that period, so the weak cells stayed.

One more path is tight in the capture mode: ``rst_n`` through the test-mode
reset bypass to ``s_axi_wready``, at +0.005 ns. The reset input is bounded
by ``set_max_delay`` of one core period, and ``s_axi_wready`` keeps its
5.8 ns output budget, so 0.866 ns is left for five cells, 0.30 ns of them in
a ``buf_1`` output buffer.

Stage fill and the stage check
------------------------------

The stage fill is the path (arrival less launch clock arrival, plus setup)
as a share of 6.666 ns, in the functional mode at the slow corner. Every
stage is far above the 55% floor, so at 150 MHz the rule is decided by
slack alone.

=====  ==========  ========  =========  ============  ============  =============
Stage  2.1 path    2.1 fill  2.1 slack  flow150 path  flow150 fill  flow150 slack
=====  ==========  ========  =========  ============  ============  =============
a_s1   6.214       93.2%     +0.061     5.982         89.7%         +0.373
a_s2   6.046       90.7%     +0.301     5.669         85.0%         +0.601
b_s1   6.398       96.0%     -0.037     6.014         90.2%         +0.344
b_s2   6.082       91.2%     +0.229     5.569         83.5%         +0.728
b_s3   5.868       88.0%     +0.479     5.476         82.1%         +0.861
b_s4   6.354       95.3%     +0.021     5.709         85.6%         +0.666
b_s5   5.824       87.4%     +0.516     5.350         80.3%         +0.928
c_s1   5.809       87.1%     +0.548     5.569         83.5%         +0.785
c_s2   6.238       93.6%     +0.170     5.716         85.7%         +0.587
h_s1   6.488       97.3%     -0.103     6.065         91.0%         +0.291
h_s2   5.949       89.2%     +0.387     5.399         81.0%         +0.973
=====  ==========  ========  =========  ============  ============  =============

The project's stage check grouped stages by the names ``a_s``, ``b_s`` and
``c_s`` and so left the Hermitian unit's two stages out, ``h_s1`` among
them. It now judges ``h_s1`` and ``h_s2`` as well, at placement and after
routing (commit decefbd).

Memory paths
------------

Every read path is set by the macro: clock to ``A_DOUT`` takes 5.45 ns at
the slow corner in each of the eight macros, the capture register sits at
the pin, and the macro's clock arrives 0.12 ns to 0.30 ns before the
capture register's. What is left, 0.79 ns to 0.97 ns, is the read slack,
so the read paths alone would hold the block to about 5.9 ns. The inputs
have at least 2.2 ns of setup slack, and hold at the fast corner is at
least +0.091 ns. All slacks in ns:

=========  =======  =======  =====  =======  =======  ========
Macro      Address  Data in  Read   Address  Data in  Read
           setup    setup    setup  hold     hold     flow150
=========  =======  =======  =====  =======  =======  ========
u_bsum     4.313    2.204    0.797  0.113    0.098    0.803
u_eig_b0   2.565    3.798    0.932  0.236    0.120    0.970
u_eig_b1   4.405    4.435    0.790  0.106    0.107    0.860
u_mat_a0   3.564    3.958    0.936  0.203    0.117    0.962
u_mat_a1   4.818    4.353    0.797  0.096    0.091    0.809
u_prod0    4.311    5.187    0.884  0.120    0.103    0.857
u_prod1    4.370    5.306    0.890  0.108    0.103    0.793
u_wlim     3.907    4.985    0.874  0.124    0.107    0.864
=========  =======  =======  =====  =======  =======  ========

Ports
-----

Worst setup slack by port group, slow corner, in ns. The ``s_axi_*`` groups
are on ``axi_clk`` (75 MHz), the others on ``clk`` (150 MHz).

==========  ===  ========  ===========  ============  ===============
Group       Dir  2.1 func  2.1 capture  flow150 func  flow150 capture
==========  ===  ========  ===========  ============  ===============
dm_*        in   1.976     1.976        1.871         1.871
axi_clk_en  in   2.048     2.048        2.174         2.174
trip        out  2.262     no path      2.018         no path
bs_ready    in   1.138     1.138        1.251         1.251
bs_*        out  1.571     1.571        1.607         1.607
s_axi_*     in   5.017     5.017        4.959         4.959
s_axi_*     out  5.631     0.005        5.902         0.163
scan_*      in   2.668     2.668        2.474         2.474
scan_out    out  2.485     2.485        2.250         2.250
==========  ===  ========  ===========  ============  ===============

In the capture mode ``trip`` has no timed path, since the trip register is
set from ``rst_n`` and its data is held by test mode. The worst hold slack at
a port is +0.111 ns on release 2.1 (``dm_fwd_i[3]``).

Plan
----

Each group's cause is logic depth with weak cells on paths that repair at
7.272 ns had no reason to touch, and none is a wire, a memory or a clock
problem. The estimates below were made from the paths before any trial.

* Sizing and buffering of the ``h_s1`` and ``b_s1`` cones: 0.15 ns to
  0.25 ns on the released layout; a layout repaired at 6.666 ns should
  recover about 0.4 ns, four times the worst shortfall. First choice, since
  it needs no change to the clock, the floorplan or the RTL.
* Useful skew: about 0.10 ns later capture clock on the ``h_s1`` and
  ``b_s1`` registers, which ``h_s2`` (+0.387 ns) and ``b_s2`` (+0.229 ns)
  can give. The ``h_s1`` registers sit behind a clock gate, so the delay
  would go in the gated branch. Held back unless sizing falls short.
* ``rst_n`` to ``s_axi_wready`` in capture mode: about 0.15 ns from a
  ``buf_4`` in place of the ``buf_1`` output buffer.
* Pipeline rebalancing: not needed for these margins. Moving the ``h_s1``
  operand select into the cycle before would free about 1 ns but changes
  the RTL.

Result: the flow at 6.666 ns
----------------------------

The 2.1 flow with the clock at 6.666 ns (run flow150-2.1) closes the grade
by sizing and buffering alone. Synthesis at 6.666 ns gives 30,049 cells
(29,690 at 7.272 ns), with an estimated WNS of -0.962 ns before any repair.
At global placement, before repair, only three ``a_s1`` endpoints fail by
0.040 ns, all from ``u_prod0.dout_q[22]``, a single-strength register
driving 0.134 pF. After that every stage of the flow meets the period,
except the global route's estimate, which reads about 0.6 ns pessimistic
here as in earlier revisions:

===============================  ========  ========  =======  ========================
Stage                            WNS (ns)  TNS (ns)  Failing  Source
===============================  ========  ========  =======  ========================
Global placement, before repair  -0.040    -0.075    3        reading-150, func_150
Placement after repair           +0.148    0         0        ``3_place_stages.rpt``
Clock tree                       +0.137    0         0        ``4_cts_timing.rpt``
Global route                     -0.625    -47.672   147      ``5_1_grt_timing.rpt``
Detailed route                   +0.156    0         0        ``5_2_route_timing.rpt``
Routed, sign-off parasitics      +0.163    0         0        sign-off ``slack``
===============================  ========  ========  =======  ========================

The failing count at global route is this reading's, timed from the
router's guides with more than a thousand pins unrouted in them, so it is
an estimate. The worst routed path at 150 MHz is the capture-mode
``rst_n`` to ``s_axi_wready`` path at +0.163 ns (``buf_8`` output buffer),
and the worst functional path is ``h_s1`` at +0.291 ns. At 137.5 MHz the same
layout gives +0.769 ns. The sign-off's timing, power and ir checks on that
build gave setup +0.163 ns, hold +0.082 ns and 19.45 mW at 150 MHz.
Cell area rose from 585,238 um2 to 590,692 um2 (+0.9%), from the sizing.
No RTL change was needed, so there is no change C3, and neither useful skew
nor the hand-made ``buf_4`` was tried.

Global route and repair with timing
-----------------------------------

Revision 2.1 routed slack-blind and skipped the repair at global route,
because that repair resized thousands of cells on the router's pessimistic
estimates and reopened one or two tracks of overflow. At 150 MHz both were
turned back on and judged by run (``runs.csv``, grt22-*), each a full flow
at 6.666 ns followed by the sign-off's timing and power at 150 MHz:

================  ==================  ===============  ========  ========  ========  =============
Run               Global route        Overflow first   Setup     Hold      Power     Cell area
                                      / incremental    (ns)      (ns)      (mW)      (um2)
================  ==================  ===============  ========  ========  ========  =============
flow150-2.1       slack-blind, no     0 / 0            +0.163    +0.082    19.448    590,692
                  repair
grt22-td          slack-weighted, no  0 / 0            +0.161    +0.083    19.469    591,080
                  repair
grt22-td-repair   slack-weighted,     0 / 0            +0.158    +0.084    19.734    599,967
                  repair
grt22-margin      as above, repair    0 / 2 tracks     not run   not run   not run   594,951
                  margin -0.3 ns
================  ==================  ===============  ========  ========  ========  =============

The router and the repair can see timing again: the global route stays at
0 overflow on its first and incremental routes with both. The repair at
global route reads 112 failing endpoints on the router's estimate (WNS
-0.310 ns) and resizes 3,272 cells, 3,119 of them up, most on paths that
meet once extracted, so it adds 8,887 um2 and 0.27 mW against grt22-td for
no sign-off slack. A negative setup margin at global route (grt22-margin,
-0.3 ns, the estimate's known pessimism) still resized 2,587 cells and left
2 tracks of overflow on the incremental route, and was dropped. The layout
keeps slack-weighted routing with the repair (grt22-td-repair), as the
router and the repair should see the period that they close, and carries
its cost in area and power within the budgets.

What was not checked
--------------------

* The shift mode and the typical corner were not timed in this reading.
* The global placement estimate used this reading's wire model, not the
  flow's, so its three failing endpoints differ from the flow's two.
* On the routed flow150-2.1 layout this reading's worst hold is +0.061 ns
  (``scan_in[0]`` into ``u_prod0.dout_q[0]``), where the sign-off reports
  +0.082 ns; the difference was not traced.
* The memories' BIST pins have no timed path in either mode and are not
  listed.

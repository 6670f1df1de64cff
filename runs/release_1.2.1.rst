Release 1.2.1 (6f2cbd0)
=======================

Release 1.2.1 is commit 6f2cbd0: the release 1.2 layout, built from the
frozen release 1.1 design in the checkout and change C1's patches in
``eco/``, and judged against an ECO synthesis (``runs/eco_equivalence_1.2.1.rst``).
The commits after it add records and documentation only. It was cloned with
``git clone --depth 1`` into an empty folder (a shallow clone, no history),
with an empty build folder and HOME, and four commands ran in turn on eight
threads (run release-1.2.1):

.. code-block:: none

   make signoff SIGNOFF_ARGS=--record
   signoff run signoff/sar_checker.toml --release --out build/signoff_release_base
   signoff run signoff/sar_checker_rev2.toml --release --out build/signoff_release_rev2
   make views-check

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` (both levels from the
       checkout: the frozen design to GDS, checked against release 1.1's
       checksums, the change on it, the patched copy and its benches, the
       ECO synthesis; the sign-off command on both configurations; the own
       checks of both layouts; worst paths; the equivalence check of
       ``tools/``; spare reach)
     - 40 min 40 s
     - frozen design SIGNOFF PASS, 30 checks passed; release 1.2 SIGNOFF
       PASS, 31 checks passed; every own check passes but the spare reach,
       which is open; exit 0
   * - ``signoff run signoff/sar_checker.toml --release``
     - 9 min 23 s
     - SIGNOFF PASS, 31 checks passed, faults 11 of 11, record 18 of 18
   * - ``signoff run signoff/sar_checker_rev2.toml --release``
     - 14 min 32 s
     - SIGNOFF PASS, 32 checks passed, faults 13 of 13, record 18 of 18
   * - ``make views-check``
     - 2 min 1 s
     - LEF, Liberty at three corners and SDC of three modes pass; the layout and views equal release 1.2's in 16 files of 16; exit 0

The frozen design's layout matched ``eco/release_1.1.sha256`` (``3_place.def``,
``6_final.def``, ``6_final.odb``, ``6_final.spef`` and ``6_final.v``), so the
change was made on the release 1.1 layout itself. ``--record`` wrote one new
figure into ``runs/signoff.csv``: ``synth_cells`` of release 1.2 is 29,794,
the ECO synthesis, where release 1.2's fresh synthesis had 29,766. The
frozen design's rows were unchanged.

Sign-off of release 1.2
-----------------------

.. code-block:: none

   PASS  frozen       5 of 5 items passed, 189 s
   PASS  equiv        6 of 6 items passed, 236 s
   PASS  gatesim      24 of 24 items passed, 254 s
   PASS  mutants      2 of 2 items passed, 260 s
   PASS  lvs          11 of 11 items passed, 414 s
   PASS  rtl          7 of 7 items passed, 462 s
           note: not a full proof: 441 of 13225 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 919 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       11 of 11 items passed, 87 s
           note: 2 faults are planted only at a release
   figures: ... synth_cells=29794 ... setup_slack_ns=0.54108 ...
   SIGNOFF PASS sar_checker-rev2: 31 passed; not applicable: rebuilt, levels, record

``equiv`` compared the patched layout with the ECO synthesis and decided
every register; ``rtl`` compared the ECO synthesis with the patched copy's
RTL. ``frozen`` compared the patched layout with the frozen design's DEF:
base layers, pins, pin order, outline and clock tree unchanged, 0 cells
added, removed, resized or moved. The sign-off of the frozen design
(``signoff/sar_checker.toml``) passed every check as in release 1.1, its
placed register copies and faults included.

The own checks of ``make signoff`` on release 1.2's layout; the checks that
also ran on the frozen design's layout printed the same lines there:

.. code-block:: none

   netlist_0: PASS
   netlist_1: PASS
   rtl_0: PASS
   rtl_1: PASS
   TopMetal2 check self-test: PASS
   outline check: PASS
   TM2.bR (5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um): PASS, 0 violations
   spare cell check: PASS
   routed stage fill (55% of 7.272 ns is 4.00 ns): PASS
   clock insertion and skew: PASS
   clock slew: PASS
   equivalence: RTL against the single netlist exit 0, single netlist against the layout exit 0
   FAIL 1212 registers have no wholly free spare group within 150 um (first u_axi.abort$_DFFE_PP0P_, ...)
   spare reach check: FAIL
   spare-reach: OPEN (signoff/pending)

The register fanout and stage fill checks read the placement, which both
levels share, and ran once (PASS). The scan shift simulation passed all
eight chains on both layouts (442 or 443 flip-flops, 1,772 bits compared
in each, no mismatch, nothing unknown). ``make eco-bench`` passed in the
run: the copy's model check, its cases against a fresh generator run (19
files), its sign-off bench (lock, design, bench, coverage, mutants) and its
fault bench. The equivalence check of ``tools/`` answered EQUIVALENT on the
ECO synthesis and on the patched layout (both jobs), each against the
patched RTL.

Release runs
------------

.. code-block:: none

   signoff run signoff/sar_checker.toml --release
   PASS  faults       11 of 11 items passed, 166 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sar_checker: 31 passed; not applicable: frozen, rebuilt, levels

   signoff run signoff/sar_checker_rev2.toml --release
   PASS  frozen       5 of 5 items passed, 143 s
   PASS  gatesim      24 of 24 items passed, 190 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  lvs          11 of 11 items passed, 308 s
   PASS  drc          3 of 3 items passed, 329 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 379 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       13 of 13 items passed, 489 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sar_checker-rev2: 32 passed; not applicable: rebuilt, levels

The release run of release 1.2 planted all thirteen faults, the change
file's two among them: with the refusal's error response left unwired the
gate simulation of the patched netlist failed, and with a buffer added
``make release-eco`` stopped on the script's cell count ("so it is no
longer metal-only"). Its DRC left out the kit's extra rules, as the command
does for a release of this size; the ``make signoff`` run before it ran
them and passed (919 s).

Worst paths
-----------

``make worst-paths`` on release 1.2's layout, with the sign-off's
parasitics; the same as release 1.2's record:

.. code-block:: none

   mode        slack  stage          path
   func        0.615  b_s1           u_chan_b.b_vec_q_copy[0][1][1]$_DFF_P_/Q -> u_chan_b.b_s1_re[1][27]$_DFF_P_/D
   func        0.633  b_s1           u_chan_b.b_vec_q_copy[0][1][1]$_DFF_P_/Q -> u_chan_b.b_s1_re[1][24]$_DFF_P_/D
   func        0.657  u_hermitian    u_hermitian.h_select0[0]$_DFF_P_/Q -> u_hermitian.h_s1_second[0][25]$_DFF_P_/D
   shift      18.962  u_axi          scan_lockup_0/Q -> u_axi.host_wdata[25]$_DFFE_PP_/SCD
   capture     0.615  b_s1           u_chan_b.b_vec_q_copy[0][1][1]$_DFF_P_/Q -> u_chan_b.b_s1_re[1][27]$_DFF_P_/D

   mode        slack  stage          path
   func        0.095  memory input   u_mem_access.host_din[30]$_DFF_PP0_/Q -> u_mat_a1.u_macro/A_DIN[30]
   func        0.097  memory input   u_hermitian.h_s2_low[9]$_DFF_P_/Q -> u_prod1.u_macro/A_DIN[9]
   shift       0.087  u_axi          s_axi_awaddr[14] -> u_axi.host_addr[12]$_DFFE_PP_/D

The capture-mode output path ``rst_n`` to ``s_axi_wready`` (+0.541 ns), the
sign-off's worst setup figure, is a port path, which this table of
register paths does not list.

Same layout as release 1.2
--------------------------

``make views-check`` compared the layout and the views with
``eco/release_1.2.sha256``, the files that the clean build of release 1.2
(run release-1.2) wrote:

.. code-block:: none

   results/ihp-sg13g2/sar_checker/eco_rev2/6_final.def: OK
   results/ihp-sg13g2/sar_checker/eco_rev2/6_final.odb: OK
   results/ihp-sg13g2/sar_checker/eco_rev2/6_final.v: OK
   results/ihp-sg13g2/sar_checker/eco_rev2/6_final.spef: OK
   results/ihp-sg13g2/sar_checker/eco_rev2/6_final.gds: OK
   views/sar_checker.gds: OK
   views/sar_checker.v: OK
   views/sar_checker.spef: OK
   views/sar_checker.lef: OK
   views/sar_checker_pins.txt: OK
   views/sar_checker_slow.lib: OK
   views/sar_checker_typ.lib: OK
   views/sar_checker_fast.lib: OK
   views/sar_checker_func.sdc: OK
   views/sar_checker_shift.sdc: OK
   views/sar_checker_capture.sdc: OK
   layout digest: 16 of 16 files equal eco/release_1.2.sha256

The GDS files are compared without the dates in their library and
structure headers (BGNLIB, BGNSTR), which each write stamps. In the working
tree of e722c0f these dates were the only bytes in which the rebuilt GDS
differed from release 1.2's (271 structure headers and the library
header); every other record was equal. No mask changes.

Making the patches
------------------

The four patches were written with ``git diff`` between release 1.1
(3c9f8ee) and release 1.2 (eb168df) for ``rtl/``, ``model/``, ``tb/`` with
``design.json``, and ``tests/cases/``. The copy that ``make eco-copy``
makes equals release 1.2's files but for the paths that the copy's design
file and benches name. A patch that no longer applies stops make; with
one line of ``rtl/reg_file.sv`` edited in a clone:

.. code-block:: none

   python3 scripts/eco_copy.py build/eco_rev2 eco/rev2_rtl.patch eco/rev2_model.patch eco/rev2_tb.patch eco/rev2_cases.patch
   eco copy: eco/rev2_rtl.patch no longer applies to the frozen design:
   1 out of 2 hunks FAILED
   eco copy: the files that it patches have changed; make the patch again against them
   make: *** [Makefile.flow:140: eco-copy] Error 1

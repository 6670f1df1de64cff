Register copies from placed timing (signoff-int1, signoff-6c60bf1)
==================================================================

In release 1.0 every register copy came from the RTL, and placement left
some far from their loads. The fanout check's record of the release layout
read ``u_mem_access.write_half_copy[0][0]`` 753 um from the centroid of its
loads, ``u_regs.run_start_copy1`` 556 um and ``u_chan_b.b_vec_q_copy`` bits
up to 257 um. The stage that now places the copies from placed timing is
``flow/register_copies.tcl``, described in ``doc/floorplan.rst`` (section
Register copies).

First version: loads parted among the RTL copies
-------------------------------------------------

The first version of the stage (commit 2962857) parted the loads of each
group of equal RTL copies by location among its copies, as many as 32 to a
copy, and moved each copy onto its part. The fanout check passed, and the
farthest copy stood 202 um from its loads. The full sign-off of that layout
with the spare cells (run signoff-int1, commit 532487e) failed in ``rtl``:

.. code-block:: none

   FAIL  rtl          5 of 6 items passed, 571 s
           fail registers: 342 of 3407 registers' next states differ from the RTL: u_bsum_unit.addend[0], ...
           note: 278 registers of the RTL have no partner: u_chan_b.b_vec_i_copy[0][24], ...
   SIGNOFF FAIL sar_checker (not signed off): 29 passed; failed: rtl, record

The registers that differ lie behind the re-parted groups: the Hermitian
unit's first stage behind ``h_invert_copy`` and ``h_swap_copy``, the block
sum's addend behind ``take_b_copy``, the input unit's timers behind
``run_start_copy``. Copies without a common start state are different
registers to the check, and a load that passed from one RTL copy to another
reads a register that the RTL does not connect to it. The equivalence check
of ``tools/`` gave no answer on the same netlist:

.. code-block:: none

   diagnosis: registers without partner (none found): candidate scan_lockup_0, candidate u_hermitian.h_swap_copy[0]$_DFF_P__placed1, ...
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Fix
---

Each RTL copy now keeps the loads that the RTL gives it and moves onto their
weighted centroid (commit d47fc18). New copies are made for timing or for
the load limit, and take a part of one register's loads, which both
sign-off checks pair as clones. On the next layout (run signoff-int2) the
sign-off's ``rtl`` and ``equiv`` checks passed (7 of 7 and 6 of 6 items).
The equivalence check of ``tools/`` still names the added copies "registers
without partner", so CI judges the placed netlist with the sign-off's
``equiv`` (``make placed-equivalence``) and ``tools/README.rst`` records the
limit.

Release 1.1 layout
------------------

``make signoff SIGNOFF_ARGS=--record`` on the flow of commit 6c60bf1 (run
signoff-6c60bf1). The stage moved 218 registers and added 36 copies:

.. code-block:: none

   Copies: 218 copies of the RTL placed on their loads, 36 copies added, 98 buffers taken out.

``make fanout`` on the placed layout:

.. code-block:: none

   groups copies    before after_max distance_max  cause        set
        1      6       146        27          9.2  load count   u_bsum_unit.flush_a_copy
        1     10       320        32        189.2  load count   u_mem_access.write_half_copy
        1      3        63        31         11.3  load count   u_regs.run_start_copy
       26     52      4-18        11         30.2  timing       u_chan_b.b_vec_q_copy
        3      6        25        24         31.6  placed timing u_comparator.c_s1_larger_placed
       19     66      5-27         3        125.9  placed timing u_input.g_slot.slot_placed
   Registers over 32 loads: 0 of 3587
   FAR  u_mem_access.write_half_copy[2][0]      189.2 um: its loads are write-mask pins of an outer memory, ...
   Copies farther than 150 um from their loads without a reason: 0
   register fanout check: PASS

.. list-table:: Farthest copy of each set named by the review (um from the centroid of its loads)
   :header-rows: 1

   * - Copy
     - Release 1.0
     - Release 1.1
   * - ``u_mem_access.write_half_copy[0][0]``
     - 753
     - 180
   * - ``u_regs.run_start_copy1``
     - 556
     - 11
   * - ``u_chan_b.b_vec_q_copy`` (farthest bit)
     - 257
     - 30

The copies made from placed timing are listed with their figures in
``runs/exit_criteria.rst`` (section 4). On the same layout the sign-off's
worst functional setup path is +0.615 ns (``u_chan_b.b_vec_q_copy[0][1][1]``
to ``u_chan_b.b_s1_re[1][27]``), against +0.486 ns in release 1.0.

Not checked: the stage's slack before and after is read on the global
placement, before repair; the final column of ``make placed-copies`` is
after repair and legalization, and so also holds the repair's work.

Revisions 2.4 and 3.1: the scan data pin counted
-------------------------------------------------

Until revision 2.4 the fanout check set aside the scan data pin and the
lockup latch's D, which requirement 8 does not. Every chained register
drives one of them. The check (``scripts/check_fanout.py``, commit 882bcc7)
now counts every load pin but clock, scan enable and reset, and takes a
copy's distance to its functional loads alone. On the placed layouts of
commit b68d3bf (revision 2.3 and release 3.0's derivative, rebuilt in an
empty folder) it fails:

.. code-block:: none

   sar_checker:     Registers over 32 loads: 10 of 3709
                    OVER u_mem_access.write_half_copy[0..4][0..1]    33
   sar_checker_m6:  Registers over 32 loads: 6 of 3538
                    OVER u_mem_access.write_half_copy[0..2][0..1]    33

Each half select drove the 32 mask pins of one half of its memory and its
successor's scan data pin. The RTL now holds it twice for each half (commit
4e3c024), 16 mask pins a copy. The copy stage parts a register's loads at
31, less any gate that feeds its output back to its D, and splits an
inverter that alone carries more (commit 0d21c56): revision 2.4's
``u_regs.run_start_copy2`` had 32 loads behind one inverter, which the
stage could not part, and 33 with its chain.

``make fanout`` on the placed layouts of run release-2.4:

.. code-block:: none

   sar_checker (revision 2.4)
   groups copies    before after_max distance_max  cause        set
        1     20       340        17        820.4  load count   u_mem_access.write_half_copy
        1      4        67        24         17.7  load count   u_regs.run_start_copy u_regs.run_start_copy_placed
       25    334      7-58         6        167.3  placed timing u_input.g_slot.slot_placed
   Registers over 32 loads: 0 of 3784
   Copies farther than 150 um from their loads without a reason: 0
   register fanout check: PASS

   sar_checker_m6 (revision 3.1)
        1     12       204        17        138.1  load count   u_mem_access.write_half_copy
        1      3        66        32         11.9  load count   u_regs.run_start_copy
   Registers over 32 loads: 0 of 3525
   Copies farther than 150 um from their loads without a reason: 0
   register fanout check: PASS

The outer memories' mask copies of ``sar_checker`` stand at their channels'
ends by the die edge, 263 to 820 um from their loads, so that their wires
stay out of the middle gap (``doc/floorplan.rst``, Register copies). The
figures before and after of every copy are in each level's
``fanout_copies.csv`` and ``3_place_copies_final.tsv``.

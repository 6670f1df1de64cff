Equivalence of the release 1.2 layout (release 1.2.1)
=====================================================

Release 1.2's sign-off compared the patched layout with a fresh synthesis
of the patched RTL, and the prover of ``equiv`` left 42 registers
undecided: bits 5 to 25 of ``u_hermitian.h_s1_first[1]`` and
``h_s1_second[1]``, lane 1's two 13 x 13 products, whose RTL change C1 does
not touch (``runs/release_1.2.rst``). Three syntheses had been tried (plain,
with release 1.1's operator choices, and with the two re-keyed operators
carried over); all three varied only the operator choices and left the same
42 undecided (run equiv-rev2-synthesis). Two attempts of another kind
followed.

Why the products map differently
--------------------------------

The stage files of the two syntheses (``synthesize -stages``) were compared
cone by cone for the 52 register bits of lane 1's products, by structural
hash from the register outputs and by random simulation.

- From ``read`` to ``sums`` the cones are the same in both runs: 1524 cells
  each (882 ``$and``, 614 ``$not``, 26 ``$xor``, 2 ``$mul``), and both
  ``$mul`` cells take the same operands. Only the net numbers move, by 18.
- At ``cells``, where the products are expanded into gates, lane 1 recodes
  the other operand. Release 1.1 Booth-recodes the left operand,
  ``comp_i[select1[5:3]]``; the patched synthesis recodes the right operand,
  the swap multiplexer, as lane 0 does in both runs. The 13 operand bits
  that release 1.1 reads through one to three cells are read through eight
  to twelve, and the reverse. No full adder of release 1.1's lane-1 tree
  (71 in ``h_s1_first[1]``) has its function in the patched netlist; in the
  final netlists 6 of 1,890 cells of those cones are shared. Lane 0 stays
  the same (5,072 of 5,079 cells shared at ``mapped``).
- The operator choice entries of lane 1 change key and form with it: in
  release 1.1 ``h_s1_first[1]`` has form 0 with untimed outputs and
  operand B arriving at 1715.6 ps; in the patched synthesis both lane-1
  products take form 10 with B at 1741.7 ps, as lane 0 has.
- The trigger is the new read of ``trip_cause`` in the register file. Of
  the RTL variants synthesized while C1 was written, every one that reads
  ``trip_cause`` flips lane 1 (six variants and C1), and the three that do
  not read it keep release 1.1's recoding, whatever their shift in net
  numbers. The most likely path, not proved, is that the new connection
  from the comparator moves the synthesis estimate of lane 1's B operand
  (1715.6 to 1741.7 ps), and the product builder then recodes the other
  operand. The choice file does not hold which operand is recoded, so
  ``-like`` can't keep it, and writing the product as ``right * left``
  gives a byte-identical netlist, since the operand order is normalized.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed, and why
     - ``equiv`` on the release 1.2 layout
     - Netlist (cells, area, estimated worst slack)
   * - E1 (run eco-synth-E1)
     - ``-like`` with the lane-1 entries re-keyed and their A and B
       arrival groups swapped, in case the recoded operand followed the
       entry's operand order
     - 3,548 proved, the same 42 undecided, 633 s
     - 29,766 cells, 423,876 um2, -1.079 ns
   * - A3 (run eco-synth-A3)
     - the four stage-1 products of the Hermitian unit instantiated as
       release 1.1's cells (3,765 cells cut from its netlist into a
       generated module), the rest synthesized from the patched RTL with
       release 1.1's choices
     - 3,590 of 3,590 proved, 25 s
     - 29,849 cells, 424,423 um2, -1.116 ns
   * - ECO synthesis (runs eco-synth-try and release-1.2.1)
     - release 1.1's synthesis, in which the cones in front of the 7
       registers that C1 changes are replaced by those of a synthesis of
       the patched RTL (``scripts/eco_netlist.py``); every other cell
       stays as release 1.1 mapped it
     - 6 of 6 items pass, 20 s; ``rtl`` passes (7 of 7)
     - 29,802 cells: 100 copied from the patched synthesis, 31 of release
       1.1's removed

A3 passes, but it feeds a generated gate-level file into synthesis beside
the RTL, and what it keeps is only the four products that this change
happened to disturb. It was not taken. The ECO synthesis is what
``files.synth`` of ``signoff/sar_checker_rev2.toml`` names: it is the usual
form of a revised netlist in a metal-only change, it keeps all unchanged
logic as the base mapped it, and its changed cones are those of an ordinary
synthesis of the patched RTL.

ECO synthesis
-------------

``make release-synth`` makes the patched copy (``build/eco_rev2``),
synthesizes it with ``tools/synth.tcl`` into ``build/synth/rev2_patched``,
and writes ``build/synth/rev2/sar_checker.v`` with

.. code-block:: none

   python3 scripts/eco_netlist.py build/synth/lanes4/sar_checker.v \
     build/synth/rev2_patched/sar_checker.v eco/rev2_registers.txt build/synth/rev2/sar_checker.v
   eco netlist: 7 registers, 100 cells copied, 31 base cells removed, 29802 cells in build/synth/rev2/sar_checker.v

The registers are listed by output net in ``eco/rev2_registers.txt``:
``running``, ``run_start_copy0`` to ``2``, ``host_error``,
``host_rdata[0]`` and ``host_rdata[1]`` of ``u_regs``, the 7 that the
sign-off's ``equiv`` named as unequal when it compared the release 1.1
layout with a synthesis of the patched RTL. The script stops, and writes
nothing, where a listed register is missing from either netlist
(``u_regs.no_such_register: no register drives this net in the base
netlist``), where a register's clock or reset logic differs between the two,
or where an input of a copied cone has no counterpart in the base.

Proofs of the ECO synthesis (run eco-synth-try, working tree of e722c0f):

- The equivalence check of ``tools/`` against the patched RTL (``make
  release-equivalence``, its first job; release 1.1's synthesis stages as
  hints): EQUIVALENT, 43 s.
- The same with ``host_error`` left out of the list: NOT-EQUIVALENT
  (exit 1) in 63 s. It found the difference at ``s_axi_bresp[1]`` and
  named ``u_regs.host_error`` as the suspect.
- ``signoff run signoff/sar_checker_rev2.toml --only equiv,rtl``: equiv
  passes, 6 of 6 items, in 20 s. rtl passes, 7 of 7 items; 441 of 13,225
  compare points rest on 20,000 random cycles, as on release 1.1.

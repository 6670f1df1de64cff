Spare cells and the metal-only ECO script (spares-0541285, signoff-6c60bf1)
===========================================================================

Release 1.0 had no spare cells, so no function could be changed in metal
alone after tape-out, and the repository had no ECO script. The groups, their
mix and the script are described in ``doc/floorplan.rst`` (section Spare
cells) and ``doc/integration.rst`` (section Spare cells and ECOs).

First layout
------------

Run spares-0541285 added the groups to the flow of commit 0541285 alone. It
placed 45 groups (360 cells and 135 tie cells). The sign-off command
reported nothing about them, so no ``[[allow]]`` entry was needed:
``structure``, ``equiv``, ``rtl``, ``gatesim``, ``placement``, ``routing``,
``electrical`` and ``slack`` passed, as did the project's own scan shift,
four-state and floorplan checks and the equivalence check of ``tools/``.
Placement read one error on the way: the constraint check counted the tied
clock pins of 42 spare flip-flops as unclocked (``FLW-0944``), and
``flow/place_checks.tcl`` now leaves ``spare_*`` pins out. The clock tree
stopped on a spare flip-flop in a channel (``ODB-1200``), and the channel
trees now skip a tied clock pin.

Release 1.1 layout
------------------

``make signoff SIGNOFF_ARGS=--record`` on the flow of commit 6c60bf1 (run
signoff-6c60bf1), with the register copies placed before the groups:

.. code-block:: none

   Spares: 47 groups (7 in channel fences) from 1052 candidates, 376 cells and 141 tie cells, 18 inputs a group
   Spares: farthest register u_eig_b0.dout_q\[13\]$_DFF_P_, 139.6 um from a group
   spare cells: 47 groups, 47 sg13g2_and2_1, 47 sg13g2_buf_2, 47 sg13g2_inv_2, 47 sg13g2_mux2_1, 47 sg13g2_nand2_1, 47 sg13g2_nor2_1, 47 sg13g2_or2_1, 47 sg13g2_sdfrbpq_1, 141 sg13g2_tielo
   farthest register from a spare group: u_eig_b0.dout_q\[14\]$_DFF_P_, 142.1 um (limit 150 um)
   spare cell check: PASS

The 376 spare cells are 1.3% of the 29,725 synthesized cells. The sign-off
run reads 40,704 placed cells, of which 517 are spares and their tie cells.

The check seen to fail
----------------------

``tests/faults/remove_spare_group.py`` takes group 0 out of a copy of the
final DEF, and ``scripts/check_spares.py`` then reads:

.. code-block:: none

   removed 11 cells and 3 nets of spare_0_*
   farthest register from a spare group: u_input.g_slot\[7\].slot\[15\]$_DFF_P_, 198.0 um (limit 150 um)
   FAIL group spare_0 is missing
   FAIL 110 registers have no spare group within 150 um (first u_hermitian.h_select0\[1\]$_DFF_P_, ...)
   spare cell check: FAIL

The same fault (``spare_group_removed``) stands in ``signoff/sar_checker.toml``
and was caught in the sign-off's ``faults`` check.

The ECO script
--------------

``make eco ECO_CHANGES=FILE`` was run once on the release 1.1 layout with a
change that keeps the function: a spare buffer between the register
``u_axi.strobe_ok`` and the gate that reads it. The change file held:

.. code-block:: none

   eco_spare buf near {u_axi.strobe_ok$_DFFE_PP0P_} {A u_axi.strobe_ok X u_axi.strobe_ok_eco}
   eco_connect _30752_ B u_axi.strobe_ok_eco

.. code-block:: none

   ECO: spare_13_buf0 (sg13g2_buf_2) for u_axi.strobe_ok$_DFFE_PP0P_, 151.6 um away
   ECO: _30752_/B from u_axi.strobe_ok to u_axi.strobe_ok_eco
   ECO: 3 nets to route again: spare_13_low2, u_axi.strobe_ok, u_axi.strobe_ok_eco
   [INFO DRT-0199]   Number of violations = 0.

It took 16 s. A sign-off configuration that includes
``signoff/sar_checker.toml`` and adds ``[frozen]`` with the base layout's
``6_final.def`` as start and ``keep = ["base_layers", "pins", "outline"]``
judged the variant (``signoff run ... -D variant=eco_spare_buffer --only
frozen,equiv,structure,slack,electrical,routing``): all six passed, with 0
cells added, removed, resized or moved and 3 nets rerouted, and the setup
and hold slack of the base layout. The change file and that configuration
were not committed, since they change nothing that the block needs. The
script stops when the layout's cell count changes (``FLW-1014``) and when a
named instance is missing (``FLW-1012``), which the first run on
spares-0541285 showed with two bad change files.

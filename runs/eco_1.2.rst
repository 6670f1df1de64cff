Release 1.2: change C1 in metal alone (eco/rev2.tcl)
===================================================

Release 1.1 (commit 3c9f8ee) is the tape-out base for later changes in
metal. Change C1 (``doc/design_review.rst``) came after it:

- a ``CTRL`` write of ``RUN`` = 1 while the checker is stopped and the
  clear has finished, with any ``TRIP_CAUSE`` bit set, changes nothing and
  ends with SLVERR, so the host must clear every latched cause before a new
  run
- ``ID`` reads 0x5A4C0002, the block's metal revision

The RTL change is three lines of ``rtl/reg_file.sv`` (commit a1af0e5): the
run request and the start refusal read the OR of the latched causes, and the
block identifier. The layout change is the change file ``eco/rev2.tcl``,
which ``make eco`` (``flow/eco_spares.tcl``) applies to the release 1.1
database with 16 spare cells. No cell is added, moved or resized.

Finding the changed logic
-------------------------

The new RTL was synthesized (``make synth``, into ``build/synth/lanes4``),
and the sign-off command's equiv check compared the release 1.1 layout with
that netlist (``signoff run signoff/sar_checker.toml --only equiv -D
synth_dir=build/synth/lanes4`` on the unchanged layout). It named the
registers whose next state differs:

.. code-block:: none

   FAIL  equiv        5 of 6 items passed, 649 s
           fail registers: 7 of 3590 registers' next states differ from the synthesised netlist:
           u_regs.host_error, u_regs.host_rdata[0], u_regs.host_rdata[1], u_regs.run_start_copy0,
           u_regs.run_start_copy1 and 2 more

The two more are ``u_regs.run_start_copy2`` and ``u_regs.running``. No output
and no other register differs; 43 registers of the Hermitian unit's lane 1
products were left undecided, as in the sign-off of release 1.2
(``runs/release_1.2.rst``). ``scripts/netlist_cone.py`` listed the cones of
these registers in the layout's netlist, and ``scripts/net_functions.py``
found the nets in them that compute the terms of the RTL, by simulating the
layout's netlist from the cells' Liberty functions on 16,384 random states
(half of them at register addresses) and comparing every net of the cones
with each term. The nets were then proved in place by the equivalence check
of the patched layout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Net
     - Term (release 1.1 layout)
   * - ``_26448_``
     - the run request: a ``RUN`` = 1 write while stopped and the clear done.
       It drives only ``rebuffer8782``, which drives ``running``,
       ``run_start_copy0`` to ``copy2``.
   * - ``_26619_``
     - next state of ``u_regs.host_error``
   * - ``_04265_``, ``_04293_``
     - next state of ``u_regs.host_rdata[0]`` and ``[1]``
   * - ``net7017``, ``net5813``
     - inverted accept of a host request, and the write flag
   * - ``_02742_``, ``_02923_``
     - OR of register index bits 1:0, and of bits 3:2
   * - ``_02887_``
     - the register window (``host_addr[13:4]`` = 0x300)
   * - ``u_comparator.c_s2_cause[7:0]``
     - the latched causes (register outputs)

The patch in logic:

- any cause latched = OR of the eight causes
- new run request = ``_26448_`` AND NOT any cause latched, in front of
  ``rebuffer8782``
- ``host_error`` next = ``_26619_`` OR (``_26448_`` AND any cause latched),
  so a start over a latched cause answers SLVERR
- ID read = NOT ``net7017`` AND NOT ``net5813`` AND index 0 AND
  ``_02887_``; ``host_rdata[0]`` next = ``_04265_`` AND NOT ID read, and
  ``host_rdata[1]`` next = ``_04293_`` OR ID read (0x...0001 becomes
  0x...0002)

The cones before and after, from ``scripts/netlist_cone.py`` on each
layout's netlist (one level shown):

.. code-block:: none

   release 1.1
   net8781 <- rebuffer8782 (sg13g2_buf_2) A=_26448_
   _26619_ <- _52782_ (sg13g2_o21ai_1) A1=_04209_, A2=_02917_, B1=_26618_      (host_error D)
   _04265_ <- _30428_ (sg13g2_o21ai_1) A1=_04241_, A2=_04261_, B1=_04264_      (host_rdata[0] D)
   _04293_ <- _30456_ (sg13g2_nand4_1) A=net9160, B=_04285_, C=net11607, D=_04292_  (host_rdata[1] D)

   release 1.2
   eco_rev2_run_request <- spare_1_mux0 (sg13g2_mux2_1) A0=_26448_, A1=spare_1_low1, S=eco_rev2_cause_latched
   eco_rev2_host_error_next <- spare_1_or0 (sg13g2_or2_1) A=_26619_, B=eco_rev2_start_refused
     eco_rev2_start_refused <- spare_1_and0 (sg13g2_and2_1) A=_26448_, B=eco_rev2_cause_latched
   eco_rev2_rdata0_next <- spare_23_mux0 (sg13g2_mux2_1) A0=_04265_, A1=spare_23_low1, S=eco_rev2_id_read
   eco_rev2_rdata1_next <- spare_16_or0 (sg13g2_or2_1) A=_04293_, B=eco_rev2_id_read
     eco_rev2_id_read <- spare_13_and0 (sg13g2_and2_1) A=eco_rev2_id_address, B=eco_rev2_read_accept
   eco_rev2_cause_latched <- spare_5_or0 (sg13g2_or2_1) A=eco_rev2_cause_0123, B=eco_rev2_cause_4567

The spares used
---------------

Each gate takes the nearest free spare of its kind to the instance that the
change file names, measured along the routing axes between cell centres
(``6_0_eco_spares.tsv``). The gates that load the register file's decode
and response nets come first in the file, so that those nets get the
shortest new wires. A 2:1 mux serves as an OR where its select is also its 1
input, and as an AND with an inverted input where its 1 input stays on its
group's tie-low cell.

.. list-table::
   :header-rows: 1
   :widths: 18 16 46 20

   * - Spare
     - Cell
     - Serves
     - Distance (um)
   * - ``spare_1_mux0``
     - mux2
     - run request gated by no cause, into ``rebuffer8782``
     - 75.8
   * - ``spare_1_and0``
     - and2
     - start refused, for ``u_regs.host_error``
     - 52.1
   * - ``spare_1_or0``
     - or2
     - ``u_regs.host_error`` next state
     - 66.5
   * - ``spare_1_nor0``
     - nor2
     - accepted read, for ``u_regs.host_rdata[0]``
     - 58.0
   * - ``spare_23_nor0``
     - nor2
     - register index 0, for ``u_regs.host_rdata[0]``
     - 144.2
   * - ``spare_23_and0``
     - and2
     - ID address, for ``u_regs.host_rdata[0]``
     - 140.2
   * - ``spare_13_and0``
     - and2
     - ID read, for ``u_regs.host_rdata[1]``
     - 163.3
   * - ``spare_23_mux0``
     - mux2
     - ``u_regs.host_rdata[0]`` next state
     - 136.6
   * - ``spare_16_or0``
     - or2
     - ``u_regs.host_rdata[1]`` next state
     - 166.8
   * - ``spare_16_nor0``
     - nor2
     - causes 0 and 1, at ``u_comparator.c_s2_cause[0]``
     - 144.5
   * - ``spare_7_nor0``
     - nor2
     - causes 2 and 3, at ``u_comparator.c_s2_cause[2]``
     - 127.9
   * - ``spare_1_nand0``
     - nand2
     - any of causes 0 to 3
     - 83.9
   * - ``spare_23_or0``
     - or2
     - causes 4 and 5, at ``u_comparator.c_s2_cause[4]``
     - 114.0
   * - ``spare_13_mux0``
     - mux2
     - causes 6 and 7 (as an OR), at ``u_comparator.c_s2_cause[6]``
     - 234.1
   * - ``spare_16_mux0``
     - mux2
     - any of causes 4 to 7 (as an OR)
     - 239.3
   * - ``spare_5_or0``
     - or2
     - any cause latched, for ``u_regs.running``
     - 255.6

The first order of the file, with the cause tree first, took the nearest
spares for the causes and left the run request's mux 229 um away in group
13; the touched paths then lost up to 1.42 ns at the slow corner with the
router's parasitics, against 1.10 ns with the order above. Both have more
than 1.6 ns of slack left.

``make spare-check`` on the patched layout counts the spares:

.. code-block:: none

   spare cells used: 16 of 376, in 6 groups; free: 360; wholly free groups: 41 of 47
     sg13g2_and2_1      used   3, free  44
     sg13g2_mux2_1      used   4, free  43
     sg13g2_nand2_1     used   1, free  46
     sg13g2_nor2_1      used   4, free  43
     sg13g2_or2_1       used   4, free  43
   spare cell check: PASS

The reach check (``make spare-reach``) now measures as the ECO script does.
Along the routing axes, the release 1.1 layout leaves 654 registers more than
150 um from a group (farthest 210.7 um), since its groups were placed for 150
um in a straight line. With groups 1, 5, 7, 13, 16 and 23 in part used, 1212
registers are more than 150 um from a group that is still wholly free, the
farthest 392.3 um (``u_chan_a.a_s2_result[12]``). They lie mostly in the
band between channel A, the register file and the comparator:

.. code-block:: none

   beyond reach: u_chan_a        227 registers, x 496 to 923 um, y 236 to 440 um, farthest 392.3 um
   beyond reach: u_chan_b        181 registers, x 526 to 1389 um, y 365 to 890 um, farthest 216.7 um
   beyond reach: u_regs          170 registers, x 829 to 1200 um, y 157 to 399 um, farthest 354.7 um
   beyond reach: u_input         146 registers, x 90 to 872 um, y 161 to 879 um, farthest 367.0 um
   beyond reach: u_bsum_unit     111 registers, x 911 to 1611 um, y 168 to 864 um, farthest 292.0 um
   beyond reach: u_comparator     92 registers, x 869 to 1183 um, y 187 to 406 um, farthest 337.6 um

Each of those groups still holds free cells of the kinds that the change
did not use (inverter, buffer and flip-flop everywhere, and others in
groups 5 and 7), which a later change can take. The item stands in
``signoff/pending``.

Routing and masks
-----------------

The script destroyed and routed again the 47 nets whose pins changed (32
design and new nets and 15 tie nets that gave up a pin). Detailed routing
ended with 0 violations after three passes. The sign-off's frozen check
counts 50 nets rerouted, since the router also moved three neighbours.
``make eco-masks`` compares the GDS with release 1.1's:

.. code-block:: none

   8/0      Metal1.drawing         32 placements of VIA_Via1_XY; 30 placements of VIA_Via1_YY
   10/0     Metal2.drawing         top-cell shapes: 62.508 um2 differ; ...
   19/0     Via1.drawing           32 placements of VIA_Via1_XY; 30 placements of VIA_Via1_YY
   29/0     Via2.drawing           158 placements of VIA_Via2_YX
   30/0     Metal3.drawing         top-cell shapes: 291.657 um2 differ; ...
   49/0     Via3.drawing           74 placements of VIA_Via3_XY
   50/0     Metal4.drawing         top-cell shapes: 594.148 um2 differ; ...
   66/0     Via4.drawing           56 placements of VIA_Via4_YX; 2 placements of VIA_Via4_YY
   67/0     Metal5.drawing         top-cell shapes: 431.984 um2 differ; ...
   layers with changed shapes: 9
   supply nets: unchanged (63129 lines)

On the base GDS against itself the script lists no layer, and with one
supply wire of the patched DEF moved by 0.1 um it reads ``supply nets:
CHANGED`` and exits 1.

The change costs nine masks: Metal1 to Metal5 and Via1 to Via4. Metal1
changes only by the pads of new Via1 cuts. TopVia1, TopMetal1 and every base
layer are unchanged, and so is every supply net.

Slack on the touched paths
--------------------------

Functional mode, each layout with its own sign-off parasitics (release 1.1's
from its sign-off run, release 1.2's from run rev2-working, whose layout
run release-1.2 rebuilt the same), one corner a
session (``scripts/routed_timing.tcl``, compared by
``scripts/compare_endpoints.py``):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Endpoint (slow corner, setup)
     - 1.1 (ns)
     - 1.2 (ns)
     - Change
   * - ``u_regs.host_rdata[0]`` D
     - 3.645
     - 2.444
     - -1.201
   * - ``u_regs.run_start_copy1`` D
     - 3.304
     - 2.331
     - -0.973
   * - ``u_regs.running`` D
     - 3.455
     - 2.484
     - -0.971
   * - ``u_regs.host_rdata[1]`` D
     - 2.587
     - 1.621
     - -0.967
   * - ``u_regs.host_error`` D
     - 3.478
     - 2.555
     - -0.923
   * - config clock gates, ``cause_clear``, other ``host_rdata`` bits
     - 2.5 to 4.1
     - 
     - -0.49 to -0.60
   * - worst of the block
     - 0.615
     - 0.615
     - 0

All start at ``u_axi.host_addr[10]``, whose register-window decode
(``_02887_``) now also drives a spare 140 um away. 1,065 of 8,686 endpoints
moved by more than 1 ps. At the fast corner (hold) 267 endpoints moved, by
at most 3 ps (``u_regs.shift_*``, whose clock wires the router moved), and the
worst hold of the functional mode went from 0.094 to 0.095 ns.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - rebuild of release 1.1 from its commit, synthesis to GDS (8 threads,
       working tree)
     - 2 min 33 s
   * - synthesis of the new RTL with release 1.1's operator choices
     - under 1 min
   * - ``make eco`` (change, routing, final report and GDS)
     - 13 s
   * - ``make signoff`` of release 1.2 on a clean checkout (run
       release-1.2, ``runs/release_1.2.rst``)
     - 25 min 43 s

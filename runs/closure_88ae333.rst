Closure of the outline, read data, scan and first stages (88ae333)
=================================================================

The layout of 4c1d65a signed off with two of the project's own rows pending
(``capture-buffers``, ``scan-lockups``), a die of aspect 1.390, and first
stages whose placed slack swung with the scan stitch. The RTL stayed frozen.
The changes below are in the layout flow alone, commits bdcf182, 5e050df
and 88ae333. The runs were made on eight threads; the flow repeats exactly
at that count.

Outline
-------

The die had equal margins of 10.08 um and 11.34 um around a 1.4:1 core, so
the die itself was 1.390. The floorplan now keeps two rows (7.56 um) south
and north and sets the side margins from the die's aspect, rounded to whole
sites.

.. list-table::
   :header-rows: 1

   * - Layout
     - Core (um)
     - Die (um)
     - Die aspect
     - Die area (mm2)
     - Utilization at floorplan
   * - 4c1d65a
     - 1687.68 x 1205.82
     - 1707.84 x 1228.50
     - 1.3902
     - 2.0981
     - 53.0%
   * - 88ae333
     - 1689.60 x 1205.82
     - 1709.76 x 1220.94
     - 1.4004
     - 2.0875
     - 53.0%

The core grew by four sites because synthesis now reads the 0.5 ns slew
bound (below) and gives 0.505 mm2 of cells at the floorplan. The outline
check holds the die to 1.400 within 0.002 and was run once on the layout of
4c1d65a (build/flow_base), where it failed:

.. code-block:: none

   FAIL die aspect 1.3902 is not 1.4:1 within 0.002
   outline check: FAIL

Read data buffered before its capture register
----------------------------------------------

The placement repair reported the cause on every layout so far:

.. code-block:: none

   [WARNING RSZ-9601] The capacitance limit, less the margin, is still not met
     at 512 driver(s), such as u_bsum.u_macro/A_DOUT[32].
   [INFO RSZ-0036] Found 512 capacitance violations.

The memories' Liberty gives A_DOUT ``max_capacitance : "6.4e-14"`` in a
file whose ``capacitive_load_unit`` is 1 pF. The repair read a limit of
6.4e-14 pF, which no net meets, so it put a buffer on each of the 512 nets
and still reported them. The sign-off reads the same pins at 64 fF (its
``electrical`` check: "worst u_eig_b1.u_macro/A_DOUT[1] 6.497 fF (at most
64)"), which is also where the pins' own delay tables end (0.064 pF). So the
limit needs no buffer. The layout now reads run-time copies of the memories'
Liberty, written by Makefile.flow into build/memory_views, with the limit at
0.064 pF. The sign-off still reads the kit's files.

Every read-data net is now a two-pin net from pin to capture register, at
placement and in the final layout (512 of 512). Worst read-data slack of
each memory, from ``scripts/read_path_slack.tcl`` on the routed layout with
the router's parasitics, setup at the slow corner and hold at the fast one:

.. list-table::
   :header-rows: 1

   * - Memory
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
     - Cells on the nets before / after
   * - u_bsum
     - 1.221
     - 1.419
     - 1.730
     - 1.698
     - 64 / 0
   * - u_eig_b0
     - 1.421
     - 1.524
     - 1.680
     - 1.674
     - 61 / 0
   * - u_eig_b1
     - 1.312
     - 1.391
     - 1.704
     - 1.670
     - 64 / 0
   * - u_mat_a0
     - 1.419
     - 1.534
     - 1.716
     - 1.677
     - 64 / 0
   * - u_mat_a1
     - 1.319
     - 1.414
     - 1.695
     - 1.674
     - 64 / 0
   * - u_prod0
     - 1.325
     - 1.352
     - 1.719
     - 1.698
     - 61 / 0
   * - u_prod1
     - 1.310
     - 1.412
     - 1.712
     - 1.690
     - 64 / 0
   * - u_wlim
     - 1.278
     - 1.433
     - 1.713
     - 1.677
     - 64 / 0

"Before" is the layout of 4c1d65a rebuilt with the flow of fef1fb2
(build/flow_base), "after" the layout of 88ae333. Three nets had lost their
buffer to a later repair before (61 of 64).

Scan chains that change clock
-----------------------------

The chains were stitched after the first global placement, before the final
one, so the stitch was part of the netlist that the final placement saw.
Every change of order moved the placement, which is how ed9bba1 sent b_s1 to
-1.194 ns. The stitch now runs when global placement has ended, with each
SCD on its own Q until then. The 94 ``axi_clk`` flip-flops run together at
the end of chain 3, the chain whose strip holds their median, and one lockup
latch (``scan_lockup_0``, sg13g2_dllrq_1, reset tied high) stands where the
chain passes from ``clk`` to ``axi_clk``. It is open while the launching
register's clock is low. The scan ports keep the buffers that global
placement gave them.

The chain count, read back from the final netlist by the scan check:

.. code-block:: none

   chain 3: 438 flip-flops, 0 inverters, \u_mem_access.host_din[28]$_DFF_PP0_
     to \u_axi.host_wdata[27]$_DFFE_PP_, 94 on axi_clk, 344 on clk
     clk to axi_clk: position 343 \u_mem_access.write_half_copy[4][0]$_DFF_PP1_
       -> 344 \u_axi.host_wdata[28]$_DFFE_PP_, lockup scan_lockup_0
     1 lockup latches
   chain 0 .. 7: 438 flip-flops each

The scan shift simulation on the routed netlist passes through all eight
chains (1,752 bits compared on each, 0 mismatches, 0 unknown). The scan
check now fails where a chain changes clock without a lockup latch, or where
the latch is not clocked as the flip-flop ahead of it. Run on the final
netlist of 4c1d65a it failed with 64 such faults.

The earlier e89b580 failed ``electrical`` port_buffers because timing
repair split ``dm_valid``'s fanout and left a clock gate on the port. From
placement repair on, the net between each port and its own buffer,
inverter or tie cell is now held whole (258 nets, ``flow/port_nets.tcl``),
and the sign-off's port_buffers item passes.

First stages that swing with the placement
------------------------------------------

Two things made a_s1 and b_s1 depend on the draw: the stitch fed the final
placement, and the wires from the outer north memories' capture registers
out of their channels were buffered only by timing repair after the tree.
With the stitch after global placement, the functional placement no longer
sees the chains at all. The layout constraints also bound data slew at
0.5 ns (as in e89b580), so the placement repair buffers those wires by rule.

To show it, the same netlist was laid out twice with two stitches: the
release stitch, and one whose chains walk every column in the opposite
direction (``build/stitch_b``, the flow's stitch script with the column
direction reversed, passed as POST_GLOBAL_PLACE_TCL). After global
placement and the stitch, 38,983 of 38,985 instances stand at the same place
in both; the two that differ are the lockup latch and its tie cell. After
repair and legalization, the placed stage slacks are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release stitch (ns)
     - Reversed stitch (ns)
     - Difference (ns)
   * - a_s1
     - 0.308
     - 0.322
     - 0.014
   * - a_s2
     - 1.132
     - 1.125
     - 0.007
   * - b_s1
     - 0.497
     - 0.575
     - 0.078
   * - b_s2
     - 1.133
     - 1.135
     - 0.002
   * - b_s3
     - 1.193
     - 1.148
     - 0.045
   * - b_s4
     - 0.840
     - 0.866
     - 0.026
   * - b_s5
     - 1.346
     - 1.326
     - 0.020
   * - c_s1
     - 1.241
     - 1.243
     - 0.002
   * - c_s2
     - 0.751
     - 0.760
     - 0.009

Every stage lies within 0.1 ns; the largest difference is b_s1 at 0.078 ns.

Sign-off of the layout
----------------------

A full sign-off run (without ``--record``) on the layout of 88ae333 passed
every check but ``record``, whose figures had moved as expected:

.. code-block:: none

   PASS  structure    7 of 7 items passed, 25 s
           note: latches that are listed: 1
   PASS  electrical   28 of 28 items passed, 122 s
   PASS  slack        57 of 57 items passed, 131 s
   PASS  clocks       21 of 21 items passed, 193 s
   PASS  rtl          7 of 7 items passed, 425 s
   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 5.6197e+05, recorded as 5.3759e+05
           fail power_mw: 23.152, recorded as 22.538
           fail setup_slack_ns: 0.52449, recorded as 0.11184
   figures: die_area_um2=2.0875e+06 cell_area_um2=5.6197e+05 power_mw=23.152
     setup_slack_ns=0.52449 hold_slack_ns=0.057037

Setup slack rose from +0.112 to +0.524 ns (slow corner) and hold slack from
+0.032 to +0.057 ns (fast corner). Cell area rose by 4.5% (537,594 to
561,970 um2), the cost of the slew bound, and power on the workload from
22.5 to 23.2 mW. The own checks passed on it: clock insertion 2.140 ns and
skew 0.372 ns, worst clock-pin slew 0.163 ns at the slow corner, routed
stage fill 78.1% to 87.8%, no register over 32 loads, outline, four-state
and scan shift simulation, TopMetal2 spacing.

What was not checked: the reversed-stitch layout was taken only to
placement. The router's parasitics, not the sign-off's, give the read-path
table.

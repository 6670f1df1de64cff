Floorplan
=========

The block is a rectangle 1.4 times as wide as it is tall. Its core holds the
standard cells, with every flip-flop counted as its scan twin and every tied
macro pin counted with a tie cell of its own, plus the eight memories, at 53%
utilization. The floorplan script took these areas from release 2.0's
synthesized netlist and set the core from them. From release 2.1 on the
outline is fixed at release 2.0's, so that the block drops into the top
level in its place. The six-memory derivative is sized by the same rule from
its own netlist (section Six-memory derivative).

Outline
-------

The synthesized netlist gives 0.505 mm2 of standard cells at the floorplan
(scan flip-flops and tie cells in place, before buffering and the clock tree)
and 0.575 mm2 of memories. At 53% that is a core of 2.037 mm2. The core
height is rounded to whole rows of 3.78 um and the width to whole sites of
0.48 um. The south and north margins are two rows, and the west and east
margins are set so that the die, which is the block's outline in the LEF, is
1.4 times as wide as it is tall. Both margins are whole sites and rows, so
the core stays on the die's site and row grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 1689.60 um x 1205.82 um, aspect 1.401
   * - Die
     - 1709.76 um x 1220.94 um, aspect 1.4004, 2.0875 mm2
   * - Margins
     - 10.08 um west and east, 7.56 um south and north
   * - Utilization at the floorplan
     - 53.0%

These figures are from the floorplan of release 2.0. ``flow/config.mk``
now gives that die and core (``DIE_AREA``, ``CORE_AREA``), and the floorplan
script prints the outline that the netlist of the day would have asked for
beside the utilization that it has in the fixed core. Revision 2.1's netlist
asks for a core 1.44 um wider and a die 0.48 um narrower (the margins round
differently) and fills the fixed core to 53.0% (505,904 um2 of cells and
574,679 um2 of memories). The outline check (``make outline-check``) holds
the die's aspect to 1.400 within 0.002 and the utilization at the floorplan
to 53% within half a point, and fails on the earlier die of 1707.84 um x
1228.50 um (aspect 1.3902). Revision 2.2's netlist, synthesized at 6.666 ns,
asks for a core of 1691.52 um x 1209.60 um and fills the fixed core to
53.2% (509,859 um2 of cells and the same memories, run release-2.2).

Speed grades
------------

Revision 2.2 builds the layout at the 150 MHz grade's period, 6.666 ns
(``constraints/flow.sdc``), and the same layout is signed off at 150 MHz and
at the specification's 137.5 MHz. Every stage that reads timing therefore
works to 6.666 ns: synthesis, the register copies' slack bound (15% of the
period, 1.0 ns), placement and tree repair, the global route's repair and
the hold repair after routing. Nothing else in this document changes with
the grade. The floorplan, pins, channels and the way the tree is built are
those of revision 2.1. Revision 2.3 keeps every rail via stack in place of
revision 2.1's rail zones (section Power grid).

Closing at 6.666 ns took sizing and buffering alone (``runs/speed_150.rst``).
On revision 2.1's layout timed at that period the ``h_s1`` and ``b_s1``
stages failed by up to 0.103 ns, on paths of weak cells that repair at
7.272 ns had had no reason to touch. Figures of the release layout (run
release-2.2) against revision 2.1 (run release-2.1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 2.1
     - Revision 2.2
   * - Synthesized cells
     - 29,690
     - 30,041
   * - Cell area, standard cells without fill
     - 585,238 um2
     - 599,968 um2
   * - Copies added by the copy stage
     - 61
     - 90
   * - Wire
     - 2.034 m
     - 2.036 m
   * - Worst setup, 137.5 MHz
     - +0.503 ns
     - +0.764 ns
   * - Worst setup, 150 MHz
     - -0.103 ns (run reading-150)
     - +0.158 ns

Of the 14,730 um2 more cells, about 5,500 um2 came from sizing for the
shorter period (run flow150-2.1), 400 um2 from routing by slack and
8,900 um2 from the repair at global route, which is on again (section Power
grid).

Macro placement
---------------

Each memory is 784.48 um long and has all its pins on one long edge, which
faces the logic band in the middle. Two memories no longer fit side by side
with the gaps that four stacks need (see below), so only the north row is
stacked. The south row holds one memory at each corner, and the two others
stand in columns on the west and east core edges, turned a quarter so that
their pin edge faces the band. R90 turns the pin edge to the east and R270
to the west.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Lower left (um)
   * - ``u_mat_a0``
     - north-west stack, outer, on the north core edge
     - R0, pins south
     - 36.48, 1092.42
   * - ``u_mat_a1``
     - north-west stack, inner
     - R0, pins south
     - 36.48, 929.88
   * - ``u_eig_b0``
     - north-east stack, outer, on the north core edge
     - R0, pins south
     - 888.96, 1092.42
   * - ``u_eig_b1``
     - north-east stack, inner
     - R0, pins south
     - 888.96, 929.88
   * - ``u_prod0``
     - south-west corner
     - MX, pins north
     - 10.08, 7.56
   * - ``u_wlim``
     - south-east corner
     - MX, pins north
     - 914.88, 7.56
   * - ``u_prod1``
     - west column, on the west core edge
     - R90, pins east
     - 10.08, 109.62
   * - ``u_bsum``
     - east column, on the east core edge
     - R270, pins west
     - 1634.88, 109.62

The columns are centred, to the nearest row, between the top of the south
row (71.92 um) and the bottom of the north stacks (929.88 um), which leaves
37.70 um below and 35.78 um above each of them. The east memories are moved west onto the site
grid, so they end 0.32 um and 0.44 um short of the core edge and their pins
stand on the same tracks as those of the west memories.

This arrangement follows the data flow. The input and Hermitian units sit on
the west side with the demodulator pins and both product buffers. Channel A
takes the west half of the band, between ``u_mat_a0``/``u_mat_a1``,
``u_prod0`` and ``u_prod1``, and channel B the east half, between
``u_eig_b0``/``u_eig_b1`` and ``u_wlim``. The comparator and the block-sum
unit sit on the east side with ``u_wlim``, ``u_bsum`` and the trip and
block-sum pins. The AXI4-Lite logic sits in the south middle of the band,
above its pins, and the clock enters at the south-west corner.

Channels and capture registers
------------------------------

Each outer north memory faces a channel of 43.76 um (40 um rounded up to
whole rows) between it and the inner memory. The channel is an exclusive
fence. It holds the outer memory's 64 capture registers with their clock
gate and the register that drives its enable, the gates and tie cells that
drive that memory's inputs and nothing else, and the buffers of their wires.
Other logic stays out, so that only the memory's own nets leave through the
stack ends. Repair buffers that stand in a fence, or that link only its
members, join it before detailed placement. They join link by link until a
pass finds none, since a chain that joined only in part was left with one
buffer below the inner memory, whose wires went round it through the gap
(``a_s1`` at -0.239 ns placed on a trial of revision 2.1).

Every memory's read data is captured at its pin edge. The capture registers
are found by connection (the flip-flops loaded by the read data pins) and
fixed in the rows in front of their pins before global placement. Along a
long pin edge they fill the nearest two rows, each as close to its pin as the
row allows, and along a column each takes the row level with its pin. No
register stands more than 15 um from its pin.

A fence alone was not enough. With only the channel fenced, the placer drew
the capture registers along the edge towards their loads (a mean of 270 um
and up to 536 um from their pins at ``u_eig_b0``, up to 650 um at the
unfenced memories), and the read paths of both outer memories failed. The
placement flow checks each macro's read path and records the worst slack in
``3_place_memories.rpt``.

.. list-table::
   :header-rows: 1

   * - Memory
     - Read path slack, stacks of two (48.5%)
     - Read path slack, channel fence only (53%)
     - Read path slack, registers fixed at the pins (53%)
   * - ``u_mat_a0``
     - 0.593 ns
     - -0.289 ns
     - 1.193 ns
   * - ``u_mat_a1``
     - 1.045 ns
     - 1.006 ns
     - 1.192 ns
   * - ``u_eig_b0``
     - 0.089 ns
     - -0.257 ns
     - 1.192 ns
   * - ``u_eig_b1``
     - 0.892 ns
     - 0.882 ns
     - 1.196 ns
   * - ``u_prod0``
     - 0.441 ns
     - 0.853 ns
     - 1.194 ns
   * - ``u_prod1``
     - 0.921 ns
     - 0.630 ns
     - 1.199 ns
   * - ``u_wlim``
     - 0.456 ns
     - 0.922 ns
     - 1.194 ns
   * - ``u_bsum``
     - 1.042 ns
     - 1.125 ns
     - 1.188 ns

All three are placed slacks with ideal clocks. Repair adds no group to its new
cells, so before detailed placement every buffer, inverter or tie cell that
stands in a channel, or only links members of one, joins that channel's
fence. The scan chains take a channel's registers in one run, so that a
chain enters and leaves each channel once.

Gap budget
----------

Over a memory nothing runs north to south below Metal5, so every net between
an outer memory's channel and the band climbs down a gap beside or between
the north stacks, past the inner memory. The nets are counted by query on
the netlist. A channel carries the distinct nets on its outer memory's signal
pins, tie cells aside: 64 read data, 32 write data (each joined to both
halves), 8 address, 2 mask, 3 control and the clock, 110 in all. Half leave
through each end of the stack.

A gap runs its nets on Metal2 and Metal4 at a pitch of 0.48 um, and half of
the tracks are held back for detailed routing, which gives 2.08 nets a
micron. The north row of the release layout has 1689.60 - 2 x 784.48 = 120.64 um of gaps.

.. list-table::
   :header-rows: 1

   * - Gap
     - Nets
     - Width needed
     - Width given
     - Nets crossing after placement
   * - north west
     - 55
     - 26.4 um
     - 26.4 um
     - 49
   * - north middle
     - 110
     - 52.8 um
     - 68.0 um
     - 147
   * - north east
     - 55
     - 26.4 um
     - 26.2 um
     - 51

The spare 15.2 um goes to the middle gap, because the capture registers'
nets leave mostly towards the lanes in the middle of the band. The crossing
counts were taken from the global routes at y = 990 um of the first layout
of this floorplan (run fp-redesign-53). They exceed the budget by 12% in all,
since repair splits some write data nets and the scan chains enter each
channel once per chain.

The budget counts each channel net once and splits it evenly between the
ends of its stack. The routes cross more often than that. Write data nets
reach both outer memories or both memories of a stack, and the channels'
clock and scan nets and their repair buffers add more. On run grt-cuts2 the
gaps carried 61, 165 and 56 nets, 282 in all, against the budget's 220.
Once the gaps route at their own Metal2 reserve (below), the router chooses
the middle gap freely, and on run grt-funnel24-cuts3 they carried 46, 203
and 28 nets. The widths are kept. At 2.08 nets a micron the 277 crossings
would need 133 um, more than the north row has, but global routing holds back
only 15% of Metal2 and Metal4 in a gap, which leaves 24 tracks in each 7.2 um
gcell column. The middle gap then offers about 224 tracks for its 203 nets,
and each end gap about 85.

The gaps carry wires only, so their rows are removed. Rows there would draw
Metal1 rails, and the grid would drop a via stack from every TopMetal1 strap
onto each rail, which closes tracks of Metal2 and Metal4 under the strap
along the whole gap. Global routing overflowed on 1615 gcell edges while the outer memories'
tie cells stood outside the fences, on 69 once they were inside (59 of them
in the middle gap, under its strap pair), and on 11 once the rows were
removed. Five of those lie where the middle gap opens into the band, just
below the inner memories, and six are spread over the band.

Below each north gap the rows are removed as well, in a funnel that lets the
gap's nets spread out before they meet the cells. It spans the gap's own
width over the inner memories' halo and capture rows (four rows, down to
y 914.76 um), and 40 um more on each side over the next twelve rows (down to
y 869.40 um), which takes it past the first strap pair beside the middle
gap (section Power grid; 24 um and four rows until revision 2.2). The router keeps its 65% Metal2 reserve only in gcells that
hold a row, since the reserve is there for the cells' pin access. In the
gaps and funnels Metal2 is held back by 15%, as Metal4 is. Before these two
changes the middle gap was one track short in nearly every gcell column,
and global routing ended the stage with 123 tracks of overflow on 122 gcell
edges. The record is ``runs/global_route_overflow.rst``.

The router's gcells are 15 Metal2 pitches (7.2 um) square from the die
origin. The east stack's west edge goes back from 888.96 um to the gcell edge
at 885.60 um, so that the middle gap holds nine whole gcell columns. The
column that the macro covered in part gave the router 7 of a free column's
24 vertical tracks, and overflowed by 2 in the integrated layout. The middle
gap is 64.6 um wide and the east gap 29.6 um. The stage's last global route
of the release 1.1 layout ends with 8 tracks over on 8 gcell edges, one on
each, beside the via stacks of a strap pair: five in the input unit's part
of the band and three beside the funnels.

The south row has one gap, between ``u_prod0`` and ``u_wlim``, of 116.48 um.
It carries the 135 south pins and nothing else (64.8 um needed). The floorplan
script stops the flow when either row is too narrow for its nets.

Pins
----

Every signal pin stands where release 2.0 put it, with the same layer, place
and size, so that a later release of the block drops into the top level in
release 2.0's place and the top keeps its wiring. Until release 2.0 the pin
placer ordered the pins freely within windows beside the memories, and
between releases 1.2.1 and 2.0 it moved 150 of the 263 signal pins.

The pin hook (``flow/pins.tcl``) reads the pin file ``flow/pin_positions.txt``
and fixes each pin with ``place_pin``. The pin placer that the flow runs next
leaves fixed pins where they are, and no later stage moves them. The hook
stops the flow when a port of the design is missing from the file, when the
file names a port that the design does not have, when the file's die is not
the block's, or when a pin does not land exactly on its rectangle.

Pins stand only where their wires reach the band without passing a memory.
West and east pins use Metal3, south pins Metal2 and Metal4. ``clk`` is the
lowest west pin, the place nearest the south-west corner that the south row
allows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pin centres (um)
     - Pins
   * - west, below ``u_prod1``
     - 74.34 to 107.94
     - 30: ``clk``, ``dm_valid``, ``dm_last``, ``dm_channel``,
       ``dm_fwd_i``, ``dm_fwd_q``
   * - west, above ``u_prod1``
     - 895.86 to 915.18
     - 24: ``dm_rfl_i``, ``dm_rfl_q``
   * - east, below ``u_bsum``
     - 77.70 to 107.94
     - 37: ``bs_valid``, ``bs_ready``, ``bs_last``, ``bs_index``,
       ``bs_data[63:36]``
   * - east, above ``u_bsum``
     - 895.86 to 928.62
     - 37: ``trip``, ``bs_data[35:0]``
   * - south, between ``u_prod0`` and ``u_wlim``
     - 800.16 to 909.60
     - 135: ``s_axi_*``, ``axi_clk_en``, ``rst_n``, ``s_axi_aresetn``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The pin file is generated by ``scripts/pin_file.py`` from the PINS section of
release 2.0's final DEF (commit 6e2432f) and is not edited by hand. It gives
the die and, for each signal pin, its layer and rectangle in microns. The
supply pins are the TopMetal1 straps (see Power grid) and are not in it. The
file is regenerated from a build of release 2.0 (``RELEASE`` below), whose
files must first match ``eco/release_2.0.sha256``:

.. code-block:: sh

   python3 scripts/layout_digest.py --check eco/release_2.0.sha256 --dir RELEASE/build/flow
   python3 scripts/pin_file.py RELEASE/build/flow/results/ihp-sg13g2/sar_checker/base/6_final.def \
     flow/pin_positions.txt --source "release 2.0's final DEF (commit 6e2432f)"
   python3 scripts/abstract_shapes.py RELEASE/build/flow/views/sar_checker.lef \
     --write eco/abstract_2.0.txt --source "release 2.0's abstract LEF (commit 6e2432f)"

The abstract check (``make abstract-check``) compares the abstract LEF with
release 2.0's, listed in ``eco/abstract_2.0.txt`` by
``scripts/abstract_shapes.py``. It fails on any change of the die, of a pin's
shapes, direction or use, of the supply straps or of the obstructions. The
antenna figures are not compared, since they follow the netlist inside the
block. Pins that the top level agrees to move are taken, with a new
reference, from the final DEF and LEF of a layout that has them, in the same
way.

Power grid
----------

Metal1 rails run under the rows. TopMetal1 straps 4 um wide, in pairs on a
37.8 um pitch (ten rows), run north to south over the whole die, and the
straps are the block's supply pins. Via stacks join the rails to the
straps. The pitch was 75.6 um until the supply feed analysis
(``runs/ir_feed.rst``): fed only where the top level's TopMetal2 lines
cross the straps, the layout flow's static analysis at its default activity
read 4.7% on ``VSS``, almost all of it in the Metal1 rails between via
stacks. Halving the pitch brought that under 1.2%, for twice the via stacks
through Metal2 to Metal5. ``VDD!`` and ``VDDARRAY!`` join ``VDD``, and ``VSS!`` joins ``VSS``.
Signals route on Metal2 to Metal5, and no TopMetal2 is drawn.

Each rail keeps its via stack under every strap of its net, two cuts wide
(0.61 um on Metal2 and Metal4, against 1.02 um for three), in the middle of
the strap. Revision
2.3 restored every stack that revisions 2.0 to 2.2 had left out where the
wiring is densest (1,026 in revision 2.2): ``make rail-stacks-check`` counts
9,662 stacks on the final DEF (4,826 on ``VDD`` and 4,836 on ``VSS``, run
rebuild-2.3), one at every crossing of a rail with a strap of its net, each
two cuts wide. Revision 2.2's rails crossed their straps 9,713 times; the
51 crossings fewer lie where the wider funnel and the channel mouths have
no rows. The check fails on a layout with one
stack removed, and CI runs it on the placed layout. A stack still closes
two or three vertical tracks at its rail, and a Metal3 and a Metal5 track,
so a strap pair offers 19 or 20 horizontal tracks a gcell where the band
elsewhere offers 22. Stacks as wide as the strap closed Metal2 and Metal4
under the whole strap and overflowed global routing by 180 tracks in
release 1.0 (``runs/global_route_overflow.rst``).

With every stack kept, the nets of the middle gap overflowed where they
turn east or west under the first strap pairs beside the gap, in the band's
top rows and at the channel mouths. Those turns are kept away from the
pairs (``runs/global_route_overflow.rst``, Revision 2.3):

- The funnel below each north gap (section Gap budget) reaches past the
  first pair on each side of the middle gap and twelve rows down. It has
  no rows, so no rails and no stacks.
- At the gap end of each inner channel, the rows below the three capture
  rows end past the first pair (``flow/rows.tcl``).
- No cell stands under the first two pairs beside the gap at the channel
  mouths and in the band's top 70 um below the inner stacks' corners, apart
  from the capture registers, which are fixed first
  (``flow/strap_keepouts.tcl``).
- The placement density is 0.52.
- The write-mask copies of the outer memories stand at their channels'
  ends by the die edge (section Register copies), so that the four mask
  nets of each outer memory stay out of the gap.

Revision 2.4 ends the first global route 6 tracks over the adjusted
capacity on 6 gcell edges and each incremental route 2 over, every edge
with free tracks, and the detailed route has no violation (run
release-2.4). The edges lie in the band at the top of the Hermitian unit,
where the 167 timing copies of the held vector stand on their loads, and
in the band's top rows east of the middle gap; revision 2.3 ended every
route at 0 (``runs/global_route_overflow.rst``, Revision 2.4).

The straps, their pitch and the supply pins are those of release 2.0.

At the top level's stated feed, with the flow's resistances, the drops
``VDD`` / ``VSS`` were (revision 2.0: run ir-feed-grt20-final, revision 2.1:
run ir-feed-grt21-final, revision 2.2: run release-2.2, revision 2.3: run
rebuild-2.3):

.. list-table::
   :header-rows: 1

   * - Revision
     - Workload
     - Default activity
   * - 2.0
     - 0.68% / 0.41%
     - 1.7% / 2.7%
   * - 2.1
     - 0.53% / 0.38%
     - 3.7% / 2.9%
   * - 2.2, 137.5 MHz
     - 0.544% / 0.293%
     - 2.395% / 2.467%
   * - 2.2, 150 MHz
     - 0.593% / 0.320%
     - 2.612% / 2.691%
   * - 2.3, 137.5 MHz
     - 0.087% / 0.160%
     - 1.495% / 0.879%
   * - 2.3, 150 MHz
     - 0.095% / 0.174%
     - 1.624% / 0.959%

The workload stays within the block's 1% share, and the default activity
within 3% on each rail at both grades. At 150 MHz the default activity's
margin to the limit grew from 0.39% / 0.31% in revision 2.2 to 1.38% /
2.04%, with 212 mW drawn against 238 mW. The default activity is a stress
case whose power depends on how the held test inputs propagate
(``runs/power_default_activity.rst``).

The global router weighs nets by slack, and the global-route stage repairs
design rules, setup and hold on the router's estimate, which takes wire
values fitted to the sign-off's extraction (``flow/global_route_rc.tcl``,
``runs/grt_correlation.rst``). On revision 2.2 the platform's values put
the estimate about 0.6 ns below sign-off, and the repair sized up 3,272
cells for no sign-off slack. With the fitted values the repair finds no
setup to repair. After it the stage sizes cells down on paths with slack to
spare while 0.1 ns of setup slack stays on the estimate
(``GLOBAL_ROUTE_RECOVER_POWER``), which took the cell area from 593,220 to
587,319 um2 on trial r23-X. Every route of the stage ends at 0. Hold is
repaired again after routing on the extracted layout.

A memory's supply pins are Metal4 bars across its pin edge, ``VDD!`` in the
band next to the pins, ``VDDARRAY!`` in the far band and ``VSS!`` over both.

- On the upright and mirrored memories the bars stand north to south. Metal5
  straps 2 um wide on an 8 um pitch run across the whole memory, cross every
  bar of both bands and rise to the TopMetal1 straps.
- On the column memories the bars run east to west, like Metal5, so Metal5
  cannot join them. A TopMetal1 strap of the right net must cross each pin
  instead. Where the regular straps leave a pin without one, the grid script
  adds a strap over it, clear of the others by the regular 4 um, and a macro
  grid for these two instances drops via stacks from TopMetal1 to Metal4.
  On the release layout the regular straps cross every column pin but one,
  and the script added one ``VDD`` strap over ``u_prod1`` (x 19.53 um).

The supply check after the grid stops the flow unless every supply pin is on
its net, both nets are whole, and every Metal4 bar of every memory supply pin
has a via. All 200 bars of each of the eight memories are reached.

Clock tree
----------

``clk`` enters at the south-west corner, so the tree must cross the die to
the north-east stack. A trunk of seven ``sg13g2_buf_16`` cells is placed
along 1269 um from the pin to the middle of the band (855, 501 um), on a
non-default rule of double width and double spacing, and is kept as
placed. Below it the tree builder balances the registers with at most 8
loads a driver, the library's fanout limit. ``axi_clk`` is built below the
clock gate in ``u_axi_clock``.

The tree builder places no cells inside the channel fences, so each north
channel gets a tree of its own, built by script: eight leaves of eight
registers, a root, the capture registers' clock gate, an entry buffer in
the gap, and a branch for the outer memory's clock pin. The entry drives the
gate and a chain of free buffers one stage shorter than the gate and the
levels below it. The chain clocks the memory, which must take every access,
and the gate's enable register on every edge, one level ahead of the
capture registers. The other memories' clock pins get a latency target of
-0.2 ns, so that each memory is clocked about 0.2 ns before its own
registers, which helps its read path and the hold of its inputs.

The tree builder balances a channel entry as if the channel's tree ended at
its clock gate, so the gate and the four levels below it brought the
channel's registers in 0.45 ns after the rest, and the clock check read a
skew of 0.917 ns on a trial layout. A latency on the entry pin is not
taken up by the builder (it converts only register and memory pins). After
the tree, each entry is therefore moved up the built tree, a level at a
time, while its registers arrive after the latest register of the main
tree and the move brings them earlier (``flow/cts_repair.tcl``). Each entry
moved up one level in revision 2.1 and two levels in revision 2.2.

Every memory's capture registers are clocked through a gate that opens in
the cycle after a read (revision 2.1), and the tree builder balances each
gated branch against the free-running tree.

The port budgets are read again once the tree is built, since they count
from the mean clock arrival at the registers, and timing is then repaired
at the slow and fast corners. The tree's figures at the slow corner are
measured on each layout by the clock-tree check (README, table of targets).
On the revision 2.2 layout it reads 2.196 ns of insertion and 0.491 ns of
skew, against 2.158 ns and 0.428 ns in revision 2.1 (runs release-2.2 and
release-2.1). The tree is built at 6.666 ns, but its figures do not depend
on the grade.

Scan
----

Every flip-flop is swapped for its scan twin right after the floorplan,
before the grid, with its scan input on its own output. The chains are
stitched once global placement has ended, so the stitch never moves the
functional placement. The flip-flops on ``clk`` (3,508 in revision 2.2) are
parted into strips from west to east, and each strip is walked in narrow
columns, up one and down the next, so that each chain starts and ends at the
south edge near the scan pins. The registers of a channel fence are taken in
one run where the walk first reaches the top.

The 94 flip-flops on ``axi_clk`` run together at the end of one chain, the
one whose strip holds their median (chain 3), so that only one place in the
design passes from one clock to the other. A lockup latch
(``scan_lockup_0``, sg13g2_dllrq_1) stands there. It is open while
``clk`` is low at the launching flip-flop, so the bit crosses half a cycle
after it was launched and holds through the skew between the two trees.
In revision 2.2 every chain holds 450 or 451 flip-flops. No chain ends on
the first stage of a reset synchronizer.

The scan ports were buffered with the others before the chains existed.
Each scan input keeps its buffer, and each scan output's buffer is moved
from the RTL's tie cell to the chain's last flip-flop. From the start of
placement repair on, the net between every port and its buffer is held
whole, so that no load moves onto a port.

Register copies
---------------

The RTL copies a register wherever its loads number more than 31 or lie
across the band (``scripts/copy_reasons.csv`` gives the reason for each set).
The limit of requirement 8 is 32, and the scan chain adds one load to every
register but a spare: the next register's scan data pin, or a lockup
latch's D. Each write-mask half select is therefore held twice for each half
of each host-written memory, 16 mask pins a copy.
Global placement puts each copy between its data source and the centroid of
its loads, which left some copies of release 1.0 far from their loads
(``u_mem_access.write_half_copy[0][0]`` 753 um). A stage after global
placement (``flow/register_copies.tcl``), ahead of the scan stitch, places
the copies from placed timing. It reads slack at the slow corner in
functional mode, with ``scan_en`` and ``test_mode`` held at 0, the flow's
constraints and the placement's parasitics.

- Every RTL copy, and the register whose name its copies share, moves onto
  the centroid of its own loads. Buffers that synthesis put on its output
  are taken out first, and an inverter counts as the loads that it drives
  and moves with the register. A point inside a macro or a channel fence is
  replaced by the nearest point outside both.
- A register whose worst path has less than 15% of the period (1.0 ns at
  the flow's 6.666 ns, 1.09 ns at 7.272 ns before revision 2.2) and
  whose loads fall into two parts more than 150 um apart keeps the nearer
  part and gets a copy (``_placed1``) on the other. At global placement the
  arithmetic stages' worst paths read 0.0 to 0.6 ns, and the paths of the
  held vector 0.7 to 1.1 ns, with loads in both channels.
- A register whose loads would weigh more than 31, less any gate that feeds
  its output back to its D and stays with it, is parted by location with new
  copies. An inverter on its output that alone drives more than that is
  first split by location into clones on the same input
  (``_split`` and a number), so that the clones can be parted.
- Capture registers are left alone. A memory's read data is captured at its
  pin edge, and the pin's 0.064 pF limit leaves no wire for a second register.
- Loads never pass from one RTL copy to another. Copies without a common
  start state are different registers to the equivalence checks: moving
  loads between them made the next states of 342 registers differ from the
  RTL in the sign-off's rtl check (run signoff-int1 of commit 532487e).

New copies take the clock, reset and scan enable of their register, read
their own output on the scan data pin until the stitch, and join the chains.
The stage writes ``3_place_copies.tsv`` (load count, distance to the loads'
centroid and slack before the change, and slack on the same placement after
it), and the placement checks add the figures after repair and legalization
(``3_place_copies_final.tsv``, printed by ``make placed-copies``).

In the stacked floorplan a copy whose loads lie in or at a channel fence
stands at that channel's end by the die edge, so that its wire runs along
the channel and not through the middle gap, whose nets set the global
route's margin (section Power grid). Only the write-mask copies of the two
outer memories have such loads.

In the revision 2.4 layout (run release-2.4) the stage moved 228 registers,
added 174 copies (167 of held-vector slot bits) and split one inverter, of
``u_regs.run_start_copy2``, whose 32 loads all stood behind it. The fanout
check counts 110 copy groups in 22 sets and no register over 32 loads among
3,784, the scan data pins counted. Eleven copies stand more than 150 um
from their loads, each with its reason in
``scripts/copy_distance_reasons.csv``:

- the eight write-mask copies of the outer memories, 263 to 820 um from
  their loads, at the channels' ends by the die edge;
- the originals of three timing copies, ``u_chan_a.a_s2_result[0]`` and
  ``[2]`` (272 and 296 um) and ``u_input.g_slot[3].slot[14]`` (167 um),
  which keep a few loads and 0.9 to 1.4 ns of placed slack while their
  copies stand on the distant loads.

Spare cells
-----------

Groups of spare cells are spread over the band and the two channels, so
that a later change can be made in metal alone. Each group holds one cell of
each kind below and three ``sg13g2_tielo`` cells beside them. The mix covers
the small fixes that this design takes: a state bit or a register stage (the
flip-flop), an enable, qualifier or decode term in control logic (NAND, NOR,
AND, OR and the inverter), and an operand select or bypass in a datapath (the
multiplexer). The buffer and the inverter are of drive 2, because an ECO
wire to a spare can be 200 um long. The flip-flop is the design's own scan
flip-flop with reset, so that it can take the place of any register.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Inputs
     - Cells
   * - flop
     - ``sg13g2_sdfrbpq_1``
     - 5
     - 92
   * - nand
     - ``sg13g2_nand2_1``
     - 2
     - 92
   * - nor
     - ``sg13g2_nor2_1``
     - 2
     - 92
   * - inv
     - ``sg13g2_inv_2``
     - 1
     - 92
   * - mux
     - ``sg13g2_mux2_1``
     - 3
     - 92
   * - and
     - ``sg13g2_and2_1``
     - 2
     - 92
   * - or
     - ``sg13g2_or2_1``
     - 2
     - 92
   * - buf
     - ``sg13g2_buf_2``
     - 1
     - 92

The spares stand apart from the design: they and their tie cells are left
out of every cell count and of the 53% starting utilization in this
document, since they are added after global placement.

``flow/spare_cells.tcl`` adds the groups at the end of the stages after
global placement, once the chains are stitched, so that no spare flip-flop
joins a chain. Every register is to have a wholly free group within 150 um
along the routing axes, from its centre to the centre of the group's
farthest spare, as the ECO script and the reach check measure it. A group's
spares span 24.96 um, so the reach from a group's midpoint is 12.48 um less.
The script takes the place on a row nearest each point of a 40 um grid over
the core as a candidate, and gives a group to the candidate that reaches the
most registers still without one, until every register has a group within
130 um. It then drops each group that no register needs. The rows already
stop at the memories and their halos and leave the gaps empty, so every
candidate lies in the band or in a channel, and a group in a channel joins
its fence.

The 20 um in hand covers two things:

- Legalization does not keep a group whole. In the revision 2.2 layout 83 of
  the 92 groups stand on two to four rows, and half the width plus height of
  the box of a group's spares is a median 15.8 um and at most 29.9 um,
  against 12.48 um for a whole group.
- A change that uses part of a group sends its registers to the next wholly
  free group, so a denser cover leaves a second group in reach of more
  registers.

``scripts/spares_count.py`` (``make spares-count``, one of the own checks)
derives the count from the layout's rows and registers, for whole groups on
one row. Its lower bound is a set of registers no two of which a group
anywhere on the rows can reach, so every cover needs one group for each;
its greedy cover is the spare stage's method on a finer grid (a candidate
every 4.8 um along every row that holds a group). On the revision 2.2 layout
(3,602 registers, run release-2.2):

.. list-table::
   :header-rows: 1

   * - Reach
     - Lower bound
     - Greedy cover
     - Registers with a second group within 150 um
   * - 150 um
     - 42
     - 65
     - 2,051
   * - 130 um (planning reach)
     - 53
     - 82
     - 2,643

The greedy count moves by a few groups with the candidate grid, so it is an
estimate and not the least count, which lies between the two columns. The
spare stage, on its 40 um grid and on the placement before legalization,
placed 92 groups (87 in revision 2.1, 83 in revision 2.0). The farthest
register of the final layout is 141.7 um from a group
(``u_hermitian.h_s2_addr[2]``, 136.7 um in revision 2.1), and none is
beyond 150 um (``make spare-reach``). Release 1.1's 47 groups had been
planned for 150 um in a straight line and left 654 registers beyond 150 um
along the axes.

The 92 groups hold 736 spares and 276 tie cells, 14,022 um2 in all. That is
2.48% of the cells and 2.34% of the cell area of the layout's standard
cells without fill, and 1.81% and 2.00% for the spares alone (revision 2.1:
87 groups, 13,260 um2).

The spares change the layout's timing a little, because the legalizer moves
its neighbours to make room for them. The slack check of the sign-off
command read the layouts of the same flow without the spares and with them
(run spares-0541285).

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - Without spares
     - With spares
   * - setup, slow corner
     - 0.486
     - 0.453
   * - hold, fast corner
     - 0.037
     - 0.057

A group's cells are named ``spare_<group>_<kind><index>`` and its tie cells
``spare_<group>_tie<index>``, on nets ``spare_<group>_low<index>``. All
inputs are tied low, the flip-flop's clock and reset included, so that it
stays in reset and no clock tree reaches it, and every output is open. Each
tie cell takes up to eight inputs, the library's fanout limit. The gates,
the tie cells and the tie nets are dont_touch, so that no repair buffers,
resizes or removes them. The flip-flops themselves are not, because the
tree builder stops on a dont_touch flip-flop. The channel trees
(``flow/clock_tree.tcl``) skip a register whose clock pin is tied.

The spare check (``make spare-check``) reads the final DEF. It fails unless
every group holds the whole mix in the cells above, the groups are numbered
without a gap, every free spare has its inputs on a tie net of its own group
that no other cell joins and its output open, and every spare in use drives
a net. It counts the spares in use and the free ones of each kind, and fails
on a layout with one group removed.

The reach check (``make spare-reach``) measures, for every other scan
flip-flop, the distance to the nearest group that is still wholly free, in
the same way, and fails beyond 150 um and lists by unit where. It failed on
the release 1.1 layout (654 registers beyond 150 um).

A metal-only ECO uses the spares through ``flow/eco_spares.tcl``, on the
final database. A change file in ``eco/`` names the kind of spare for each
change, the instance that it should stand near and the nets for its pins
(``eco_spare buf near INSTANCE {A NET X NEW_NET}``), and moves other pins
between nets (``eco_connect INSTANCE PIN NET``). The script takes the nearest
free spare of that kind, one whose inputs still hang on its tie cells, moves
its pins off the tie nets, and routes again only the nets that gained or
lost a pin. It stops if the layout's cell count has changed.
``make eco ECO_CHANGES=eco/NAME.tcl`` writes the result as the variant
``eco_NAME`` beside the base layout, whose final report, DEF and GDS the
flow then writes, and leaves the base layout as it is.

In revision 2.4 (run release-2.4) the stage placed 88 groups with its
farthest register 129.9 um from one, but on the final layout two registers
stand beyond the 150 um reach: the capture register ``u_eig_b1.dout_q[0]``
at 154.4 um, at the inner east memory's west corner beside the funnel, and
the held-vector copy ``u_input.g_slot[0].slot[7]_placed1`` at 150.5 um. The
20 um in hand did not cover them, and the miss stands in
``signoff/pending``. The derivative's revision 3.1 has 85 groups and its
farthest register at 139.0 um.

Changes from the plan
---------------------

The plan put the memories in four stacks of two, along the north and south
edges, and called for a new floorplan below about 1.72 mm of core width. At
the first synthesis's count the core was 1685.76 um wide. Two stacks side by side leave
116.8 um of gaps, and the four stacks needed 182.9 um, of which the south
middle gap alone carried 135 pins and the exits of two south channels. A
placement trial at 48.5% utilization, where the stacks fit, reached -0.248 ns
of placed slack with ideal clocks and 56 tracks of global-route overflow on
51 gcell edges at the south channel mouths.

The new floorplan keeps the north stacks and drops the south ones. The south
row holds single memories, so the south gap carries only pins and there are
no south channels. The two memories that left the south stacks stand in
columns on the side edges. Capture registers are fixed at every memory's
pins, the channels are exclusive fences, and the gaps hold no rows. At 53%
this placed with 0.192 ns of setup slack (ideal clocks, before timing
repair) and 13 tracks of overflow on 11 gcell edges, none of them in a gap.

Six-memory derivative
---------------------

The level ``sar_checker_m6`` holds channel A's matrices in one 512x64
memory (``u_mat_a``) and channel B's eigenvectors in another (``u_eig_b``),
each 784.48 x 191.34 um, beside the same four 64x64 memories
(:doc:`specification`, section Six-memory derivative). It shares no outline
or pin with ``sar_checker``, so its floorplan was derived again from its own
netlist and data flow, with the rules of the sections above. The scripts are
those of ``sar_checker`` with the derivative's settings in
``flow/levels/sar_checker_m6.mk`` (``MACRO_ROWS = columns``,
``RAIL_STACKS = all``, ``RAIL_VIA_COLUMNS = 2``, ``PLACE_DENSITY = 0.50``,
``MEMORY_LEAD_MIN = 0.25``, no die, core or pin file), and the arrangement
is placed by ``flow/macro_columns.tcl``.

The sizes, places, widths and counts below come from the logs, reports and
DEF of the release candidate, which was built by these scripts at commit
c815f17 from an empty build folder (run rebuild-m6-3.0b). The release's
sign-off (run release-3.0) judges that layout. Timing and power figures
are not quoted here, since they are recorded in ``runs/release_3.0.rst``.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script counts the candidate's synthesis of the derivative at
7.272 ns as it counted release 2.0's netlist. It finds 3,376 flip-flops,
each counted as its scan twin, 490,111 um2 of standard cells (every tied
macro pin with a tie cell of its own) and 502,161 um2 of memories. The
flip-flops include the 18 registers of the channels' word flags (change
C3). At 53% that asks for a core of 1.872 mm2, which is rounded to 306 rows
of 3,372 sites at 1.4:1. The margins are two rows south and north, as for
``sar_checker``, and 11.04 um west and east to bring the die to 1.4:1 on
the site grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 1618.56 um x 1156.68 um (1.872 mm2), aspect 1.399
   * - Die
     - 1640.64 um x 1171.80 um (1.9225 mm2), aspect 1.4001
   * - Margins
     - 11.04 um west and east, 7.56 um south and north
   * - Utilization at the floorplan
     - 53.0%

The derivative's limits hold the die between 1.91 and 1.97 mm2, which at 53%
and these margins allows about 485,000 to 515,000 um2 of cells. The die
stays inside that window with no cell added to reach a size. Unlike
``sar_checker``, no die or core is given in the level's settings, so every
build sizes the outline from its own netlist, and the outline check
(``make outline-check LEVEL=sar_checker_m6``) holds it to 53% and 1.4:1
exactly as it does for ``sar_checker``.

Macro arrangement
~~~~~~~~~~~~~~~~~

The two 512x64 memories are read every cycle by the lanes of their channel,
so they take the north corners above the band, with their pin edges down:
``u_mat_a`` above channel A in the west half and ``u_eig_b`` above channel B
in the east half. The four 64x64 memories stand below them, turned a
quarter, in two columns on each side edge with their pin edges towards the
band. The west columns hold the product buffers, which the Hermitian unit
writes and channel A reads, beside the input unit and the demodulator pins.
The east columns hold ``u_wlim``, which channel B and the comparator read,
and ``u_bsum``, beside the comparator, the block-sum unit and the east pins.
In each pair the outer column faces a channel fence for its capture
registers, and the inner column faces the band.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Lower left (um)
   * - ``u_mat_a``
     - north-west corner
     - R0, pins south
     - 11.04, 971.46
   * - ``u_eig_b``
     - north-east corner
     - R0, pins south
     - 844.80, 971.46
   * - ``u_prod1``
     - west outer column, on the west core edge
     - R90, pins east
     - 11.04, 143.64
   * - ``u_prod0``
     - west inner column
     - R90, pins east
     - 127.72, 143.64
   * - ``u_wlim``
     - east outer column, on the east core edge
     - R270, pins west
     - 1564.80, 143.64
   * - ``u_bsum``
     - east inner column
     - R270, pins west
     - 1447.68, 143.64

The north memories stand on the row grid, 1.44 um below the north core
edge. The east memories are moved west onto the site grid, so ``u_eig_b``
ends 0.32 um and ``u_wlim`` 0.44 um short of the east core edge.

The core is 49.60 um wider than the two north memories, and the gap between
them is 49.28 um. No memory pin faces it and no net has to pass through it,
since each north memory's pins face the band or the gap above the columns.
Its rows are removed by the same step as the gaps of ``sar_checker``, but
no funnel is cut below it, since no nets come down into the band there.

The columns run from y 143.64 um to 928.12 um. That leaves a gap of
43.34 um between their tops and the north memories, and 136.08 um of each
side edge below them, where the pins come in.

Channel and gap budgets
~~~~~~~~~~~~~~~~~~~~~~~

The widths are set before the first placement from net counts that
``flow/macro_columns.tcl`` takes by query on the netlist. A count is of the
distinct signal nets on a memory's pins, tie cells aside. Where a width
comes from wires, half of each layer's tracks are left to the cells, as in
section Gap budget.

- Channel. The outer column's nets run along the channel on Metal2 and
  Metal4 (2.08 nets a micron) and leave it at both ends, half at each. Beside
  them lie four rows and the 2 um pin halo for the capture registers
  (17.12 um). ``u_prod1`` has 136 nets (64 read data, 64 write data, 4
  address, 3 control and the clock), because the Hermitian unit writes
  whole words into it, and needs 49.8 um. ``u_wlim`` has 108, since
  the host writes it in 32-bit halves (64 read data, 32 write data, 6
  address, 2 mask, 3 control and the clock), and needs 43.0 um.
- Spare group. A channel must be at least 52 um wide. Its rows stop 5 um
  short of each column and must still take a whole spare group on one row
  (40.3 um with its tie cells), because no row outside the channel lies
  within the spares' reach of the outer column's registers. Both channels
  are set by this minimum, rounded up to whole sites: 52.32 um.
- Gap above the columns. A north memory's pins within 186 um of its outer
  end (two columns, the channel and the 5 um halo) stand over the columns,
  so their nets turn into the band through the gap under the memory, on
  Metal3 and Metal5 (2.38 nets a micron). ``u_mat_a`` and ``u_eig_b`` have
  34 such nets each, which with the four capture rows need 31.4 um. The gap
  is held to at least 40 um and then put on the row grid, which gives
  43.34 um.
- Supply straps. The inner column first stands the channel's width from the
  outer one. A column's Metal4 supply pins run east to west, so each needs a
  TopMetal1 strap of its net across it (section Power grid). The script
  repeats the grid's own strap rule (the width, spacing, pitch and offset of
  ``flow/pdn.tcl`` and its search for an added strap), and while a column
  pin would get no strap it moves the inner column of that side away from
  the outer one by a site. Without this step the grid would stop on such a
  pin after the macros were fixed.

On the derivative's netlist every column pin got a strap at the first try,
so no column was moved. The west channel is 52.32 um wide. The east one is
52.76 um, because each east column is moved west onto the site grid on its
own and the column is not a whole number of sites wide. The floorplan check
fails on a column channel narrower than 52 um, so that its rows still take a
spare group, and on a gap narrower than 40 um.

Capture registers and channel fences
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every memory's 64 capture registers are found by connection and fixed in
front of its pins before global placement, 384 in all: along each north
memory's edge within 10 um of their pins, and along each column in the row
level with its pin, within 15 um. The read data is captured at the pin edge
of every memory, as in ``sar_checker``.

The two channels are exclusive fences of 52.32 um and 52.76 um by
784.48 um. Each holds its outer column's capture registers, their clock gate
and the gate's enable register, and the gates and tie cells that drive only
that memory's inputs (276 for ``u_prod1`` and 214 for ``u_wlim``). Repair
buffers join a fence as in section Channels and capture registers. The
inner columns and the north memories face the band and have no fence. The
spare stage placed 85 groups, 8 of them in the two fences, and no register
stands farther than 130.0 um from a group (run rebuild-m6-3.0b).

Register copies of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fanout check reads the level's own list of copy reasons
(``scripts/copy_reasons_m6.csv``). It differs from that of ``sar_checker``
in three ways. No memory read select is copied, since each channel reads one
memory. The write-mask half select is held twice for each half of each of
the three host-written memories, as in ``sar_checker``, each copy driving
16 mask pins. The channels' word flags are copied once for each byte.

In revision 3.1 (run release-2.4) the placement put 220 copies of the RTL
on their loads and added 58 from placed timing. The fanout check (``make
fanout LEVEL=sar_checker_m6``) on its placed DEF counts 103 copy groups in
20 sets and no register over 32 loads among 3,525, the scan data pins
counted. The flag copies drive at most 11 (``mat_valid_copy``) and 15
(``eig_valid_copy``) loads, and the write-mask copies 17. No copy stands
more than 150 um from its loads (the farthest, a write-mask copy of
``u_wlim``, 138 um), so ``scripts/copy_distance_reasons_m6.csv`` lists
none.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

Revision 3.1 keeps release 3.0's die, core and pins, so that it drops into
a top built for release 3.0. Its level gives the die and core, and the pin
file ``flow/pin_positions_m6.txt`` is generated by ``scripts/pin_file.py``
from release 3.0's final DEF (commit ec68cfe, rebuilt from commit b68d3bf in
an empty folder, 16 of 16 files equal to ``eco/release_3.0_m6.sha256``), as
``sar_checker``'s is from release 2.0's. Left to size itself from revision
3.1's netlist, the floorplan made the die 0.48 um narrower, and the pin
placer moved every east pin with it and ``axi_clk_en`` by 55.7 um.

Release 3.0 placed the pins anew by interface, on the edges of requirement
10 (``flow/pin_edges.tcl``), as below. ``clk`` is placed first, on Metal3 at the
south-west corner, 5 um above the core's south edge (y 12.56 um), with its
shape from x 0 to 0.72 um like every other side pin. Each side
group is held to the span below its columns, ending 5 um short of the
column, where the band and the logic that the pins feed reach the edge. The
south group may use the whole core width. The pin placer orders the pins
within their spans, on Metal3 at the sides and Metal2 and Metal4 on the
south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span given (um)
     - Pins placed (um)
     - Pins
   * - west
     - 17.6 to 138.6
     - 18.06 to 138.18
     - 53: ``dm_valid``, ``dm_last``, ``dm_channel``, ``dm_fwd_i``,
       ``dm_fwd_q``, ``dm_rfl_i``, ``dm_rfl_q``, with ``clk`` at 12.56
   * - east
     - 12.6 to 138.6
     - 76.86 to 138.18
     - 74: ``trip``, ``bs_valid``, ``bs_ready``, ``bs_last``, ``bs_index``,
       ``bs_data``
   * - south
     - 16.0 to 1624.6
     - 16.80 to 1623.84
     - 135: ``s_axi_*``, ``axi_clk_en``, ``rst_n``, ``s_axi_aresetn``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The AXI4-Lite pins, ``axi_clk_en`` and the resets stand between x 626 and
964 um, apart from the four address bits that reach no logic, which the
placer put at the west end (run rebuild-m6-3.0b).

The pin command centres a pin's shape on the location it is given. Until
commit 1219cb0 the hook gave ``clk`` the die's west edge as its location,
so the pin stood half a pin past the edge, from x -0.36 to 0.36 um, and
the abstract's obstructions reached past the die with it. The LEF check of
``make views-check LEVEL=sar_checker_m6`` failed on it in the first release
run (release-3.0a, on commit d8cbcd2), which therefore did not release.
The hook now places ``clk`` half a pin inside the edge and stops the flow
if the placed shape reaches past the die's west edge.

The floorplan check (``make flow-check LEVEL=sar_checker_m6``, run by CI on
every landing) reads the placed DEF with ``--rows columns``. It fails on a
west or east pin that is off its edge, not on Metal3 or outside the span
below its columns, on ``clk`` more than 10 um above the core's south edge,
and on a south pin off Metal2 and Metal4. The same check holds the macro
arrangement: each north memory in its corner, each outer column on its core
edge, the columns of a side level with each other, the channels and the
gaps as above, a fence on each channel and no row under a memory or in the
north gap.

Clock of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The tree is built as in section Clock tree. The trunk of seven
``sg13g2_buf_16`` runs 1284 um from (13.0, 12.6 um), next to the pin, to
the middle of the band (819.9, 489.5 um), which lies between the inner
columns and from the core's south edge to the north memories.

Each channel gets its own tree, which here runs along y: eight leaves of
eight registers joined in pairs up to a root, four levels under the
capture registers' clock gate, and an entry buffer at the channel's south
end (y 153.6 um), the end nearer the trunk. The outer column's clock pin
and the gate's enable register hang from the chain of free buffers, so that
memory leads its registers by about one level. After the tree each entry is
moved up the built tree as for ``sar_checker`` (``flow/cts_repair.tcl``).

The other four memories get a latency target of -0.2 ns on their clock
pins, so that each is clocked about 0.2 ns before its own registers. For the
512x64 memories this is needed, not just helpful. Their read access leaves
about 0.16 ns at the Liberty's largest load before setup and clock OCV with
balanced clocks (:doc:`specification`, section Grade of the derivative), so
their read path is the derivative's first timing risk.

The tree builder does not hold that target exactly. On the derivative's
trial layouts it gave these memories 0.11 to 0.28 ns of lead for the
0.2 ns asked, and the 512x64 read slack followed it. A step after the tree
therefore checks each memory outside the channels (``flow/cts_repair.tcl``).
While a memory's clock pin leads the mean clock arrival of its capture
registers by less than ``MEMORY_LEAD_MIN``, which the derivative's settings
put at 0.25 ns, the pin is moved up its own single-load branch of the tree,
one buffer at a time, as long as that brings it earlier. The channel memories hang from their own
trees and are only reported. ``sar_checker`` sets no minimum and skips the
step. On the release candidate (run rebuild-m6-3.0b) the tree log reads:

.. list-table::
   :header-rows: 1

   * - Memory
     - Lead on its capture registers (ns)
     - Levels moved up
   * - ``u_mat_a``
     - 0.274
     - 0
   * - ``u_eig_b``
     - 0.309
     - 1
   * - ``u_prod0``
     - 0.304
     - 1
   * - ``u_bsum``
     - 0.331
     - 1
   * - ``u_prod1`` (channel)
     - 0.330
     - 0
   * - ``u_wlim`` (channel)
     - 0.306
     - 0

The two channel entries were each moved up one level, after which the
latest register of each channel is clocked before the latest register of
the main tree. The clock tree check
counts the memory clock pins with the registers, so every lead must fit in
the 0.6 ns skew limit. The placement flow records each memory's read path
slack in ``3_place_memories.rpt``, and the tree's figures are in
``6_final_clock.rpt``.

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is that of ``sar_checker`` (section Power grid): Metal1 rails,
TopMetal1 straps 4 um wide in pairs on a 37.8 um pitch over the whole die,
Metal5 straps over the two upright memories, and via stacks from TopMetal1
to the Metal4 supply pins of the columns. The grid added one ``VDD`` strap,
over ``u_prod1`` at x 20.49 um, where no regular strap crosses a pin. The
die holds 44 ``VDD`` and 43 ``VSS`` straps. Every Metal4 supply bar of the
six memories has a via (68 ``VSS!``, 68 ``VDD!`` and 64 ``VDDARRAY!`` bars
each). These figures are those of run rebuild-m6-3.0b.

Every rail keeps its via stack under every strap pair. Revisions 2.0 to
2.2 of ``sar_checker`` thinned the stacks in zones where their global route
overflowed, at the middle gap, the stack corners and over the operand
cells; revision 2.3 keeps them all. The derivative has no stacked memories
and no gap that carries nets, so it keeps the full set of stacks and the
short rail spans between them without the funnels and keep-outs that
``sar_checker`` needs. The final DEF holds 4,653 stacks on ``VDD`` and 4,664 on ``VSS``.

The derivative's rail stacks are two cuts wide (``RAIL_VIA_COLUMNS = 2``,
commit c815f17), as on ``sar_checker``, 0.61 um on Metal2 and Metal4
against 1.02 um for three cuts. Because every stack is kept, the last
tracks of global-route overflow stand in gcells under a strap pair, where
each stack closes vertical tracks at its rail. A narrower stack closes
fewer of them, so the stacks were made two cuts wide rather than dropping
stacks and lengthening the rail spans between them. The cost is in the drop, since two cuts have half
again the via resistance of three. At the top level's stated
feed, with the flow's resistances, the drops ``VDD`` / ``VSS`` of the
two-cut layout were (run m6-trial-h, whose layout equals the release
candidate's):

.. list-table::
   :header-rows: 1

   * - Activity
     - Drop ``VDD`` / ``VSS``
   * - workload
     - 0.069% / 0.092%
   * - default
     - 0.638% / 0.681%

Both stay within the block's 1% share. The release's own figures are
recorded in ``runs/release_3.0.rst``.

Placement density of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative places at a target density of 0.49 (``PLACE_DENSITY`` in
its level's settings), where ``sar_checker`` places at 0.52; release 3.0
placed at 0.50, whose history follows. Because every
rail keeps its via stack, the last tracks of global-route overflow stand in
gcells under a TopMetal1 strap pair. With three-cut stacks such a gcell had
11 of its 17 vertical tracks left for signals. At 0.60 and at 0.55 the
first global route of the stage then ended 1 to 2 tracks over, and at 0.50
the band spread over rows along the south edge that had stood empty and
every route ended with no overflow (commit 8393747).

Moving ``clk`` 0.36 um into the die changed the placement enough to lose
that track. With three-cut stacks the build of commit 1219cb0 from an empty
folder ended every global route one track over at 0.50 (run m6-trial-i),
again in a gcell under a strap pair, and a trial at 0.45 ended two tracks
over (run m6-trial-A). Lower density alone therefore does not give the
track back. With two-cut stacks the routes end as follows:

.. list-table::
   :header-rows: 1

   * - Density
     - Every global route of the stage ends
     - Run
   * - 0.50
     - with no overflow
     - m6-trial-h
   * - 0.55
     - one track over
     - m6-trial-h55
   * - 0.60
     - one track over
     - m6-trial-h60

Release 3.0 kept 0.50, and its margin was still about one track. The
core is sized before placement, so the density changes neither the outline
nor the utilization of 53%.

Revision 3.1, in release 3.0's die and pins, ended the first global route 3
tracks over at 0.50, again in gcells under a strap pair in the band (489.6
to 504.0 um, 223.2 to 237.6 um), and its later routes 1 over. At 0.51 the
first route ended 4 over, and at 0.49 every route ended with no overflow,
so revision 3.1 places at 0.49 (runs/global_route_overflow.rst, Revision
2.4).

On the release candidate (run rebuild-m6-3.0b) the first routes overflowed
by 602 tracks on 472 gcell edges. The router's passes brought that down to
1 track and then to none, the incremental routes after repair ended with
no overflow, and the final congestion report shows no overflow on any
layer, with 23.1% of the signal tracks used (34.0% on Metal2). The
stage's own report puts the tightest area at 86% of what detailed routing
can fill; the separate routability check of ``make route-margin`` is
recorded in ``runs/global_route_overflow.rst`` (Derivative).

Global-route estimate
~~~~~~~~~~~~~~~~~~~~~

The derivative's global-route stage estimates its wires with the values
fitted to the sign-off's extraction (``flow/global_route_rc.tcl``, switched
on by ``GLOBAL_ROUTE_FITTED_RC = 1`` in the level's settings). The
platform's values joined every pin to its gcell's centre and read about 1.3
times the extracted capacitance, so on release 2.2 the estimate put setup
about 0.6 ns below sign-off, and the repair at global route resized 3,272
cells for paths that met. With the fitted values that repair had nothing to
do, the cell area was 8,988 um2 smaller and every extracted slack timed was
the same or better (``runs/grt_correlation.rst``).

The derivative is closed at one period, and its first timing risk is a
memory read with little margin, so the repair at global route must see
slack close to what sign-off will read. It uses the fitted values from its first
layout. Later stages load the platform's values again, so detailed routing,
extraction and the hold repair after routing are unchanged. The values were
fitted on release 2.2's layout. The derivative keeps that kit, gcell size
and routing layers, but the values have not been fitted again or judged on
its netlist and outline.

Against sar_checker's floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - ``sar_checker``
     - ``sar_checker_m6``
   * - Outline
     - release 2.0's, fixed, 1709.76 x 1220.94 um
     - sized from its own netlist by the same rule, 1640.64 x 1171.80 um,
       7.9% less area
   * - North row
     - two stacks of two 256x64, each outer memory facing a channel fence of
       43.76 um
     - one 512x64 in each corner, no channel
   * - 64x64 memories
     - one in each south corner, one column on each side edge
     - two columns on each side edge, the outer one facing a channel fence of
       52.32 or 52.76 um
   * - Gaps
     - three north gaps with 220 channel nets, funnels below them, and a
       south gap for the pins
     - a north gap of 49.28 um with no nets and no funnel, and a gap of
       43.34 um above the columns
   * - Pins
     - fixed where release 2.0 put them, above and below the side columns
     - placed by interface below the columns and along the south edge
   * - Rail stacks
     - two cuts wide, all kept (three cuts, thinned in zones, until
       revision 2.2)
     - two cuts wide, all kept
   * - Placement density
     - 0.52 (0.60 until revision 2.2)
     - 0.50, for the tracks under strap pairs
   * - Memory lead after the tree
     - not checked
     - each memory outside the channels moved up its branch while under
       0.25 ns
   * - Global-route estimate
     - the platform's wire values
     - the fitted wire values
   * - Layout period
     - 6.666 ns, signed off at 150 and 137.5 MHz
     - 7.272 ns, signed off at 137.5 MHz alone

Kept as they are: the sizing rule at 53% and 1.4:1 with its margins,
capture registers fixed at every memory's pins, exclusive channel fences
with their own clock trees, the trunk and the -0.2 ns memory lead, the
straps and their pitch, the spare cell mix and its reach, the scan stitch
with the ``axi_clk`` flip-flops behind one lockup latch, and the register
copies from placed timing.

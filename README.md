# Tomahawk-SCC local-SAR cross-checker

`sar_checker` is the dual-channel local-SAR cross-checker of the Tomahawk-SCC
MRI parallel-transmit safety chip. It takes one current vector from the RF
demodulator every 550 cycles, computes the local SAR of 32 virtual
observation points twice, by two channels with separate arithmetic, and
trips the amplifier when a result exceeds its limit, when the channels
disagree beyond a programmed tolerance, when a stored field fails parity, or
when a vector is missed, early or malformed. Per-point block sums stream to
the safety controller, and the host loads coefficients and limits over
AXI4-Lite. It is one flat level with eight single-port SRAMs on IHP SG13G2,
closed at 137.5 MHz at the slow corner.

![Routed layout of revision 2.1](runs/routed_2.1.png)

The north-west stack holds channel A's matrices, the north-east stack channel
B's eigenvectors, the south corners the first product buffer and the weights
and limits, and the west and east edges the second product buffer and the
block sums (turned a quarter). The logic band lies between them. The vertical
bars are the TopMetal1 supply straps.

## Targets and results

The released design is revision 2.1 (release 2.1, commit 117f584), a drop-in
replacement for release 2.0 with change C2: clock gates on registers that
hold their value bring the workload's power from 23.66 mW to 17.72 mW. The
ports, their behaviour, every latency and `ID` (0x5A4C0200) are revision
2.0's, and the block keeps release 2.0's die, pins, supply straps and
obstructions. Its figures come from run release-2.1, `make signoff
SIGNOFF_ARGS=--record` on a clone of depth 1 of 117f584, which rebuilt the
level to GDS and judged it (`runs/release_2.1.rst`); the Run column names
the check in that run (`sign-off` for the command's checks, `own` for one of
the project's checks in `scripts/`), or another run. Run records are in
`runs/` (`runs/runs.csv` is the table of runs).

| Target (specification) | Measured | Run |
|---|---|---|
| core clock 137.5 MHz (7.272 ns), slow corner, all modes | setup slack +0.503 ns (functional and capture modes), hold slack +0.091 ns (every mode, fast corner) | release-2.1, sign-off `slack` |
| placed timing within 5% of the period (WNS no worse than -0.36 ns) | +0.538 ns at placement, ideal clocks | release-2.1, `3_place_stages.rpt` |
| AXI4-Lite clock 68.75 MHz, divided from `clk` | generated clock on the clock gate, timed with `clk` | release-2.1, sign-off `clocks`, `slack` |
| scan shift 25 MHz | mode `shift` at 40 ns, slack met | release-2.1, sign-off `slack` |
| setup uncertainty 220 ps, hold 50 ps, 5% OCV | in every mode | release-2.1, sign-off `sdc` |
| port budgets (3.3, 3.0, 2.6, 5.8 ns; scan 40%) | met, from the mean clock arrival | release-2.1, sign-off `sdc`, `clocks` |
| clock insertion at most 2.7 ns, skew within 0.6 ns | 2.158 ns, 0.428 ns (slow corner, macro pins included) | release-2.1, own clock-tree-check |
| no register drives more than 32 loads | none over; copy sets listed | release-2.1, own fanout |
| register copies from placed timing, with fanout before and after | 60 copies made from placed timing and one for load count, every RTL copy placed on its loads (`3_place_copies_final.tsv`) | release-2.1, own fanout; placed-copies |
| outline 1.4:1, 53% starting utilization | release 2.0's die 1709.76 x 1220.94 um (1.4004), 2.0875 mm2, and core 1689.60 x 1205.82 um, kept; 53.0% at the floorplan | release-2.1, own outline-check |
| static IR drop within 3% per rail | 0.093% (fed over the straps); 0.53% on the workload at the stated TopMetal2 feed | release-2.1, sign-off `ir`; ir-feed-2.1 |
| power on the workload at most 21.3 mW (the chip's budget, a goal of the project's own) | 17.72 mW (clock network 3.89, registers 5.75, combinational 5.40, memories 2.68) | release-2.1, sign-off `power`, `goals`; `runs/release_2.1.rst` |
| 250 kS/s sustained | 250.0 vectors a ms (FIGURE ksps) | release-2.1, sign-off `bench` (workload) |
| both channels finish a vector in 512 cycles | 512 (FIGURE vector_cycles) | release-2.1, sign-off `bench` (workload) |
| trip latency constant, at most 20 cycles | 8 at every point (FIGURE trip_latency) | release-2.1, sign-off `bench` (trip) |
| every arithmetic stage at least 55% of the period | 79.9% to 88.0% on routed timing | release-2.1, own routed-stage-fill |
| results, block sums and trips bit-exact on the workload | 12 of 12 runs of the locked testbench pass on the RTL, and on the synthesized and final netlists from four start states each | release-2.1, sign-off `bench`, `gatesim` |
| coverage at least 90% of lines and branches | 99.3% of lines, 99.1% of branches | release-2.1, sign-off `coverage` |
| mutants | 28 of 30, 20 of 20 in control logic (the fault bench counts as an extra bench) | release-2.1, sign-off `mutants` |
| the layout is the RTL | `equiv` proves every register of the layout equal to the synthesis, `rtl` the synthesis equal to the RTL | release-2.1, sign-off `equiv`, `rtl` |
| DRC and LVS clean | 0 DRC markers, LVS clean | release-2.1, sign-off `drc`, `lvs` |
| no control output unknown after reset | none unknown, RTL and final netlist | release-2.1, own xprop-check |
| scan chains shift through every flip-flop | 8 chains of 446 or 447, one lockup latch where a chain passes from `clk` to `axi_clk` | release-2.1, own scan-check |
| TopMetal2 spacing (TM2.bR) | no TopMetal2 drawn, 0 violations | release-2.1, own topmetal2-check |
| read data captured with no logic before the register | 512 of 512 read-data nets are two-pin nets from the memory pin to its capture register; the capture registers' clock is gated, their data input is not | release-2.1, counted on the final DEF |
| hold at every memory data input at least 0.075 ns, fast corner | 0.091 ns (`u_mat_a1` `A_DIN[34]`) to 0.120 ns by memory | release-2.1, memory-inputs |
| spare cells within 150 um of every register | 87 groups of 8 cells (696 cells) and 261 tie cells; farthest register 136.7 um from a wholly free group along the routing axes | release-2.1, own spare-check, spare-reach, spares-count |
| global route with no overflow | 0 on the stage's first route and on its incremental route, about one track to spare (tightest area 109% in the router's routability check) | release-2.1, the flow's `5_1_grt.log` (`runs/global_route_overflow.rst`) |
| drop-in for release 2.0: die, pins, straps and obstructions as 2.0's | the abstract equals release 2.0's in 265 pins and 629 shapes; pin order file the same | release-2.1, own abstract-check |
| cell area no more than release 2.0's 591,932 um2 | 585,238 um2, spares included | release-2.1, sign-off `placement` |

Cells: 29,690 after synthesis (29,770 for release 2.0), against the planned
31,000 (`runs/synthesis.rst`). The final layout has 40,301 placed instances,
of which 957 are spare cells and their tie cells, so 39,344 without them;
the spares are left out of every cell count and of the utilization. Cell
area 585,238 um2 with the spares (13,260 um2 of spares). Power on the
workload: 17.7 mW (sign-off, typical corner, extracted parasitics).

## Releases

| Release | Commit | Layout | How to build it | Record |
|---|---|---|---|---|
| 2.1 | 117f584 | revision 2.1: C2 (clock gating) in `rtl/`, placed and routed again in release 2.0's outline and pins | `make signoff`, `make` | `runs/release_2.1.rst`, `runs/power_2.0.rst`, `runs/global_route_overflow.rst` |
| 2.0 | 6e2432f | revision 2.0: C1 in `rtl/`, placed and routed again | `make signoff`, `make` on a clone of depth 1 | `runs/release_2.0.rst`, `runs/global_route_overflow.rst` |
| 1.2.1 | 6f2cbd0 | release 1.1 layout and `eco/rev2.tcl`, from the frozen design and the patches in `eco/` | `make signoff`, `make` on a clone of depth 1 | `runs/release_1.2.1.rst`, `runs/eco_equivalence_1.2.1.rst` |
| 1.2 | 60a8aff | the same layout; RTL of C1 in `rtl/`, base from git history | `make signoff`, `make` (full clone) | `runs/release_1.2.rst`, `runs/eco_1.2.rst` |
| 1.1 | 3c9f8ee | flow of 6c60bf1 | `make signoff`, `make` | `runs/release_1.1.rst` |
| 1.0 | 1dfe2f6 | flow of 649b240 | `make signoff`, `make` | `runs/release_1.0.rst` |

Each release builds from its commit in a clean checkout with an empty
`build/`, by the commands in the table (a full clone for 1.2, whose build
reads release 1.1's RTL from the history). Releases 2.0 and 1.2.1 build on
a clone of depth 1 of their commits, for example:

    git init r20 && cd r20
    git fetch --depth 1 <repository> 6e2432fed87f495ba16729f03f5c0807355042dd
    git checkout FETCH_HEAD
    make signoff && make

and the same with 6f2cbd0470008f2cde5de94a498ca41aeedd51ac for release
1.2.1, whose layout, masks and views are release 1.2's, the metal-only
change C1 on the release 1.1 layout. Each commit's README gives that
release's notes.

## Status

Release 2.1 is signed off. On a clone of depth 1 of 117f584 (run
release-2.1): `make signoff SIGNOFF_ARGS=--record` gave SIGNOFF PASS
(30 checks, the power goal among them) with every own check passing,
the abstract check among them, and an empty change leaving the layout as it
was (21 min 48 s); `signoff run signoff/sar_checker.toml --release` gave SIGNOFF
PASS (31 checks, the 12 faults and the 18 recorded figures among
them; 9 min 43 s); and `make views-check` passed, with the layout and views
equal to `eco/release_2.1.sha256` in 16 files of 16 (2 min 43 s).
`signoff/pending` is empty. Against release 2.0, power fell from 23.66 to
17.72 mW (clock network 6.25 to 3.89 mW, registers 9.16 to 5.75 mW), setup
slack from +0.600 to +0.503 ns and hold from +0.097 to +0.091 ns, and cell
area from 591,932 to 585,238 um2 (`runs/release_2.1.rst`).

Caveats of the figures above:

- The memories' fast view is characterized at -55 C against the cells'
  -40 C, and the fast-corner hold figures rest on that mix.
- The memories are the kit's black boxes in DRC and LVS, and density was
  not checked; metal fill is left to the top level.
- The sign-off's rtl check rests 440 of 13,324 compare points on random
  cycles, not on a proof.
- The global route is clear with about one track to spare: trials one
  change away ended one or two tracks over (`runs/global_route_overflow.rst`).
- The rail stacks left bare below the stack corners and over the
  Hermitian operands raise the drop at the default activity (200 mW, about
  twelve times the workload) to 3.7% / 2.9% with the flow's resistances at
  the stated feed, over the 3% limit on `VDD` (1.6% / 1.7% with the kit's);
  the workload's drop there is 0.53% / 0.38%, within the block's 1% share.
- The power figure is the workload's, on the locked testbench. A mutant
  that holds one of the new clock gates open costs only power, so no test
  can catch it.
- The block's abstract keeps release 2.0's pins, straps and obstructions,
  but its antenna figures and timing views are new; the top must read
  them again (`doc/integration.rst`).

Known misses and weaknesses (`doc/verification.rst`):

- Two mutants of the default draw survive, and neither changes a port.
- The mutant that drops the sequence cause from the start refusal is caught
  only by the fault bench, an extra bench that does not count at a release
  and that the gate-level simulations do not run. The testbench is locked
  for release 2.1, so this stays as it was.
- The seeded mutant draws of release 2.0 left survivors; nine were analysed
  as unreachable or unsettled, and the rest are listed but not analysed.
- Runs from random and all-ones register start states were not repeated
  outside the sign-off's `gatesim`.

Flat timing across a hierarchy does not apply: the block is one flat level.
The chip team's notes are in `doc/integration.rst`.

## RTL freeze

The RTL was frozen at commit 4c1d65a. From there an RTL change needs a
reason from a report, a review or a failing test. Two have been made since:
change C1 (`doc/design_review.rst`, section Changes after release), made in
metal alone for release 1.2 and taken into `rtl/` for revision 2.0, and
change C2, the clock gating of revision 2.1, each gate on the power table's
reason. The outline joined the locked limits as a goal on `die_area_um2` (2.08 to 2.10
mm2).

## Running it

The test command, which the landing check (`.ci/run`) calls:

    make test

It checks the reference model and regenerates the test cases, runs the
testbench and its mutants through the sign-off command
(`signoff run signoff/sar_checker.toml --only lock,design,bench,coverage,mutants`),
runs the fault-injection bench, synthesizes `rtl/`, places it and checks the
floorplan, scan chains and register fanout, proves the placed netlist equal
to the RTL with the sign-off command's `equiv`, and runs the early sign-off
on the placed layout. It takes about five minutes.

    make signoff

builds the level to GDS in `build/flow` and judges it with
`signoff/sar_checker.toml` and the project's own checks (fanout, stage fill,
clock insertion and skew, clock-pin slew, outline, four-state simulation,
scan shift simulation, TopMetal2 spacing, spare cells, spare reach, spare
count, the abstract against release 2.0's) and prints the worst paths of
each mode; it then runs an empty
change through the ECO stage (`make eco-empty`). `SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`. `make` builds the hand-off views: GDS, LEF,
Liberty at each corner, netlist, SPEF, SDC by mode and the pin order. `make
views-check` reads them back against the layout and compares the layout and
views with `eco/release_2.1.sha256`, and `make memory-inputs` prints the
hold at each memory's inputs.

A later change on the 2.1 base is made in metal alone with `make eco
ECO_CHANGES=eco/NAME.tcl` (spare cells, `flow/eco_spares.tcl`); its RTL and
test edits go in patches in `eco/`, applied to a copy by `make eco-copy
ECO_PATCHES=...`, and `make eco-synth ECO_REGISTERS=...` gives the reference
netlist; `make eco-masks` lists the layers that it moved. The layout targets
(`make place`, `make finish`, `make ir-feed`, `make placed-copies`) work on
`build/flow`. `make power-table` splits the sign-off's power by group, unit,
register bank and memory, and `make power-stage POWER_STAGE=...` estimates
it at a layout stage before routing.

The project needs the `signoff` command (sign-off of the level, configured
in `signoff/`), OpenROAD-flow-scripts with the ihp-sg13g2 platform, the IHP
SG13G2 kit, OpenROAD, KLayout, Verilator, Python 3 and, for a change's
patches, `patch`. The synthesis, layout, simulation and equivalence tools
and their use are described in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, design review, test plan |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases |
| `tb/` | self-checking testbench, fault-injection bench, four-state bench |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | layout flow settings and hooks, the ECO script |
| `eco/` | the empty change file, checksums of the 2.1 layout and views (the next ECO base) and of 2.0's, release 2.0's abstract |
| `scripts/` | the project's own checks, the ECO copy and ECO synthesis scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs, run records, pictures |
| `tools/` | tool-specific scripts, make include and notes |

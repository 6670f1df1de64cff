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

![Routed layout of revision 2.0](runs/routed_2.0.png)

The north-west stack holds channel A's matrices, the north-east stack channel
B's eigenvectors, the south corners the first product buffer and the weights
and limits, and the west and east edges the second product buffer and the
block sums (turned a quarter). The logic band lies between them. The vertical
bars are the TopMetal1 supply straps.

## Targets and results

Revision 2.1, a drop-in replacement for release 2.0 that draws 17.7 mW on
the workload against 23.7 mW (clock gating, change C2), is the release
candidate of this commit; its record follows the release run. Until then the
table below is release 2.0's.

The released design is revision 2.0 (release 2.0, commit 6e2432f), the
block's second full-layer spin: change C1 is in the RTL, `ID` reads
0x5A4C0200, and the whole block is placed and routed again, with spare
groups within 150 um of every register along the routing axes and a global
route without overflow. Its figures come from run release-2.0, `make signoff
SIGNOFF_ARGS=--record` on a clone of depth 1 of 6e2432f, which rebuilt the
level to GDS and judged it (`runs/release_2.0.rst`); the Run column names
the check in that run (`sign-off` for the command's checks, `own` for one of
the project's checks in `scripts/`), or another run. Run records are in
`runs/` (`runs/runs.csv` is the table of runs).

| Target (specification) | Measured | Run |
|---|---|---|
| core clock 137.5 MHz (7.272 ns), slow corner, all modes | setup slack +0.600 ns (capture mode; functional +0.703 ns), hold slack +0.097 ns (shift mode, fast corner) | release-2.0, sign-off `slack` |
| placed timing within 5% of the period (WNS no worse than -0.36 ns) | +0.741 ns at placement, ideal clocks | release-2.0, `3_place_stages.rpt` |
| AXI4-Lite clock 68.75 MHz, divided from `clk` | generated clock on the clock gate, timed with `clk` | release-2.0, sign-off `clocks`, `slack` |
| scan shift 25 MHz | mode `shift` at 40 ns, slack met | release-2.0, sign-off `slack` |
| setup uncertainty 220 ps, hold 50 ps, 5% OCV | in every mode | release-2.0, sign-off `sdc` |
| port budgets (3.3, 3.0, 2.6, 5.8 ns; scan 40%) | met, from the mean clock arrival | release-2.0, sign-off `sdc`, `clocks` |
| clock insertion at most 2.7 ns, skew within 0.6 ns | 2.179 ns, 0.433 ns (slow corner, macro pins included) | release-2.0, own clock-tree-check |
| no register drives more than 32 loads | none over; copy sets listed | release-2.0, own fanout |
| register copies from placed timing, with fanout before and after | 23 copies made from placed timing, every RTL copy placed on its loads; none over 150 um from its loads but the outer write-mask copies (reason recorded) | release-2.0, own fanout; placed-copies |
| outline 1.4:1, 53% starting utilization | die 1709.76 x 1220.94 um (1.4004), 2.0875 mm2; core 1689.60 x 1205.82 um, 53.0% | release-2.0, own outline-check |
| static IR drop within 3% per rail | 0.148% (fed over the straps); 0.68% on the workload at the stated TopMetal2 feed | release-2.0, sign-off `ir`; ir-feed-grt20-final |
| 250 kS/s sustained | 250.0 vectors a ms (FIGURE ksps) | release-2.0, sign-off `bench` (workload) |
| both channels finish a vector in 512 cycles | 512 (FIGURE vector_cycles) | release-2.0, sign-off `bench` (workload) |
| trip latency constant, at most 20 cycles | 8 at every point (FIGURE trip_latency) | release-2.0, sign-off `bench` (trip) |
| every arithmetic stage at least 55% of the period | 78.8% to 84.4% on routed timing | release-2.0, own routed-stage-fill |
| results, block sums and trips bit-exact on the workload | 12 of 12 runs pass on the RTL (`start_refusal` among them), and on the synthesized and final netlists from two start states each | release-2.0, sign-off `bench`, `gatesim` |
| coverage at least 90% of lines and branches | 99.3% of lines, 98.8% of branches | release-2.0, sign-off `coverage` |
| mutants | 28 of 30, 20 of 20 in control logic (the fault bench counts as an extra bench) | release-2.0, sign-off `mutants` |
| the layout is the RTL | `equiv` proves every register of the layout equal to the synthesis, `rtl` the synthesis equal to the RTL | release-2.0, sign-off `equiv`, `rtl` |
| DRC and LVS clean | 0 DRC markers, LVS clean | release-2.0, sign-off `drc`, `lvs` |
| no control output unknown after reset | none unknown, RTL and final netlist | release-2.0, own xprop-check |
| scan chains shift through every flip-flop | 8 chains of 440 or 441, one lockup latch where a chain passes from `clk` to `axi_clk` | release-2.0, own scan-check |
| TopMetal2 spacing (TM2.bR) | no TopMetal2 drawn, 0 violations | release-2.0, own topmetal2-check |
| read data captured with no logic before the register | 512 of 512 read-data nets are two-pin nets from the memory pin to its capture register | release-2.0, counted on the final DEF |
| hold at every memory data input at least 0.075 ns, fast corner | 0.098 ns (`u_bsum` `A_DIN[13]`) to 0.103 ns by memory | release-2.0, memory-inputs |
| spare cells within 150 um of every register | 83 groups of 8 cells (664 cells) and 249 tie cells; farthest register 137.3 um from a wholly free group along the routing axes | release-2.0, own spare-check, spare-reach, spares-count |
| global route with no overflow | 0 on the stage's first route and on each incremental route (21 tracks on 20 edges before the fixes) | release-2.0, the flow's `5_1_grt.log` (`runs/global_route_overflow.rst`) |

Cells: 29,770 after synthesis (29,725 for release 1.1), against the planned
31,000 (`runs/synthesis.rst`). The final layout has 40,988 placed instances,
of which 913 are spare cells and their tie cells, so 40,075 without them;
the spares are left out of every cell count and of the utilization. Cell
area 591,932 um2 with the spares (12,650 um2 of spares). Power on the
workload: 23.7 mW (sign-off, typical corner, extracted parasitics).

## Releases

| Release | Commit | Layout | How to build it | Record |
|---|---|---|---|---|
| 2.0 | 6e2432f | revision 2.0: C1 in `rtl/`, placed and routed again | `make signoff`, `make` | `runs/release_2.0.rst`, `runs/global_route_overflow.rst` |
| 1.2.1 | 6f2cbd0 | release 1.1 layout and `eco/rev2.tcl`, from the frozen design and the patches in `eco/` | `make signoff`, `make` on a clone of depth 1 | `runs/release_1.2.1.rst`, `runs/eco_equivalence_1.2.1.rst` |
| 1.2 | 60a8aff | the same layout; RTL of C1 in `rtl/`, base from git history | `make signoff`, `make` (full clone) | `runs/release_1.2.rst`, `runs/eco_1.2.rst` |
| 1.1 | 3c9f8ee | flow of 6c60bf1 | `make signoff`, `make` | `runs/release_1.1.rst` |
| 1.0 | 1dfe2f6 | flow of 649b240 | `make signoff`, `make` | `runs/release_1.0.rst` |

Each release builds from its commit in a clean checkout with an empty
`build/`, by the commands in the table (a full clone for 1.2, whose build
reads release 1.1's RTL from the history). Release 1.2.1 builds on a clone
of depth 1 of its commit:

    git init r121 && cd r121
    git fetch --depth 1 <repository> 6f2cbd0470008f2cde5de94a498ca41aeedd51ac
    git checkout FETCH_HEAD
    make signoff && make

Its layout, masks and views are release 1.2's, the metal-only change C1 on
the release 1.1 layout; its notes are in this README at that commit.

## Status

Release 2.0 is signed off. On a clone of depth 1 of 6e2432f (run
release-2.0): `make signoff SIGNOFF_ARGS=--record` gave SIGNOFF PASS (30
checks) with every own check passing and an empty change leaving the layout
as it was (22 min 5 s); `signoff run signoff/sar_checker.toml --release`
gave SIGNOFF PASS (31 checks, the 11 faults and the 18 recorded figures
among them; 16 min 52 s); and `make views-check` passed, with the layout and
views equal to `eco/release_2.0.sha256` in 16 files of 16 (2 min 38 s).
`signoff/pending` is empty. Against release 1.2.1, setup slack rose to
+0.600 ns, power to 23.7 mW and the static drop to 0.148%, and the spare
reach and the global-route overflow are met (`runs/release_2.0.rst`).

Caveats of the figures above:

- The memories' fast view is characterized at -55 C against the cells'
  -40 C, and the fast-corner hold figures rest on that mix.
- The memories are the kit's black boxes in DRC and LVS, and density was
  not checked; metal fill is left to the top level.
- The sign-off's rtl check rests 446 of 12,769 compare points on random
  cycles, not on a proof.
- The global route is clear with little to spare: variants of the zones
  ended one to ten tracks over (`runs/global_route_overflow.rst`).
- The thinned rail stacks raised the workload's drop at the stated feed
  from 0.17% to 0.68% with the flow's resistances (block share 1%).
- The pins stand on their edges and in their windows as before, but the
  pin placer ordered them for the new placement; the top must read the new
  LEF and pin order (`doc/integration.rst`).

Known misses and weaknesses (`doc/verification.rst`):

- Two mutants of the default draw survive, and neither changes a port.
- The mutant that drops the sequence cause from the start refusal is caught
  by the fault bench, which the sign-off now runs as an extra bench for its
  mutants and coverage; but none of 21 draws took it, so it was shown caught
  on a hand-made copy of the RTL only. An extra bench does not count at a
  release, and the gate-level simulations do not run it.
- The seeded mutant draws left survivors. Seven got better tests after the
  release run (commit dce2604, `doc/verification.rst`), nine were analysed
  as unreachable or unsettled, and the rest are listed but not analysed.
- Runs from random and all-ones register start states were not repeated on
  revision 2.0 outside the sign-off's `gatesim`.

Flat timing across a hierarchy does not apply: the block is one flat level.
The chip team's notes are in `doc/integration.rst`.

## RTL freeze

The RTL was frozen at commit 4c1d65a. From there an RTL change needs a
reason from a report, a review or a failing test. The only one since is
change C1 (`doc/design_review.rst`, section Changes after release), made in
metal alone for release 1.2 and taken into `rtl/` for revision 2.0. The
outline joined the locked limits as a goal on `die_area_um2` (2.08 to 2.10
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
count) and prints the worst paths of each mode; it then runs an empty
change through the ECO stage (`make eco-empty`). `SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`. `make` builds the hand-off views: GDS, LEF,
Liberty at each corner, netlist, SPEF, SDC by mode and the pin order. `make
views-check` reads them back against the layout and compares the layout and
views with `eco/release_2.0.sha256`, and `make memory-inputs` prints the
hold at each memory's inputs.

A later change on the 2.0 base is made in metal alone with `make eco
ECO_CHANGES=eco/NAME.tcl` (spare cells, `flow/eco_spares.tcl`); its RTL and
test edits go in patches in `eco/`, applied to a copy by `make eco-copy
ECO_PATCHES=...`, and `make eco-synth ECO_REGISTERS=...` gives the reference
netlist; `make eco-masks` lists the layers that it moved. The layout targets
(`make place`, `make finish`, `make ir-feed`, `make placed-copies`) work on
`build/flow`.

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

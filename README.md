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

![Routed layout of release 1.2 and 1.2.1](runs/routed_rev2.png)

The north-west stack holds channel A's matrices, the north-east stack channel
B's eigenvectors, the south corners the first product buffer and the weights
and limits, and the west and east edges the second product buffer and the
block sums (turned a quarter). The logic band lies between them. The vertical
bars are the TopMetal1 supply straps.

## Targets and results

The released design is release 1.2.1: the frozen release 1.1 layout with
change C1 made in metal alone, the same layout, masks and views as release
1.2 (`runs/eco_1.2.rst`). Its figures come from run release-1.2.1, `make
signoff SIGNOFF_ARGS=--record` on a clone of depth 1 of 6f2cbd0, which
rebuilt both levels to GDS and judged them (`runs/release_1.2.1.rst`); the
Run column names the check in that run (`sign-off` for the command's checks
with `signoff/sar_checker_rev2.toml`, `own` for one of the project's checks
in `scripts/`), or another run. Placement figures are those of the release
1.1 placement, which the release keeps and rebuilds file for file. Run
records are in `runs/` (`runs/runs.csv` is the table of runs).

| Target (specification) | Measured | Run |
|---|---|---|
| core clock 137.5 MHz (7.272 ns), slow corner, all modes | setup slack +0.541 ns (capture mode, `rst_n` to `s_axi_wready`; functional +0.615 ns), hold slack +0.087 ns (fast corner); the same as release 1.1 | release-1.2.1, sign-off `slack` |
| placed timing within 5% of the period (WNS no worse than -0.36 ns) | +0.544 ns at placement, ideal clocks | release-1.2.1, `3_place_stages.rpt` |
| AXI4-Lite clock 68.75 MHz, divided from `clk` | generated clock on the clock gate, timed with `clk` | release-1.2.1, sign-off `clocks`, `slack` |
| scan shift 25 MHz | mode `shift` at 40 ns, slack met | release-1.2.1, sign-off `slack` |
| setup uncertainty 220 ps, hold 50 ps, 5% OCV | in every mode | release-1.2.1, sign-off `sdc` |
| port budgets (3.3, 3.0, 2.6, 5.8 ns; scan 40%) | met, from the mean clock arrival | release-1.2.1, sign-off `sdc`, `clocks` |
| clock insertion at most 2.7 ns, skew within 0.6 ns | 2.121 ns, 0.397 ns (slow corner, macro pins included) | release-1.2.1, own clock-tree-check |
| no register drives more than 32 loads | 0 of 3,587 over; 20 copy sets listed | release-1.2.1, own fanout |
| register copies near their loads (risks) | 218 copies placed on their loads and 36 made from placed timing; none over 150 um from its loads but the 4 outer write-mask copies (180 to 189 um, reason recorded) | release-1.2.1, own fanout; placed-copies |
| outline 1.4:1, 53% starting utilization | die 1709.76 x 1220.94 um (1.4004), 2.0875 mm2; core 1689.60 x 1205.82 um, 53.0% | release-1.2.1, own outline-check |
| static IR drop within 3% per rail | 0.059% (fed over the straps); 0.17% on the workload at the stated TopMetal2 feed (`runs/ir_feed.rst`) | release-1.2.1, sign-off `ir`; ir-feed-6c60bf1 (release 1.1, no supply shape changed since) |
| 250 kS/s sustained | 250.0 vectors a ms (FIGURE ksps) | release-1.2.1, sign-off `bench` (workload) |
| both channels finish a vector in 512 cycles | 512 (FIGURE vector_cycles) | release-1.2.1, sign-off `bench` (workload) |
| trip latency constant, at most 20 cycles | 8 at every point (FIGURE trip_latency) | release-1.2.1, sign-off `bench` (trip) |
| every arithmetic stage at least 55% of the period | 77.5% to 87.1% on routed timing | release-1.2.1, own routed-stage-fill |
| results, block sums and trips bit-exact on the workload | 12 of 12 runs pass on the patched RTL (`start_refusal` among them), and on the final netlist from two start states each | release-1.2.1, sign-off `bench`, `gatesim` |
| coverage at least 90% of lines and branches | 99.3% of lines, 98.8% of branches | release-1.2.1, sign-off `coverage` |
| mutants | 28 of 30, 20 of 20 in control logic | release-1.2.1, sign-off `mutants` |
| the layout is the RTL | `equiv` proves every register of the layout equal to the ECO synthesis, and `rtl` the ECO synthesis equal to the patched RTL; the equivalence check of `tools/` proves the ECO synthesis and the layout equal to the patched RTL | release-1.2.1, sign-off `equiv`, `rtl`; own release-equivalence |
| change in metal alone | 0 cells added, removed, resized or moved; base layers, pins, pin order, outline and clock tree unchanged; 50 nets rerouted; Metal1 to Metal5 and Via1 to Via4 changed, no supply shape | release-1.2.1, sign-off `frozen`, `goals`; release-1.2, eco-masks |
| same layout as release 1.2 | final DEF, database, netlist, SPEF and GDS and the eleven views equal release 1.2's (GDS without its write dates) | release-1.2.1, views-check |
| DRC and LVS clean | 0 DRC markers, LVS clean | release-1.2.1, sign-off `drc`, `lvs` |
| no control output unknown after reset | none unknown, patched RTL and final netlist | release-1.2.1, own xprop-check |
| scan chains shift through every flip-flop | 8 chains of 442 or 443, one lockup latch where a chain passes from `clk` to `axi_clk` | release-1.2.1, own scan-check |
| TopMetal2 spacing (TM2.bR) | no TopMetal2 drawn, 0 violations | release-1.2.1, own topmetal2-check |
| read data captured with no logic before the register | 512 of 512 read-data nets are two-pin nets | closure-88ae333 (`runs/closure_88ae333.rst`) |
| hold at every memory data input at least 0.075 ns, fast corner | 0.095 ns (`u_mat_a1` `A_DIN[30]`) to 0.112 ns by memory (release 1.1: 0.094 to 0.111) | release-1.2, memory-inputs (same layout) |
| spare cells within about 150 um of every register | 47 groups of 8 cells (376 cells, 1.3%); 16 used by change C1, 360 free; measured along the routing axes, 1212 registers are more than 150 um from a wholly free group (654 in release 1.1, which was placed for 150 um in a straight line) | release-1.2.1, own spare-check, spare-reach (open) |
| global route with no overflow | not met: 8 tracks over on 8 gcell edges, one on each, beside strap via stacks (release 1.0: 190 on 167); detailed routing clean | signoff-6c60bf1, flow (`runs/global_route_overflow.rst`); the layout is release 1.1's |

Cells: 29,725 after synthesis at LANES = 4 (23,424 at LANES = 2, for the
record), against the planned 31,000 (`runs/synthesis.rst`). The ECO
synthesis of release 1.2, the sign-off's reference, has 29,794: release
1.1's synthesis with 100 cells of the patched synthesis in place of 31. The
final layout has 40,704 placed instances, of which 517 are spare cells and
their tie cells, so 40,187 without them. The spares are left out of every
cell count and of the utilization. Cell area 593,479 um2 with the spares
(564,741 um2 in release 1.0). Power on the workload: 23.3 mW (sign-off,
typical corner, extracted parasitics).

## Release 1.2.1

Release 1.2.1 is release 1.2's layout, built and signed off the way the
requirements ask of an ECO. Against release 1.2 (`doc/design_review.rst`,
R36 and R37):

- The checkout holds the frozen design, release 1.1: `rtl/`, `tb/`,
  `model/`, `tests/cases/`, `design.json` and the layout scripts are that
  release's, and `make` builds its layout from them and checks it against
  `eco/release_1.1.sha256`. No git history is needed.
- Change C1's RTL, model, testbench and case edits are patches in `eco/`
  (`rev2_rtl.patch`, `rev2_model.patch`, `rev2_tb.patch`,
  `rev2_cases.patch`). `make eco-copy` applies them to a copy in
  `build/eco_rev2`, which the release's sign-off and benches read; a patch
  that no longer applies stops make with a message.
- `files.synth` of `signoff/sar_checker_rev2.toml` is the ECO synthesis
  (`make release-synth`): release 1.1's synthesis, whose mapping the layout
  keeps, with the fan-in cones of the 7 registers that C1 changes
  (`eco/rev2_registers.txt`) replaced by those of a synthesis of the
  patched copy (`scripts/eco_netlist.py`). The sign-off's `equiv` decides
  every register on it, and the `tool:` row of release 1.2 is gone
  (`runs/eco_equivalence_1.2.1.rst`).

The layout, masks and hand-off views are release 1.2's, byte for byte but
for the GDS write dates (`eco/release_1.2.sha256`, checked by `make
views-check`).

Release 1.2.1 is commit 6f2cbd0; the commits after it add records and
documentation, and the landing check's install of `patch` where it is
missing. On a clone of depth 1 of it (run release-1.2.1,
`runs/release_1.2.1.rst`):

- `make signoff SIGNOFF_ARGS=--record` (40 min 40 s, exit 0): SIGNOFF
  PASS on both levels, the frozen design with `signoff/sar_checker.toml`
  (30 checks passed) and release 1.2 with `signoff/sar_checker_rev2.toml`
  (31 passed, `equiv` among them); the frozen layout matched release 1.1's
  checksums; every own check passes but the spare reach, which is open; the
  equivalence check of `tools/` answers EQUIVALENT on the ECO synthesis and
  on the patched layout; the patched copy's model, cases, bench and fault
  bench pass; `runs/signoff.csv` changed in one figure, release 1.2's
  `synth_cells` (29,766 to 29,794, the ECO synthesis)
- `signoff run signoff/sar_checker.toml --release` (9 min 23 s): SIGNOFF
  PASS, 31 checks, the 11 faults and the 18 recorded figures among them
- `signoff run signoff/sar_checker_rev2.toml --release` (14 min 32 s):
  SIGNOFF PASS, 32 checks, the 13 faults (the change file's two included)
  and the 18 recorded figures among them
- `make views-check` (2 min 1 s): PASS, and all 16 files equal release
  1.2's

| Release | Commit | Layout | How to build it | Record |
|---|---|---|---|---|
| 1.2.1 | 6f2cbd0 | release 1.1 layout and `eco/rev2.tcl`, from the frozen design and the patches in `eco/` | `make signoff`, `make` | `runs/release_1.2.1.rst`, `runs/eco_equivalence_1.2.1.rst` |
| 1.2 | 60a8aff | the same layout; RTL of C1 in `rtl/`, base from git history | `make signoff`, `make` (full clone) | `runs/release_1.2.rst`, `runs/eco_1.2.rst` |
| 1.1 | 3c9f8ee | flow of 6c60bf1 | `make signoff`, `make` | `runs/release_1.1.rst` |
| 1.0 | 1dfe2f6 | flow of 649b240 | `make signoff`, `make` | `runs/release_1.0.rst` |

Each release builds from its commit: check it out in a clean clone (a full
clone for 1.2, whose build reads release 1.1's RTL from the history) and run
the commands with an empty `build/`.

## Release 1.2

Release 1.2 carries change C1 (`doc/design_review.rst`, Changes after
release), made in metal alone on the release 1.1 layout, the tape-out base:

- a `CTRL` write of `RUN` = 1 while the checker is stopped, with any
  `TRIP_CAUSE` bit set, changes nothing and ends with SLVERR; the host must
  clear every latched cause before a new run (`doc/interface.rst`, rows
  marked C1)
- `ID` reads 0x5A4C0002, the metal revision

It is tested by the `start_refusal` run and the fault bench
(`doc/verification.rst`). The change file `eco/rev2.tcl` connects 16 spare
cells of six groups with `make eco`; 47 nets are routed again, and nine
masks change (Metal1 to Metal5, Via1 to Via4). The worst setup and hold
slack are those of release 1.1; the changed paths in the register file lost
up to 1.2 ns and keep at least 1.6 ns (`runs/eco_1.2.rst`). The sign-off
configuration `signoff/sar_checker_rev2.toml` includes the same limits and
adds `[frozen]` (start: the rebuilt release 1.1 DEF; kept: base layers,
pins, pin order, outline, clock tree), goals of no cell added, removed,
resized or moved, and two faults of the change file.

Release 1.2 itself (commit 60a8aff, run release-1.2,
`runs/release_1.2.rst`) ended SIGNOFF OPEN, with `equiv` under a `tool:`
row: compared with a fresh synthesis of the patched RTL, its prover left 42
registers of two unchanged multipliers undecided. Release 1.2.1 replaces
that comparison.

## Release 1.1

Release 1.1 is the tape-out base: later functional changes can be made in
metal alone. The RTL is still that of 4c1d65a. Against release 1.0 it adds:

- register copies made from placed timing: every RTL copy moves onto its
  own loads, and 36 copies were added where a register with less than 15%
  of the period drives loads in two places (`flow/register_copies.tcl`,
  `runs/register_copies.rst`, `runs/exit_criteria.rst` section 4)
- 47 groups of spare cells within 150 um of every register, their check,
  and a metal-only ECO script, `make eco ECO_CHANGES=...`
  (`flow/spare_cells.tcl`, `flow/eco_spares.tcl`, `runs/spares.rst`)
- the global-route fixes: three-cut rail via stacks, the Metal2 reserve
  only where rows stand, funnels below the north gaps and the middle gap on
  whole gcells (190 to 8 tracks of overflow, `runs/global_route_overflow.rst`)
- hold at the memories: the flow reads parasitics as the sign-off does and
  repairs hold again on the extracted routed layout; the worst memory input
  went from +0.037 to +0.094 ns (`runs/memory_hold.rst`)

Setup slack is +0.541 ns against 1.0's +0.486 ns. The worst path is now an
output path in capture mode; channel B's first stage, which bound 1.0, has
+0.615 ns (from a held-vector operand copy placed on its loads).

Release 1.1 is commit 3c9f8ee. On a clean checkout of it, `make signoff
SIGNOFF_ARGS=--record` rebuilt the level to GDS and gave SIGNOFF PASS with
every own check passing (20 min 17 s) and wrote exactly the committed
`runs/signoff.csv`; `signoff run signoff/sar_checker.toml --release` gave
SIGNOFF PASS with all 31 checks, the 11 faults and the 18 recorded figures
included (8 min 55 s); and `make views-check` passed (`runs/release_1.1.rst`).

## Status

Release 1.2.1 passes the sign-off command: on a clone of depth 1 of
6f2cbd0, `make signoff` gave SIGNOFF PASS on both levels, and the release
runs of both configurations gave SIGNOFF PASS. `signoff/pending` holds no
item of the command's own. Every own check passes but one: the spare reach
fails and is reported open. A design is signed off when the command passes
at every level and the project's own checks pass, so release 1.2.1 is not
signed off in full while the spare reach stays open; it can't be mended
without a new placement.

Two project items stand in `signoff/pending`; both belong to the release
1.1 placement, which a metal-only change can't move
(`doc/design_review.rst`, R34 and R38):

- Global routing ends with 8 tracks of overflow on 8 gcell edges, one track
  on each, where a strap pair's via stacks meet the band's densest wiring.
  Three changes (placement density, the placer's routing target, no copies
  for timing) did not remove it, and fewer cuts in the via stacks would
  raise the static drop (`runs/global_route_overflow.rst`).
- The spare reach (`make spare-reach`): measured along the routing axes, as
  the ECO script measures, 654 registers of the release 1.1 layout are more
  than 150 um from a spare group, and after change C1 1212 are more than
  150 um from a group that is still wholly free. `make signoff` runs it and
  reports it as open. `doc/floorplan.rst` (Spare cells) gives the number of
  groups that a later base needs.

Caveats of the figures above:

- The memories' fast view is characterized at -55 C against the cells'
  -40 C, and the fast-corner hold figures rest on that mix.
- The memories are the kit's black boxes in DRC and LVS, and density was
  not checked; metal fill is left to the top level.
- The clock trunk reaches the middle of the band later than the plan's
  0.7 ns budget; the insertion as a whole is within 2.7 ns.
- The sign-off's rtl check rests 441 of 13,225 compare points on random
  cycles, not on a proof.
- The equivalence check of `tools/` assumes that each register copy of the
  layout powers up like its original; copies have no reset
  (`tools/README.rst`).
- The ECO synthesis takes its list of changed registers from
  `eco/rev2_registers.txt`; a register left out makes the equivalence
  check of `tools/` fail (seen once, `runs/eco_equivalence_1.2.1.rst`).

Known misses:

- Two mutants survive, which change no port (`doc/verification.rst`). The
  sign-off's draw put no mutant on the terms of change C1; one drawn with
  another seed and fourteen applied by hand were caught, but the one that
  drops the sequence cause from the refusal is caught only by the fault
  bench, since no port can set that cause.

Flat timing across a hierarchy does not apply: the block is one flat level.
The chip team's notes are in `doc/integration.rst`.

## RTL freeze

The RTL was frozen at commit 4c1d65a. From there an RTL change needs a
reason from a report, a review or a failing test. The only one since is
change C1 of release 1.2 (`doc/design_review.rst`, section Changes after
release), made in metal alone. `rtl/` stays as frozen; the change is a
patch in `eco/`. The outline joined the locked limits as a
goal on `die_area_um2` (2.08 to 2.10 mm2).

## Running it

The test command, which the landing check (`.ci/run`) calls:

    make test

It checks the reference model and regenerates the test cases, runs the
testbench and its mutants through the sign-off command
(`signoff run signoff/sar_checker.toml --only lock,design,bench,coverage,mutants`),
runs the fault-injection bench, does the same for the patched copy of
release 1.2 (`make eco-bench`, with `signoff/sar_checker_rev2.toml`),
synthesizes `rtl/`, places it and checks the floorplan, scan chains and
register fanout, proves the placed netlist equal to the RTL with the
sign-off command's `equiv`, and runs the early sign-off on the placed
layout. It takes about five minutes.

    make signoff

builds both levels to GDS and judges them. The frozen design (`rtl/`) is
built in `build/flow`, checked against `eco/release_1.1.sha256` and judged
with `signoff/sar_checker.toml` and the project's own checks (fanout, stage
fill, clock insertion and skew, clock-pin slew, outline, four-state
simulation, scan shift simulation, TopMetal2 spacing, spare cells) and the
worst paths of each mode. The change file `eco/rev2.tcl` is then made on
it, the patched copy and the ECO synthesis are made, and release 1.2 is
judged with `signoff/sar_checker_rev2.toml`, the same own checks on its
layout, the equivalence check of `tools/` and the spare reach, which is
open. `SIGNOFF_ARGS=--record` renews both levels' rows of
`runs/signoff.csv`. `make` builds the hand-off views of the release: GDS,
LEF, Liberty at each corner, netlist, SPEF, SDC by mode and the pin order.
`make views-check` reads them back against the release layout and compares
the layout and views with `eco/release_1.2.sha256`, `make memory-inputs`
prints the hold at each memory's inputs, and `make eco-masks` lists the
layers that the change moved. `make eco ECO_CHANGES=eco/NAME.tcl` makes a
metal-only change with the spare cells. The layout targets (`make place`,
`make finish`, `make ir-feed`, `make placed-copies`) work on `build/flow`.

The project needs the `signoff` command (sign-off of the level, configured
in `signoff/`), OpenROAD-flow-scripts with the ihp-sg13g2 platform, the IHP
SG13G2 kit, OpenROAD, KLayout, Verilator, Python 3 and `patch`. The
synthesis, layout, simulation and equivalence tools and their use are
described in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, design review, test plan |
| `rtl/` | SystemVerilog, one module per file (the frozen design, release 1.1) |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases |
| `tb/` | self-checking testbench, fault-injection bench, four-state bench |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | layout flow settings and hooks, the ECO script |
| `eco/` | change C1: change file, RTL and test patches, its register list; checksums of releases 1.1 and 1.2 |
| `scripts/` | the project's own checks, the ECO copy and ECO synthesis scripts |
| `signoff/` | sign-off configurations (the frozen design and release 1.2), locked limits, open items |
| `runs/` | table of runs, run records, pictures |
| `tools/` | tool-specific scripts, make include and notes |

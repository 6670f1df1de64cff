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

![Routed layout of release 1.2](runs/routed_rev2.png)

The north-west stack holds channel A's matrices, the north-east stack channel
B's eigenvectors, the south corners the first product buffer and the weights
and limits, and the west and east edges the second product buffer and the
block sums (turned a quarter). The logic band lies between them. The vertical
bars are the TopMetal1 supply straps.

## Targets and results

Release 1.2 is the release 1.1 layout with change C1 made in metal alone:
the same cells in the same places, 16 spare cells connected and 50 nets
routed again (`runs/eco_1.2.rst`). Figures of the routed layout come from
the release 1.2 run, `make signoff SIGNOFF_ARGS=--record` on a clean
checkout of 60a8aff (run release-1.2, `runs/release_1.2.rst`). Placement
figures come from the placement that release 1.2 keeps, that of release
1.1's layout flow (6c60bf1), which the release 1.2 build makes again from
its commit and checks file for file. Run records are in `runs/`
(`runs/runs.csv` is the table of runs); `sign-off` means the sign-off
command's full run, `own` one of the project's own checks in `scripts/`.

| Target (specification) | Measured | Run | Layout |
|---|---|---|---|
| core clock 137.5 MHz (7.272 ns), slow corner, all modes | setup slack +0.541 ns (capture mode, `rst_n` to `s_axi_wready`; functional +0.615 ns), hold slack +0.087 ns (fast corner); release 1.1: the same | sign-off | 1.2 |
| placed timing within 5% of the period (WNS no worse than -0.36 ns) | +0.544 ns at placement, ideal clocks | release-1.2 (`3_place_stages.rpt`) | 1.1 placement |
| AXI4-Lite clock 68.75 MHz, divided from `clk` | generated clock on the clock gate, timed with `clk` | sign-off | 1.2 |
| scan shift 25 MHz | mode `shift` at 40 ns, slack met | sign-off | 1.2 |
| setup uncertainty 220 ps, hold 50 ps, 5% OCV | in every mode (check `sdc`) | sign-off | 1.2 |
| port budgets (3.3, 3.0, 2.6, 5.8 ns; scan 40%) | met, from the mean clock arrival (checks `sdc`, `clocks`) | sign-off | 1.2 |
| clock insertion at most 2.7 ns, skew within 0.6 ns | 2.121 ns, 0.397 ns (slow corner, macro pins included) | own, clock-tree-check | 1.2 |
| no register drives more than 32 loads | 0 of 3,587 over; 20 copy sets listed | own, fanout | 1.1 placement |
| register copies near their loads (risks) | 218 copies placed on their loads and 36 made from placed timing; none over 150 um from its loads but the 4 outer write-mask copies (180 to 189 um, reason recorded) | own, fanout, placed-copies | 1.1 placement |
| outline 1.4:1, 53% starting utilization | die 1709.76 x 1220.94 um (1.4004), 2.0875 mm2; core 1689.60 x 1205.82 um, 53.0% | own, outline-check | 1.2 |
| static IR drop within 3% per rail | 0.059% (sign-off, fed over the straps); 0.17% on the workload at the stated TopMetal2 feed (`runs/ir_feed.rst`) | sign-off; ir-feed-6c60bf1 | 1.2; 1.1 (no supply shape changed) |
| 250 kS/s sustained | 250.0 vectors a ms (FIGURE ksps) | testbench workload | RTL of 1.2 |
| both channels finish a vector in 512 cycles | 512 (FIGURE vector_cycles) | testbench workload | RTL of 1.2 |
| trip latency constant, at most 20 cycles | 8 at every point (FIGURE trip_latency) | testbench trip | RTL of 1.2 |
| every arithmetic stage at least 55% of the period | 77.5% to 87.1% on routed timing | own, routed-stage-fill | 1.2 |
| results, block sums and trips bit-exact on the workload | 12 of 12 runs pass on the RTL (`start_refusal` among them), and on the final netlist from two start states each | sign-off `bench`, `gatesim` | 1.2 |
| coverage at least 90% of lines and branches | 99.3% of lines, 98.8% of branches | sign-off `coverage` | RTL of 1.2 |
| mutants | 28 of 30, 20 of 20 in control logic | sign-off `mutants` | RTL of 1.2 |
| the layout is the RTL | rtl check passes; equiv proves all but 42 registers of two unchanged multipliers, which the equivalence check of `tools/` proves (EQUIVALENT) | sign-off `rtl`, `equiv`; own, release-equivalence | 1.2 |
| change in metal alone | 0 cells added, removed, resized or moved; base layers, pins, pin order, outline and clock tree unchanged; 50 nets rerouted; Metal1 to Metal5 and Via1 to Via4 changed, no supply shape | sign-off `frozen`; own, eco-masks | 1.2 |
| DRC and LVS clean | 0 DRC markers, LVS clean | sign-off | 1.2 |
| no control output unknown after reset | none unknown, RTL and final netlist | own, xprop-check | 1.2 |
| scan chains shift through every flip-flop | 8 chains of 442 or 443, one lockup latch where a chain passes from `clk` to `axi_clk` | own, scan-check | 1.2 |
| TopMetal2 spacing (TM2.bR) | no TopMetal2 drawn, 0 violations | own, topmetal2-check | 1.2 |
| read data captured with no logic before the register | 512 of 512 read-data nets are two-pin nets | `runs/closure_88ae333.rst` | 88ae333 |
| hold at every memory data input at least 0.075 ns, fast corner | 0.095 ns (`u_mat_a1` `A_DIN[30]`) to 0.112 ns by memory (release 1.1: 0.094 to 0.111) | own, memory-inputs | 1.2 |
| spare cells within about 150 um of every register | 47 groups of 8 cells (376 cells, 1.3%); 16 used by change C1, 360 free; measured along the routing axes, 1212 registers are more than 150 um from a wholly free group (654 in release 1.1, which was placed for 150 um in a straight line) | own, spare-check, spare-reach (open) | 1.2 |
| global route with no overflow | not met: 8 tracks over on 8 gcell edges, one on each, beside strap via stacks (release 1.0: 190 on 167); detailed routing clean | flow, `runs/global_route_overflow.rst` | 1.1 (unchanged by the change) |

Cells: 29,725 after synthesis at LANES = 4 (23,424 at LANES = 2, for the
record), against the planned 31,000 (`runs/synthesis.rst`). The release 1.2
RTL synthesizes to 29,766 cells, the reference of the release 1.2 sign-off;
the layout keeps release 1.1's synthesis and adds 16 spare gates to it. The final layout
has 40,704 placed instances, of which 517 are spare cells and their tie
cells, so 40,187 without them. The spares are left out of every cell count
and of the utilization. Cell area 593,479 um2 with the spares (564,741 um2
in release 1.0). Power on the workload: 23.3 mW (sign-off, typical corner,
extracted parasitics).

## Release 1.2

Release 1.2 carries change C1 (`doc/design_review.rst`), made in metal alone
on the release 1.1 layout, the tape-out base:

- a `CTRL` write of `RUN` = 1 while the checker is stopped, with any
  `TRIP_CAUSE` bit set, changes nothing and ends with SLVERR; the host must
  clear every latched cause before a new run (`doc/interface.rst`)
- `ID` reads 0x5A4C0002, the metal revision

The RTL change is in `rtl/reg_file.sv`, tested by the `start_refusal` run
and the fault bench (`doc/verification.rst`). `make signoff` rebuilds the
release 1.1 layout from the RTL of its commit (git history, so a shallow
clone stops with a message), checks it file for file against
`eco/release_1.1.sha256`, and applies the change file `eco/rev2.tcl` with
`make eco`: 16 spare cells of six groups, 47 nets routed again, nine masks
(Metal1 to Metal5, Via1 to Via4). It then synthesizes `rtl/` with release
1.1's operator choices and judges the result with
`signoff/sar_checker_rev2.toml`, which includes the same limits and adds
`[frozen]` (start: the rebuilt release 1.1 DEF; kept: base layers, pins,
pin order, outline, clock tree), goals of no cell added, removed, resized or
moved, and two faults of the change file (`runs/eco_1.2.rst`).

The worst setup and hold slack are those of release 1.1. The changed paths
in the register file lost up to 1.2 ns and keep at least 1.6 ns.

Release 1.2 is commit 60a8aff; the commits after it add records and
documentation only. On a clean checkout of it (run release-1.2,
`runs/release_1.2.rst`):

- `make signoff SIGNOFF_ARGS=--record` (25 min 43 s): SIGNOFF OPEN, 30
  checks passed and `equiv` open on its `tool:` row; every own check passes
  but the spare reach, which is open; the equivalence check of `tools/`
  answers EQUIVALENT; `runs/signoff.csv` unchanged; exit 0
- `signoff run signoff/sar_checker_rev2.toml --release` (25 min 12 s):
  SIGNOFF FAIL on `equiv` alone, since a release admits no open item; 31
  checks passed, the 13 faults and the 18 recorded figures among them
- `make views-check` (3 min 38 s): PASS

| Release | Commit | Layout | Record |
|---|---|---|---|
| 1.2 | 60a8aff | release 1.1 layout and `eco/rev2.tcl` | `runs/release_1.2.rst`, `runs/eco_1.2.rst` |
| 1.1 | 3c9f8ee | flow of 6c60bf1 | `runs/release_1.1.rst` |
| 1.0 | 1dfe2f6 | flow of 649b240 | `runs/release_1.0.rst` |

Releases 1.1 and 1.0 stay buildable from their commits: check the commit
out in a clean clone and run `make signoff` (or `make` for the views) with
an empty `build/`.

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

Release 1.2 is not signed off in full: its sign-off run ends SIGNOFF OPEN
with one item of the command's own in `signoff/pending`. The prover of the
`equiv` check leaves 42 registers undecided, the products of lane 1 of the
Hermitian unit, whose RTL did not change: the release 1.2 synthesis maps
these two 13 x 13 multipliers afresh, while the layout keeps release 1.1's
mapping. The row's reason starts with `tool:`. Against release 1.1's
synthesis the same check proves every register but the 7 that change C1
alters, and the equivalence check of `tools/` proves the patched netlist
equal to the RTL in `rtl/` (`make release-equivalence`, run by `make
signoff`); the `rtl` check and the gate simulation of every bench run pass
on it. Every other check of the command passes, and so does every own
check but the spare reach.

Two project items stand in `signoff/pending` too:

- Global routing ends with 8 tracks of overflow on 8 gcell edges, one track
  on each, where a strap pair's via stacks meet the band's densest wiring.
  Three changes (placement density, the placer's routing target, no copies
  for timing) did not remove it, and fewer cuts in the via stacks would
  raise the static drop (`runs/global_route_overflow.rst`). The layout is
  release 1.1's, so it stands as it was.
- The spare reach (`make spare-reach`): measured along the routing axes, as
  the ECO script measures, 654 registers of the release 1.1 layout are more
  than 150 um from a spare group, and after change C1 1212 are more than
  150 um from a group that is still wholly free. `make signoff` runs it and
  reports it as open.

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
release), made in metal alone. The outline joined the locked limits as a
goal on `die_area_um2` (2.08 to 2.10 mm2).

## Running it

The test command, which the landing check (`.ci/run`) calls:

    make test

It checks the reference model and regenerates the test cases, runs the
testbench and its mutants through the sign-off command
(`signoff run signoff/sar_checker.toml --only lock,design,bench,coverage,mutants`),
runs the fault-injection bench, synthesizes `rtl/`, places it and checks the
floorplan, scan chains and register fanout, proves the placed netlist equal
to the RTL with the sign-off command's `equiv`, and runs the early sign-off
on the placed layout. It takes about four minutes.

    make signoff

builds the release and judges it: the release 1.1 layout from its commit,
checked against its checksums, the change file `eco/rev2.tcl` on it, and
the synthesis of `rtl/`; then the sign-off command with
`signoff/sar_checker_rev2.toml`, the project's own checks (fanout, stage
fill, clock insertion and skew, clock-pin slew, outline, four-state
simulation, scan shift simulation, TopMetal2 spacing, spare cells), the
worst paths of each mode, the equivalence check of `tools/` on the patched
netlist, and the spare reach, which is open (`SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`). `make` builds the hand-off views of the release: GDS,
LEF, Liberty at each corner, netlist, SPEF, SDC by mode and the pin order.
`make views-check` reads them back against the release layout, `make
memory-inputs` prints the hold at each memory's inputs, and `make
eco-masks` lists the layers that the change moved. `make eco
ECO_CHANGES=eco/NAME.tcl` makes a metal-only change with the spare cells.
The layout targets (`make place`, `make finish`, `make ir-feed`, `make
placed-copies`) work on `build/flow`, a layout of `rtl/` from synthesis, as
CI builds it.

The project needs the `signoff` command (sign-off of the level, configured
in `signoff/`), OpenROAD-flow-scripts with the ihp-sg13g2 platform, the IHP
SG13G2 kit, OpenROAD, KLayout, Verilator, Python 3 and git with the full
history (the release 1.1 base). The synthesis, layout, simulation and
equivalence tools and their use are described in `tools/README.rst`.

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
| `eco/` | change files of metal-only changes, release 1.1's checksums |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations (the RTL's layout and release 1.2), locked limits, open items |
| `runs/` | table of runs, run records, pictures |
| `tools/` | tool-specific scripts, make include and notes |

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

![Routed layout of release 1.1](runs/routed_6c60bf1.png)

The north-west stack holds channel A's matrices, the north-east stack channel
B's eigenvectors, the south corners the first product buffer and the weights
and limits, and the west and east edges the second product buffer and the
block sums (turned a quarter). The logic band lies between them. The vertical
bars are the TopMetal1 supply straps.

## Targets and results

Figures come from the runs named in the table, on the layout built from the
commit given. 6c60bf1 is the layout flow of release 1.1 (commit 3c9f8ee), and
its layout was signed off as signoff-6c60bf1 and again from a clean checkout
of 3c9f8ee (`runs/release_1.1.rst`). Run records are in `runs/` (`runs/runs.csv` is the
table of runs); `sign-off` means the sign-off command's full run, `own` one
of the project's own checks in `scripts/`.

| Target (specification) | Measured | Run | Commit |
|---|---|---|---|
| core clock 137.5 MHz (7.272 ns), slow corner, all modes | setup slack +0.541 ns (capture mode, `rst_n` to `s_axi_wready`; functional +0.615 ns), hold slack +0.087 ns (fast corner) | sign-off | 6c60bf1 |
| placed timing within 5% of the period (WNS no worse than -0.36 ns) | +0.544 ns at placement, ideal clocks | signoff-6c60bf1 (`3_place_stages.rpt`) | 6c60bf1 |
| AXI4-Lite clock 68.75 MHz, divided from `clk` | generated clock on the clock gate, timed with `clk` | sign-off | 6c60bf1 |
| scan shift 25 MHz | mode `shift` at 40 ns, slack met | sign-off | 6c60bf1 |
| setup uncertainty 220 ps, hold 50 ps, 5% OCV | in every mode (check `sdc`) | sign-off | 6c60bf1 |
| port budgets (3.3, 3.0, 2.6, 5.8 ns; scan 40%) | met, from the mean clock arrival (checks `sdc`, `clocks`) | sign-off | 6c60bf1 |
| clock insertion at most 2.7 ns, skew within 0.6 ns | 2.121 ns, 0.397 ns (slow corner, macro pins included) | own, clock-tree-check | 6c60bf1 |
| no register drives more than 32 loads | 0 of 3,587 over; 20 copy sets listed | own, fanout | 6c60bf1 |
| register copies near their loads (risks) | 218 copies placed on their loads and 36 made from placed timing; none over 150 um from its loads but the 4 outer write-mask copies (180 to 189 um, reason recorded) | own, fanout, placed-copies | 6c60bf1 |
| outline 1.4:1, 53% starting utilization | die 1709.76 x 1220.94 um (1.4004), 2.0875 mm2; core 1689.60 x 1205.82 um, 53.0% | own, outline-check | 6c60bf1 |
| static IR drop within 3% per rail | 0.059% (sign-off, fed over the straps); 0.17% on the workload at the stated TopMetal2 feed (`runs/ir_feed.rst`) | sign-off; ir-feed-6c60bf1 | 6c60bf1 |
| 250 kS/s sustained | 250.0 vectors a ms (FIGURE ksps) | testbench workload | 6c60bf1 |
| both channels finish a vector in 512 cycles | 512 (FIGURE vector_cycles) | testbench workload | 6c60bf1 |
| trip latency constant, at most 20 cycles | 8 at every point (FIGURE trip_latency) | testbench trip | 6c60bf1 |
| every arithmetic stage at least 55% of the period | 77.5% to 87.1% on routed timing | own, routed-stage-fill | 6c60bf1 |
| results, block sums and trips bit-exact on the workload | 12 of 12 runs pass on the RTL, and on the final netlist from four start states | sign-off `bench`, `gatesim` | 6c60bf1 |
| coverage at least 90% of lines and branches | 99.3% of lines, 98.8% of branches | sign-off `coverage` | 6c60bf1 |
| mutants | 29 of 30, 20 of 20 in control logic | sign-off `mutants` | 6c60bf1 |
| DRC and LVS clean | 0 DRC markers, LVS clean | sign-off | 6c60bf1 |
| no control output unknown after reset | none unknown, RTL and final netlist | own, xprop-check | 6c60bf1 |
| scan chains shift through every flip-flop | 8 chains of 442 or 443, one lockup latch where a chain passes from `clk` to `axi_clk` | own, scan-check | 6c60bf1 |
| TopMetal2 spacing (TM2.bR) | no TopMetal2 drawn, 0 violations | own, topmetal2-check | 6c60bf1 |
| read data captured with no logic before the register | 512 of 512 read-data nets are two-pin nets | `runs/closure_88ae333.rst` | 88ae333 |
| hold at every memory data input at least 0.075 ns, fast corner | 0.094 ns (`u_mat_a1` `A_DIN[30]`) to 0.111 ns by memory | own, memory-inputs | 6c60bf1 |
| spare cells within about 150 um of every register | 47 groups of 8 cells (376 cells, 1.3%), farthest register 142.1 um | own, spare-check | 6c60bf1 |
| global route with no overflow | not met: 8 tracks over on 8 gcell edges, one on each, beside strap via stacks (release 1.0: 190 on 167); detailed routing clean | flow, `runs/global_route_overflow.rst` | 6c60bf1 |

Cells: 29,725 after synthesis at LANES = 4 (23,424 at LANES = 2, for the
record), against the planned 31,000 (`runs/synthesis.rst`). The final layout
has 40,704 placed instances, of which 517 are spare cells and their tie
cells, so 40,187 without them. The spares are left out of every cell count
and of the utilization. Cell area 593,479 um2 with the spares (564,741 um2
in release 1.0). Power on the workload: 23.3 mW (sign-off, typical corner,
extracted parasitics).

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

| Release | Commit | Layout flow | Record |
|---|---|---|---|
| 1.1 | 3c9f8ee | 6c60bf1 | `runs/release_1.1.rst` |
| 1.0 | 1dfe2f6 | 649b240 | `runs/release_1.0.rst` |

Release 1.0 stays buildable from its commit: `git checkout 1dfe2f6` in a
clean clone, then `make signoff` (or `make` for the views) rebuilds it from
the RTL, with an empty `build/`.

## Status

The release 1.1 layout gives SIGNOFF PASS (`make signoff
SIGNOFF_ARGS=--record`, run signoff-6c60bf1, and again from a clean checkout
of 3c9f8ee with `--release`), and every own check passes on it. One project item stands in `signoff/pending`: global routing ends
with 8 tracks of overflow on 8 gcell edges, one track on each, where a
strap pair's via stacks meet the band's densest wiring. Three changes
(placement density, the placer's routing target, no copies for timing) did
not remove it, and fewer cuts in the via stacks would raise the static drop
(`runs/global_route_overflow.rst`).

Caveats of the figures above:

- The memories' fast view is characterized at -55 C against the cells'
  -40 C, and the fast-corner hold figures rest on that mix.
- The memories are the kit's black boxes in DRC and LVS, and density was
  not checked; metal fill is left to the top level.
- The clock trunk reaches the middle of the band later than the plan's
  0.7 ns budget; the insertion as a whole is within 2.7 ns.
- The sign-off's rtl check rests 439 of 13,222 compare points on random
  cycles, not on a proof.

Known misses:

- `make equivalence` (the equivalence check of `tools/`) gives no answer on
  the placed netlist since the layout adds and moves register copies (exit
  2, "registers without partner"). The sign-off's `equiv` and `rtl` checks
  pass, and CI runs `equiv` on the placed layout in its place
  (`tools/README.rst`).
- One mutant survives (a clock gate's inverted clock in slot 1), which
  changes no port (`doc/verification.rst`).

Flat timing across a hierarchy does not apply: the block is one flat level.
The chip team's notes are in `doc/integration.rst`.

## RTL freeze

The RTL is frozen at commit 4c1d65a. From there an RTL change needs a
reason from a report, a review or a failing test; none was made. The
outline joined the locked limits as a goal on `die_area_um2` (2.08 to 2.10
mm2).

## Running it

The test command, which the landing check (`.ci/run`) calls:

    make test

It checks the reference model and regenerates the test cases, runs the
testbench and its mutants through the sign-off command
(`signoff run signoff/sar_checker.toml --only lock,design,bench,coverage,mutants`),
runs the fault-injection bench, synthesizes, places and checks the floorplan,
scan chains and register fanout, proves the placed netlist equal to the RTL
with the sign-off command's `equiv`, and runs the early sign-off on the
placed layout. It takes about four minutes.

    make signoff

rebuilds the level from the RTL to GDS, runs the full sign-off command and
the project's own checks (fanout, stage fill, clock insertion and skew,
clock-pin slew, outline, four-state simulation, scan shift simulation,
TopMetal2 spacing, spare cells), and lists the worst paths of each mode
(`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). `make`
builds the hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF,
SDC by mode and the pin order. `make views-check` reads them back against
the routed layout, and `make ir-feed` solves the static drop with the top
level's stated supply feed. `make placed-copies` and `make memory-inputs`
print the register copies made from placed timing and the hold at each
memory's inputs, and `make eco ECO_CHANGES=eco/NAME.tcl` makes a metal-only
change with the spare cells.

The project needs the `signoff` command (sign-off of the level, configured
in `signoff/`), OpenROAD-flow-scripts with the ihp-sg13g2 platform, the IHP
SG13G2 kit, OpenROAD, KLayout, Verilator and Python 3. The synthesis,
layout, simulation and equivalence tools and their use are described in
`tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, design review, test plan |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases |
| `tb/` | self-checking testbench, fault-injection bench, four-state bench |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | layout flow settings and hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs, run records, pictures |
| `tools/` | tool-specific scripts, make include and notes |

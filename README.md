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

![Routed layout of the release](runs/routed_649b240.png)

The north-west stack holds channel A's matrices, the north-east stack channel
B's eigenvectors, the south corners the first product buffer and the weights
and limits, and the west and east edges the second product buffer and the
block sums (turned a quarter). The logic band lies between them. The vertical
bars are the TopMetal1 supply straps.

## Targets and results

Figures come from the runs named in the table, on the layout built from the
commit given: 1dfe2f6 is release 1.0, whose clean-checkout runs are in
`runs/release_1.0.rst` (the same layout was first signed off as
signoff-649b240, `runs/signoff_649b240.rst`). Run records are in `runs/`
(`runs/runs.csv` is the table of runs); `sign-off` means the sign-off
command's full run, `own` one of the project's own checks in `scripts/`.

| Target (specification) | Measured | Run | Commit |
|---|---|---|---|
| core clock 137.5 MHz (7.272 ns), slow corner, all modes | setup slack +0.486 ns, hold slack +0.037 ns (fast corner) | sign-off | 1dfe2f6 |
| placed timing within 5% of the period (WNS no worse than -0.36 ns) | +0.308 ns at placement, ideal clocks | place-88ae333 | 88ae333 |
| AXI4-Lite clock 68.75 MHz, divided from `clk` | generated clock on the clock gate, timed with `clk` | sign-off | 1dfe2f6 |
| scan shift 25 MHz | mode `shift` at 40 ns, slack met | sign-off | 1dfe2f6 |
| setup uncertainty 220 ps, hold 50 ps, 5% OCV | in every mode (check `sdc`) | sign-off | 1dfe2f6 |
| port budgets (3.3, 3.0, 2.6, 5.8 ns; scan 40%) | met, from the mean clock arrival (checks `sdc`, `clocks`) | sign-off | 1dfe2f6 |
| clock insertion at most 2.7 ns, skew within 0.6 ns | 2.124 ns, 0.340 ns (slow corner, macro pins included) | own, clock-tree-check | 1dfe2f6 |
| no register drives more than 32 loads | 0 of 3,504 over; 79 copy groups listed | own, fanout | 1dfe2f6 |
| outline 1.4:1, 53% starting utilization | die 1709.76 x 1220.94 um (1.4004), 2.0875 mm2; core 1689.60 x 1205.82 um, 53.0% | own, outline-check | 1dfe2f6 |
| static IR drop within 3% per rail | 0.034% (VDD), 0.026% (VSS), fed over the straps; 0.22% at the stated TopMetal2 feed | sign-off; ir-feed-f4a8156 | 649b240 |
| 250 kS/s sustained | 250.0 vectors a ms (FIGURE ksps) | testbench workload | 1dfe2f6 |
| both channels finish a vector in 512 cycles | 512 (FIGURE vector_cycles) | testbench workload | 1dfe2f6 |
| trip latency constant, at most 20 cycles | 8 at every point (FIGURE trip_latency) | testbench trip | 1dfe2f6 |
| every arithmetic stage at least 55% of the period | 78.9% to 88.0% on routed timing | own, routed-stage-fill | 1dfe2f6 |
| results, block sums and trips bit-exact on the workload | 12 of 12 runs pass on the RTL, and on the final netlist from four start states | sign-off `bench`, `gatesim` | 1dfe2f6 |
| coverage at least 90% of lines and branches | 99.3% of lines, 98.8% of branches | sign-off `coverage` | 1dfe2f6 |
| mutants | 29 of 30, 20 of 20 in control logic | sign-off `mutants` | 1dfe2f6 |
| DRC and LVS clean | 0 DRC markers, LVS clean | sign-off | 1dfe2f6 |
| no control output unknown after reset | none unknown, RTL and final netlist | own, xprop-check | 1dfe2f6 |
| scan chains shift through every flip-flop | 8 chains of 438, one lockup latch where a chain passes from `clk` to `axi_clk` | own, scan-check | 1dfe2f6 |
| TopMetal2 spacing (TM2.bR) | no TopMetal2 drawn, 0 violations | own, topmetal2-check | 1dfe2f6 |
| read data captured with no logic before the register | 512 of 512 read-data nets are two-pin nets | `runs/closure_88ae333.rst` | 88ae333 |

Cells: 29,725 after synthesis at LANES = 4 (23,424 at LANES = 2, for the
record), against the planned 31,000 (`runs/synthesis.rst`); 38,697 placed
instances in the final layout. Power on the workload: 23.0 mW (sign-off,
typical corner, extracted parasitics).

## Release 1.0

Release 1.0 is commit 1dfe2f6. On a clean checkout of it, `make signoff`
rebuilt the level to GDS and gave SIGNOFF PASS with nothing pending and
every own check passing (18 min 41 s), `signoff run
signoff/sar_checker.toml --release` gave SIGNOFF PASS with all 31 checks,
the faults of every own check and the recorded figures included (14 min),
and `make views-check` passed (`runs/release_1.0.rst`). The table above gives
the figures of these runs. `--record` wrote exactly the committed
`runs/signoff.csv`, so the layout is the one signed off earlier as
signoff-649b240.

Closed in this release: the die at 1.4:1, read data captured with no buffer
before its register, a lockup latch at the chains' one change of clock,
first stages that no longer move with the scan stitch, the supply feed that
the top level must provide, and hand-off views read back against the block.
Open: none of the targets. The caveats below stand.

## Status

The release layout gives SIGNOFF PASS with nothing pending, on its first
run (`runs/signoff_649b240.rst`) and again from a clean checkout of 1dfe2f6
(`runs/release_1.0.rst`), and every own check passes on it. `signoff/pending` is empty. The layout closes the
items that were open at 4c1d65a (`runs/closure_88ae333.rst`): the die is
1.4:1, no buffer stands between a memory's read-data pin and its capture
register, the chains change clock once, behind a lockup latch, and the
first stages no longer move with the scan stitch. The supply straps were
halved in pitch after the supply feed analysis (`runs/ir_feed.rst`).

Caveats of the figures above:

- Hold slack is thin (+0.037 ns at the fast corner, at a memory's write
  data), and the memories' fast view is characterized at -55 C against the
  cells' -40 C.
- The memories are the kit's black boxes in DRC and LVS, and density was
  not checked; metal fill is left to the top level.
- The clock trunk reaches the middle of the band later than the plan's
  0.7 ns budget; the insertion as a whole is within 2.7 ns.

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
runs the fault-injection bench, synthesizes, places and checks the floorplan
and scan chains, proves the placed netlist equal to the RTL, and runs the
early sign-off on the placed layout. It takes about five minutes.

    make signoff

rebuilds the level from the RTL to GDS, runs the full sign-off command and
the project's own checks (fanout, stage fill, clock insertion and skew,
clock-pin slew, outline, four-state simulation, scan shift simulation,
TopMetal2 spacing), and lists the worst paths of each mode
(`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). `make`
builds the hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF,
SDC by mode and the pin order. `make views-check` reads them back against
the routed layout, and `make ir-feed` solves the static drop with the top
level's stated supply feed.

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

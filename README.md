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
signed off on one layout at two speed grades: 137.5 MHz, the
specification's, and 150 MHz, both at the slow corner.

A cost-down derivative, `sar_checker_m6` (release 3.0), holds channel A's
matrices and channel B's eigenvectors in one 512x64 SRAM each in place of
two 256x64: six SRAMs, the same function, ports, register map, `ID` and
cycle timing, a clear of 512 cycles after the core reset in place of 256,
a die 7.9% smaller, and the one speed grade of 137.5 MHz. It is a second
level beside `sar_checker`, which stays exactly as released (its files,
layout and views are those of release 2.2).

| `sar_checker`, revision 2.2 | `sar_checker_m6`, release 3.0 |
|---|---|
| ![Routed layout of revision 2.2](runs/routed_2.2.png) | ![Routed layout of the derivative, release 3.0](runs/routed_m6_3.0.png) |

In `sar_checker` the north-west stack holds channel A's matrices, the
north-east stack channel B's eigenvectors, the south corners the first
product buffer and the weights and limits, and the west and east edges the
second product buffer and the block sums (turned a quarter). In the
derivative the two 512x64 memories stand in the north corners and the four
64x64 memories in two columns on each side edge: the product buffers on
the west beside channel A and the Hermitian unit, the weights and limits and
the block sums on the east. The logic band lies between them. The vertical
bars are the TopMetal1 supply straps.

## Targets and results

Two parts are released. The derivative `sar_checker_m6` is release 3.0
(commit ec68cfe), signed off at 137.5 MHz by `signoff/sar_checker_m6.toml`
with the locked `signoff/sar_checker_m6.limits.toml` (its last column
below, from run release-3.0: `make signoff SIGNOFF_ARGS=--record` on a clone
of depth 1 of ec68cfe, which rebuilt both levels to GDS and judged all
three configurations; `runs/release_3.0.rst`). `sar_checker` is unchanged
from release 2.2, and the same run judged it again with the same figures.

The released `sar_checker` is revision 2.2 (release 2.2, commit 474e81e), a
150 MHz speed grade of revision 2.1 and a drop-in replacement for releases
2.0 and 2.1. Its RTL is revision 2.1's, so the ports, their behaviour,
every latency in cycles and `ID` (0x5A4C0200) are unchanged, and it keeps
release 2.0's die, pins, supply straps and obstructions. The layout is
built for 150 MHz (6.666 ns, `axi_clk` 13.332 ns) and judged at both
grades by two configurations: `signoff/sar_checker_150.toml` with the
locked `signoff/sar_checker_150.limits.toml`, and `signoff/sar_checker.toml`
with the specification's limits. At the 550-cycle vector spacing the
150 MHz part takes 272.7 kS/s; it also serves a 250 kS/s demodulator with
the spacing window programmed to 600 cycles. The locked testbench converts
its vector count to kS/s at 137.5 MHz, so its FIGURE ksps reads 250.0 at
either grade; the rate of a grade is that count in cycles over the grade's
period. The figures come from run release-2.2, `make signoff
SIGNOFF_ARGS=--record` on a clone of depth 1 of 474e81e, which
rebuilt the level to GDS and judged it at both grades
(`runs/release_2.2.rst`); the Run column names the check in that run
(`sign-off` for the command's checks, `own` for one of the project's
checks in `scripts/`), or another run. Run records are in `runs/`
(`runs/runs.csv` is the table of runs).

| Target (specification) | 150 MHz grade | 137.5 MHz grade | Run | Derivative `sar_checker_m6`, 137.5 MHz (run release-3.0) |
|---|---|---|---|---|
| core clock at the slow corner, all modes | 6.666 ns: setup slack +0.158 ns (capture mode, `rst_n` to `s_axi_wready`; functional +0.393 ns) | 7.272 ns: setup slack +0.764 ns (capture mode, same path; functional +0.999 ns) | release-2.2, sign-off `slack` | 7.272 ns: setup slack +0.121 ns (functional and capture, the `u_mat_a` read path; shift +18.99 ns) (sign-off `slack`) |
| hold, fast corner, every mode | +0.084 ns | +0.084 ns | release-2.2, sign-off `slack` | +0.098 ns (sign-off `slack`) |
| placed timing within 5% of the period | +0.148 ns (limit -0.333 ns), ideal clocks | +0.754 ns (limit -0.364 ns) | release-2.2, own stage-fill (`3_place_stages.rpt`) | -0.034 ns (limit -0.364 ns), the 512x64 read path with ideal clocks, before the tree's lead (own stage-fill) |
| AXI4-Lite clock divided from `clk` | 75 MHz (13.332 ns) | 68.75 MHz (14.544 ns) | release-2.2, sign-off `clocks`, `slack` | 68.75 MHz (14.544 ns) (sign-off `clocks`) |
| scan shift 25 MHz | met | met | release-2.2, sign-off `slack` (shift) | met (sign-off `slack`, shift) |
| setup uncertainty 220 ps, hold 50 ps, 5% OCV | in every mode | in every mode | release-2.2, sign-off `sdc` | in every mode (sign-off `sdc`) |
| port budgets (3.3, 3.0, 2.6, 5.8 ns; scan 40%) | met, from the mean clock arrival | met | release-2.2, sign-off `sdc`, `clocks` | met (sign-off `sdc`, `clocks`) |
| clock insertion at most 2.7 ns, skew within 0.6 ns | 2.196 ns, 0.491 ns (one tree, slow corner, macro pins included) | the same tree | release-2.2, own clock-tree-check | 2.150 ns, 0.447 ns, macro pins included; the 512x64 clock pins lead their capture registers by 0.27 and 0.31 ns (own clock-tree-check) |
| no register drives more than 32 loads | none over | the same layout | release-2.2, own fanout | none over (own fanout) |
| register copies from placed timing, with fanout before and after | 89 copies made from placed timing (slack bound 15% of 6.666 ns), every RTL copy placed on its loads (`3_place_copies_final.tsv`) | the same layout | release-2.2, own fanout; placed-copies | 77 copies made from placed timing, 214 RTL copies placed on their loads; three copies farther than 150 um from their loads, each with its reason (own fanout) |
| read data captured with no logic before the register | 512 of 512 read-data nets are two-pin nets from the memory pin to its capture register | the same layout | release-2.2, counted on the final DEF | 384 of 384 read-data nets are two-pin nets to the capture register (own memory-pins-check) |
| hold at every memory data input at least 0.075 ns, fast corner | 0.086 ns (`u_wlim` `A_DIN[62]`) to 0.140 ns by memory; input setup 3.02 ns or more at 6.666 ns | the same hold | release-2.2, memory-inputs | 0.100 ns (`u_prod0` `A_DIN[0]`) to 0.113 ns by memory (own memory-pins-check) |
| every arithmetic stage at least 55% of the period | 77.8% to 89.7% on routed timing, every stage's slack positive | 71.3% to 82.2% | release-2.2, own routed-stage-fill | 79.3% to 88.6% on routed timing, every stage's slack positive (own routed-stage-fill) |
| power on the workload at most 21.3 mW (the chip's budget) | 19.73 mW | 18.09 mW | release-2.2, sign-off `power`, `goals` | 20.09 mW, memories 5.01 mW (sign-off `power`, `goals`) |
| static IR drop within 3% per rail | 0.113% fed over the straps; at the stated TopMetal2 feed 0.59% / 0.32% on the workload and 2.61% / 2.69% at the default activity | 0.104%; 0.54% / 0.29% and 2.40% / 2.47% | release-2.2, sign-off `ir`; ir-feed-2.2 | 0.096% fed over the straps; at the stated TopMetal2 feed 0.07% / 0.09% on the workload and 0.64% / 0.68% at the default activity, every rail stack kept (sign-off `ir`; ir-feed-3.0) |
| 250 kS/s sustained | 272.7 kS/s at 550 cycles a vector (FIGURE ksps 250.0, counted at 137.5 MHz) | 250.0 kS/s (FIGURE ksps) | release-2.2, sign-off `bench` (workload) | 250.0 kS/s (FIGURE ksps) (sign-off `bench`) |
| both channels finish a vector in 512 cycles | 512 (FIGURE vector_cycles) | 512 | release-2.2, sign-off `bench` (workload) | 512 (sign-off `bench`) |
| trip latency constant, at most 20 cycles | 8 at every point (FIGURE trip_latency) | 8 | release-2.2, sign-off `bench` (trip) | 8 at every point (sign-off `bench`) |
| results, block sums and trips bit-exact on the workload | 12 of 12 runs of the locked testbench on the RTL and on the synthesized and final netlists, at 6.666 ns | the same, at 7.272 ns | release-2.2, sign-off `bench`, `gatesim` | 12 of 12 runs on the RTL and on the synthesized and final netlists; the clear bench passes (sign-off `bench`, `gatesim`; clear-bench) |
| coverage at least 90% of lines and branches | 99.3% of lines, 99.1% of branches | the same | release-2.2, sign-off `coverage` | 99.3% of lines, 99.1% of branches (sign-off `coverage`) |
| mutants | 28 of 30, 20 of 20 in control logic (the fault bench counts as an extra bench) | the same draw | release-2.2, sign-off `mutants` | 29 of 30, 20 of 20 in control logic (sign-off `mutants`) |
| the layout is the RTL | `equiv` and `rtl` pass | the same | release-2.2, sign-off `equiv`, `rtl` | `equiv` and `rtl` pass (sign-off) |
| DRC and LVS clean | 0 DRC markers, LVS clean | the same layout | release-2.2, sign-off `drc`, `lvs` | 0 DRC markers, LVS clean (sign-off `drc`, `lvs`) |
| outline 1.4:1, 53% starting utilization | release 2.0's die 1709.76 x 1220.94 um (2.0875 mm2) and core, kept | the same | release-2.2, own outline-check | its own: die 1640.64 x 1171.80 um (1.9225 mm2, goal 1.91 to 1.97), core at 53.0% and 1.40 from its own synthesis (own outline-check, sign-off `goals`) |
| drop-in for releases 2.0 and 2.1: die, pins, straps and obstructions | the abstract equals release 2.0's in 265 pins and 629 shapes | the same | release-2.2, own abstract-check | not a drop-in: pins placed anew by interface; its abstract is recorded as its own base, 265 pins and 617 shapes (own abstract-check) |
| no control output unknown after reset | none unknown, RTL and final netlist | the same netlist | release-2.2, own xprop-check | none unknown, RTL and final netlist (own xprop-check) |
| scan chains shift through every flip-flop | 8 chains of 450 or 451, one lockup latch | the same | release-2.2, own scan-check | 8 chains of 431 or 432, one lockup latch (own scan-check) |
| TopMetal2 spacing (TM2.bR) | no TopMetal2 drawn, 0 violations | the same | release-2.2, own topmetal2-check | no TopMetal2 drawn, 0 violations (own topmetal2-check) |
| spare cells within 150 um of every register | 92 groups of 8 cells; farthest register 141.7 um from a wholly free group | the same | release-2.2, own spare-check, spare-reach, spares-count | 85 groups of 8 cells; farthest register 147.7 um (own spare checks) |
| cell area against release 2.1's 585,238 um2 (the project's drop-in record) | 599,968 um2 with the spares (+2.5%, explained below) | the same layout | release-2.2, sign-off `placement` | 563,313 um2 with the spares, of a die 7.9% smaller (sign-off `placement`) |
| global route with no overflow | 0 on the first and on every incremental route, slack-weighted and repaired; about one track to spare (routability check 107%) | the same layout | release-2.2, the flow's `5_1_grt.log` (`runs/global_route_overflow.rst`) | 0 on the first and on every incremental route, every rail stack kept (two cuts wide); routability check 91% (the flow's `5_1_grt.log`; route-margin) |

Cells: 30,041 after synthesis at 6.666 ns (29,690 at 7.272 ns for release
2.1). Cell area 599,968 um2 with the spares, against release 2.1's 585,238
um2 (+2.5%): sizing at 6.666 ns adds 5,454 um2 (run flow150-2.1), and the
repair at global route, which sizes up cells on the router's pessimistic
estimates, about 8,900 um2 more (run grt22-td, `runs/speed_150.rst`). The
spares grow from 87 to 92 groups with the register spread.

## Releases

| Release | Commit | Layout | How to build it | Record |
|---|---|---|---|---|
| 3.0 | ec68cfe | the six-memory derivative `sar_checker_m6` (change C3, files in `rtl/m6/` chosen by `design_m6.json`) in its own outline and pins at 137.5 MHz; `sar_checker` as in release 2.2 | `make signoff`, `make`, `make LEVEL=sar_checker_m6` | `runs/release_3.0.rst`, `runs/grt_correlation.rst` |
| 2.2 | 474e81e | revision 2.2: revision 2.1's RTL placed and routed again at 150 MHz in release 2.0's outline and pins, signed off at 150 and 137.5 MHz | `make signoff`, `make` | `runs/release_2.2.rst`, `runs/speed_150.rst`, `runs/global_route_overflow.rst` |
| 2.1 | 117f584 | revision 2.1: C2 (clock gating) in `rtl/`, placed and routed again in release 2.0's outline and pins | `make signoff`, `make` on a clone of depth 1 | `runs/release_2.1.rst`, `runs/power_2.0.rst`, `runs/global_route_overflow.rst` |
| 2.0 | 6e2432f | revision 2.0: C1 in `rtl/`, placed and routed again | `make signoff`, `make` on a clone of depth 1 | `runs/release_2.0.rst`, `runs/global_route_overflow.rst` |
| 1.2.1 | 6f2cbd0 | release 1.1 layout and `eco/rev2.tcl`, from the frozen design and the patches in `eco/` | `make signoff`, `make` on a clone of depth 1 | `runs/release_1.2.1.rst`, `runs/eco_equivalence_1.2.1.rst` |
| 1.2 | 60a8aff | the same layout; RTL of C1 in `rtl/`, base from git history | `make signoff`, `make` (full clone) | `runs/release_1.2.rst`, `runs/eco_1.2.rst` |
| 1.1 | 3c9f8ee | flow of 6c60bf1 | `make signoff`, `make` | `runs/release_1.1.rst` |
| 1.0 | 1dfe2f6 | flow of 649b240 | `make signoff`, `make` | `runs/release_1.0.rst` |

Each release builds from its commit in a clean checkout with an empty
`build/`, by the commands in the table (a full clone for 1.2, whose build
reads release 1.1's RTL from the history). Releases 3.0, 2.2, 2.1, 2.0 and
1.2.1 build on a clone of depth 1 of their commits. Release 2.2 is built
from 474e81e as its release run built it:

    git init r22 && cd r22
    git fetch --depth 1 <repository> 474e81e2672c9ad4e2cd173eaeb22b01d122b3a4
    git checkout FETCH_HEAD
    make signoff && make

(the fetch of that commit at depth 1 was checked for this record), and the
same with ec68cfecd7f9cc6f64fe08ea3e9489f989dddf16 for release 3.0, whose
`make signoff` builds both levels, 117f5844def745d3e89d291de715f5bc31fd15ec
for release 2.1, 6e2432fed87f495ba16729f03f5c0807355042dd for release 2.0
and 6f2cbd0470008f2cde5de94a498ca41aeedd51ac for release 1.2.1, whose
layout, masks and views are release 1.2's, the metal-only change C1 on the
release 1.1 layout. Each commit's README gives that release's notes.

### Release procedure

A release is judged by one run on a clean build of its commit, in this
order, by `scripts/release_run.sh COMMIT NAME [REPOSITORY]`:

The script copies itself before it starts, so that a checkout changed while
it runs cannot stop it, and takes `RELEASE_ROOT` (default `/work/release`)
for the clones and `RELEASE_CACHE` (default `/var/cache/release`) for the
build folders, logs and run records.

1. No process of an earlier release run may be alive. Each run records
   its process group in `$RELEASE_CACHE/runs/NAME.pgid` while it runs; the
   script refuses to start while any recorded group still has a process,
   or while any `signoff run` is alive, and prints their process ids. A
   stopped run is ended with `kill -- -PGID` on its recorded group, since
   its sign-off processes go on writing into the build folder otherwise.
2. The commit is fetched at depth 1 into a new folder, and its `build/`
   is linked to a new, empty folder. The script refuses a name whose
   folders exist. `HOME` is an empty folder.
3. `make signoff SIGNOFF_ARGS=--record` must exit 0, with SIGNOFF PASS for
   `sar_checker_150`, `sar_checker` and `sar_checker_m6` and every own
   check of both levels; `signoff/pending` must be empty.
4. `signoff run CONFIG --release` for each of the three configurations,
   each with its own `--out`.
5. `make views-check` for each level, after the sign-off runs, since the
   views step rewrites the GDS; `make abstract-check` for each level.
6. The drop at the feed at both grades and for the derivative, the power
   tables, the routing margin, the estimate against extraction and the
   pictures.

The summary and every log go to `$RELEASE_CACHE/NAME_logs`. A failing step
fails the run, and the run is repeated under a new name once the cause is
fixed.

## Status

Release 3.0 signs off the derivative `sar_checker_m6` and judges
`sar_checker` again. On a clone of depth 1 of ec68cfe (run release-3.0):
`make signoff SIGNOFF_ARGS=--record` (39 min 40 s) gave SIGNOFF PASS for
`sar_checker_m6` and for `sar_checker` (30 checks each, the power goal
among them), every own check of both levels passed (for the derivative the
memory-pin check and the abstract check against its own base among them),
and the empty change left each layout as it was. Its first configuration,
`sar_checker_150`, ended in SIGNOFF ERROR: a sign-off process of the
stopped run before it (release-3.0b) was still writing into the same output
folder. That configuration's `--record` run on its own in the same build
gave SIGNOFF PASS (30 checks, its recorded figures unchanged), on a layout equal to release 2.2's in 18 of 18 files. `signoff run ... --release` gave SIGNOFF PASS for all
three configurations (31 checks each; faults 13 of 13 for the derivative,
12 of 12 for each grade; record 18 of 18), `make views-check` passed for
both levels (`sar_checker` against `eco/release_2.2.sha256`, 18 of 18 files;
the derivative against `eco/release_3.0_m6.sha256`, 16 of 16), and
`make ir-feed LEVEL=sar_checker_m6` passed. `signoff/pending` is empty.
Against release 2.2 at 137.5 MHz, the derivative has a die 7.9% smaller
(1.9225 mm2), 563,313 um2 of cells against 599,968, setup slack +0.121 ns
against +0.764 ns (its worst path is the 512x64 read), hold +0.098 ns, and
draws 20.09 mW against 18.09 (`runs/release_3.0.rst`).

Caveats of the derivative's figures, and its known weaknesses
(`runs/release_3.0.rst`, `doc/verification.rst`):

- Power is 20.09 mW against the plan's estimate of about 18.5 mW: the two
  512x64 memories draw 2.12 mW each where the plan took 1.33 mW. Each
  takes its channel's 59.7 million reads a second (both halves of the old
  pair) at about 2.2 times the energy of a 256x64 read in the kit's typical
  view, not the 1.39 times that the plan read from the slow view. The goal
  of 21.3 mW holds.
- The worst path in every mode is a 512x64 read (+0.121 ns). It rests on
  the memory clock pins leading their capture registers by 0.27 and
  0.31 ns, which the flow makes sure of after the tree; the tree builder
  alone had reached 0.11 to 0.28 ns on the trials.
- The global route ends at 0 overflow on every route with every rail stack
  kept, with the rail via stacks two cuts wide and a placement density of
  0.50. Denser placements and three-cut stacks ended one or two tracks over
  in gcells under strap pairs, and a 0.36 um move of one pin was enough to
  turn 0 into 1 (`runs/global_route_overflow.rst`, Derivative): by the
  measure of changes one step away the margin is still about one track;
  the router's routability check reads 91% (2.2: 107%).
- The drop at the default activity (0.64% / 0.68% at 126.9 mW) comes from a
  default activity that propagates to far less than on the trial before the
  word flags (221 mW); why it fell so far was not analysed.
- Three register copies stand more than 150 um from their loads, each
  with a reason: two are originals that the layout's copy stage left with
  1.7 to 1.9 ns of slack far from the loads they kept; the stage was left
  as it is.
- `sar_checker`'s Liberty views keep the model writer's default joint-input
  timing, so that they stay as released: 11 or 12 of their hold tables per
  corner are 0.7 to 4.4 ps pessimistic; the derivative's are written with
  each gate input timed on its own (`doc/integration.rst`).
- A mutant that holds one of the channels' word flags at 1 or one of the
  clock gates open costs only power and no test can catch it; neither was
  drawn. The mutant that drops the sequence cause from the start refusal
  is caught only by the fault bench, in both levels.
- The clear bench samples STATUS through AXI4-Lite reads, which see only
  even clear cycles: it pins the end of the clear between cycles 510 and
  512, not at 511.
- The derivative is not a drop-in for `sar_checker`: its pins are placed
  anew; its own abstract (`eco/abstract_m6_3.0.txt`) is its base from now
  on. Its wire values at global route were fitted on release 2.2's layout
  (`runs/grt_correlation.rst`).

Release 2.2 is signed off at both grades. On a clone of depth 1 of
474e81e (run release-2.2): `make signoff SIGNOFF_ARGS=--record` gave
SIGNOFF PASS for both configurations (30 checks each, the power goal among
them) with every own check passing at both grades, the abstract check
among them, and an empty change leaving the layout as it was (38 min 10 s);
`signoff run signoff/sar_checker_150.toml --release` gave SIGNOFF PASS (31
checks, the 12 faults and the 18 recorded figures among them; 9 min 32 s),
and so did `signoff run signoff/sar_checker.toml --release` (31 checks; 9 min 22 s);
and `make views-check` passed, with the layout and the views of both grades
equal to `eco/release_2.2.sha256` in 18 files of 18 (5 min 22 s).
`signoff/pending` is empty. Against release 2.1 at 137.5 MHz, setup slack
rose from +0.503 to +0.764 ns, hold fell from +0.091 to +0.084 ns, power
rose from 17.72 to 18.09 mW and cell area from 585,238 to 599,968 um2; at
150 MHz the block has +0.158 ns of setup slack and draws 19.73 mW
(`runs/release_2.2.rst`).

Caveats of the figures above:

- The memories' fast view is characterized at -55 C against the cells'
  -40 C, and the fast-corner hold figures rest on that mix.
- The memories are the kit's black boxes in DRC and LVS, and density was
  not checked; metal fill is left to the top level.
- The sign-off's rtl check rests 445 of 13,411 compare points on random
  cycles, not on a proof.
- The global route is clear with about one track to spare: trials one
  change away ended one or two tracks over (`runs/global_route_overflow.rst`).
- The drop at the stated feed at the default activity (238 mW at 150 MHz)
  is 2.61% / 2.69% with the flow's resistances, about 0.3% inside the 3%
  limit. The rail stacks that revision 2.1 left bare below the stack
  corners and over the Hermitian operands are still bare: three trials
  that restored them where the drop peaks each left one or two tracks of
  overflow (`runs/global_route_overflow.rst`, Revision 2.2).
- The repair at global route sizes up cells on the router's estimates,
  which read about 0.6 ns pessimistic here: it adds about 8,900 um2 and
  0.27 mW for no sign-off slack (`runs/speed_150.rst`).
- The power figures are the workload's, on the locked testbench. A mutant
  that holds one of revision 2.1's clock gates open costs only power, so no
  test can catch it.
- The block's abstract keeps release 2.0's pins, straps and obstructions,
  but its antenna figures and timing views are new; the top must read
  them again (`doc/integration.rst`).

Known misses and weaknesses (`doc/verification.rst`):

- Two mutants of the default draw survive, and neither changes a port.
- The mutant that drops the sequence cause from the start refusal is caught
  only by the fault bench, an extra bench that does not count at a release
  and that the gate-level simulations do not run. The testbench is locked,
  so this stays as it was.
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
reason. Revision 2.2, the 150 MHz grade, changes no RTL. Change C3 (reason:
the derivative of release 3.0) adds `rtl/m6/`, whose three files take the
place of the top, `mem_access` and the 256x64 wrapper in the derivative's
file list (`design_m6.json`); `sar_checker` compiles exactly as released. The outline joined the locked limits as a goal on `die_area_um2` (2.08 to 2.10
mm2).

## Running it

The test command, which the landing check (`.ci/run`) calls:

    make test

It runs the checks described in the next paragraph for `sar_checker`, and
then the same for the derivative (`LEVEL=sar_checker_m6`: its lock and design, bench, coverage and mutants,
fault bench, clear bench with its failing run on a clear of 256 words,
synthesis, placement, floorplan, fanout and equivalence checks, and the
early sign-off of `signoff/sar_checker_m6.toml` on its placed layout). It
takes about nine minutes. Any target takes `LEVEL=sar_checker_m6` for the
derivative, which builds in `build/flow_m6` and `build/synth/m6` with the
settings of `flow/levels/sar_checker_m6.mk`; `make signoff` judges both
levels.

It checks the reference model and regenerates the test cases, checks that
`design_150.json` is `design.json` with the 150 MHz clock, checks that the
derivative's copied RTL files equal `sar_checker`'s outside their listed
parts (`make copies-check`), runs the
testbench and its mutants through the sign-off command
(`signoff run signoff/sar_checker.toml --only lock,design,bench,coverage,mutants`),
runs the fault-injection bench, synthesizes `rtl/`, places it and checks the
floorplan, scan chains, register fanout and rail via stacks, proves the placed netlist equal
to the RTL with the sign-off command's `equiv`, and runs the early sign-off
of both configurations (the lock and each grade's constraints) on the
placed layout. For `sar_checker` that takes about five minutes.

    make signoff

builds the level to GDS in `build/flow` and judges it with
`signoff/sar_checker_150.toml` and `signoff/sar_checker.toml` and the
project's own checks (fanout, stage fill at both grades, clock insertion
and skew, clock-pin slew, outline, four-state simulation, scan shift
simulation, TopMetal2 spacing, spare cells, spare reach, spare count, the
abstract against release 2.0's, the rail via stacks, and hold at the memory
inputs with two-pin read-data nets) and prints the worst paths of each mode
of both grades; it then runs an empty change through the ECO stage (`make
eco-empty`). `SIGNOFF_ARGS=--record` renews each configuration's rows of
`runs/signoff.csv`. `make` builds the hand-off views: GDS, LEF, Liberty at
each corner (one view a corner serves both grades), netlist, SPEF, SDC by
mode for each grade and the pin order. `make views-check` reads them back
against the layout and compares the layout and views with
`eco/release_2.3.sha256`, and `make memory-inputs` prints the hold at each
memory's inputs. `make ir-feed GRADE=150` (or `GRADE=137.5`) solves the
drop at the top level's TopMetal2 feed. For the derivative, `make signoff`
builds `build/flow_m6` and judges it with `signoff/sar_checker_m6.toml` and
the same own checks at 7.272 ns, with the memory-pin check (hold at every
memory input, two-pin read-data nets) and the abstract against its own
(`eco/abstract_m6_3.0.txt`); `make views-check LEVEL=sar_checker_m6`
compares its layout and views with `eco/release_3.0_m6.sha256`, and `make
ir-feed LEVEL=sar_checker_m6` solves its drop.

A later change on the 2.3 base is made in metal alone with `make eco
ECO_CHANGES=eco/NAME.tcl` (spare cells, `flow/eco_spares.tcl`); its RTL and
test edits go in patches in `eco/`, applied to a copy by `make eco-copy
ECO_PATCHES=...`, and `make eco-synth ECO_REGISTERS=...` gives the reference
netlist; `make eco-masks` lists the layers that it moved. The layout targets
(`make place`, `make finish`, `make ir-feed`, `make placed-copies`) work on
`build/flow`. `make power-table` splits the sign-off's power by group, unit,
register bank and memory, and `make power-stage POWER_STAGE=...` estimates
it at a layout stage before routing. `make power-default` gives the same
tables at the default activity of the drop analysis and checks their total
against that run's (`runs/power_default_activity.rst`). `make grt-correlation GRADE=150` pairs
the global-route estimate's slack at every clk endpoint with the sign-off's
extraction (`runs/grt_correlation.rst`).

The project needs the `signoff` command (sign-off of the level, configured
in `signoff/`), OpenROAD-flow-scripts with the ihp-sg13g2 platform, the IHP
SG13G2 kit, OpenROAD, KLayout, Verilator, Python 3 and, for a change's
patches, `patch`. The synthesis, layout, simulation and equivalence tools
and their use are described in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, design review, test plan |
| `rtl/` | SystemVerilog, one module per file; `rtl/m6/` the derivative's replacements |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases |
| `tb/` | self-checking testbench, fault-injection bench, four-state bench |
| `tests/` | the derivative's clear bench (`tests/m6/`), the faults of the project's own checks |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | layout flow settings and hooks, the settings of each level (`flow/levels/`), the ECO script |
| `eco/` | the empty change file, checksums of the 2.2 layout and views (the next ECO base), of the derivative's 3.0 layout and views, and of 2.1's and 2.0's, the abstracts of release 2.0 and of the derivative |
| `scripts/` | the project's own checks, the ECO copy and ECO synthesis scripts |
| `signoff/` | sign-off configurations of both grades and of the derivative, locked limits, open items |
| `runs/` | table of runs, run records, pictures |
| `tools/` | tool-specific scripts, make include and notes |

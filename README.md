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

A cost-down derivative, `sar_checker_m6`, holds channel A's matrices and
channel B's eigenvectors in one 512x64 SRAM each in place of two 256x64: six
SRAMs, the same function, ports, register map, `ID` and cycle timing, a
clear of 512 cycles after the core reset in place of 256, a die 7.9%
smaller, and the one speed grade of 137.5 MHz. It is a second level beside
`sar_checker`. It was first released in 3.0; its revision 3.1 (release 2.4)
takes change C4 and keeps release 3.0's die, pins and straps, so it drops
into a top built for release 3.0.

`sar_checker` is revision 2.4 (release 2.4): revision 2.3's RTL with change
C4, in which each write-mask half select is held twice for each half of
each host-written memory so that no register drives more than 32 loads with
its scan chain's load counted, placed and routed again in release 2.0's
outline, pins and straps with every rail via stack of the grid kept. It is a
drop-in for releases 2.0 to 2.3.

| `sar_checker`, revision 2.4 | `sar_checker_m6`, revision 3.1 |
|---|---|
| ![Routed layout of revision 2.4](runs/routed_2.4.png) | ![Routed layout of the derivative, revision 3.1](runs/routed_m6_3.1.png) |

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

Two parts are released, and run release-2.4 judged both: `make signoff
SIGNOFF_ARGS=--record` on a clone of depth 1 of the release commit rebuilt
both levels to GDS and judged all three configurations
(`runs/release_2.4.rst`). Run benches-0fea713 simulated the RTL and the
released netlists of both levels with the benches as they are now, which
apply the core reset at its minimum of 6 cycles: the sign-off's `bench`,
`gatesim`, `coverage`, `mutants` and `faults` of all three configurations,
the fault bench and the four-state check (`runs/benches_0fea713.rst`).
The derivative `sar_checker_m6` is revision 3.1,
signed off at 137.5 MHz by `signoff/sar_checker_m6.toml` with the locked
`signoff/sar_checker_m6.limits.toml`.

The released `sar_checker` is revision 2.4 (release 2.4), a drop-in
replacement for releases 2.0 to 2.3. Its RTL is revision 2.1's with change
C4, so the ports, their behaviour, every latency in cycles and `ID`
(0x5A4C0200) are unchanged, and it keeps release 2.0's die, pins, supply
straps and obstructions. The layout is built for 150 MHz (6.666 ns,
`axi_clk` 13.332 ns) and judged at both grades by two configurations:
`signoff/sar_checker_150.toml` with the locked
`signoff/sar_checker_150.limits.toml`, and `signoff/sar_checker.toml` with
the specification's limits. At the 550-cycle vector spacing the 150 MHz
part takes 272.7 kS/s; it also serves a 250 kS/s demodulator with the
spacing window programmed to 600 cycles. The locked testbench converts its
vector count to kS/s at 137.5 MHz, so its FIGURE ksps reads 250.0 at either
grade; the rate of a grade is that count in cycles over the grade's period.
The Run column names the check in run release-2.4 (`sign-off` for the
command's checks, `own` for one of the project's checks in `scripts/`), or
another run. Three targets of `sar_checker` are missed and stand in
`signoff/pending`: the spare reach, the global route's overflow and the
cell area. Run records are in `runs/` (`runs/runs.csv` is the table of
runs).

| Target (specification) | 150 MHz grade | 137.5 MHz grade | Run | Derivative `sar_checker_m6`, 137.5 MHz (run release-2.4) |
|---|---|---|---|---|
| core clock at the slow corner, all modes | 6.666 ns: setup slack +0.146 ns (functional and capture, the Hermitian unit's `h_s1` stage; `rst_n` to `s_axi_wready` +0.159 ns) | 7.272 ns: setup slack +0.752 ns (same path; `rst_n` to `s_axi_wready` +0.765 ns) | release-2.4, sign-off `slack` | 7.272 ns: setup slack +0.143 ns (functional and capture, the `u_mat_a` read path; shift +18.95 ns) (sign-off `slack`) |
| hold, fast corner, every mode | +0.099 ns | +0.099 ns | release-2.4, sign-off `slack` | +0.099 ns (sign-off `slack`) |
| placed timing within 5% of the period | +0.150 ns (limit -0.333 ns), ideal clocks | +0.756 ns (limit -0.364 ns) | release-2.4, own stage-fill (`3_place_stages.rpt`) | -0.034 ns (limit -0.364 ns), the `u_eig_b` read path with ideal clocks, before the tree's lead (own stage-fill) |
| AXI4-Lite clock divided from `clk` | 75 MHz (13.332 ns) | 68.75 MHz (14.544 ns) | release-2.4, sign-off `clocks`, `slack` | 68.75 MHz (14.544 ns) (sign-off `clocks`) |
| scan shift 25 MHz | met (shift +18.94 ns) | met | release-2.4, sign-off `slack` (shift) | met (sign-off `slack`, shift) |
| setup uncertainty 220 ps, hold 50 ps, 5% OCV | in every mode | in every mode | release-2.4, sign-off `sdc` | in every mode (sign-off `sdc`) |
| port budgets (3.3, 3.0, 2.6, 5.8 ns; scan 40%) | met, from the mean clock arrival | met | release-2.4, sign-off `sdc`, `clocks` | met (sign-off `sdc`, `clocks`) |
| clock insertion at most 2.7 ns, skew within 0.6 ns | 2.177 ns, 0.457 ns (one tree, slow corner, macro pins included) | the same tree | release-2.4, own clock-tree-check | 2.185 ns, 0.472 ns, macro pins included (own clock-tree-check) |
| no register drives more than 32 loads, the scan chain's load counted | none over among 3,784 registers | the same layout | release-2.4, own fanout | none over among 3,525 registers (own fanout) |
| register copies from placed timing, with fanout before and after | 174 copies added (167 of held-vector slot bits; slack bound 15% of 6.666 ns) and 228 RTL copies placed on their loads; the eight write-mask copies of the outer memories (at their channels' ends) and three timing originals farther than 150 um from their loads, each with its reason | the same layout | release-2.4, own fanout; placed-copies | 58 copies made from placed timing, 220 RTL copies placed on their loads; no copy farther than 150 um from its loads (farthest 138 um) (own fanout) |
| read data captured with no logic before the register | 512 of 512 read-data nets are two-pin nets from the memory pin to its capture register | the same layout | release-2.4, own memory-pins-check | 384 of 384 read-data nets are two-pin nets to the capture register (own memory-pins-check) |
| hold at every memory data input at least 0.075 ns, fast corner | 0.099 ns (`u_bsum` `A_DIN[61]`) to 0.139 ns by memory | the same hold | release-2.4, own memory-pins-check | 0.099 ns (`u_prod0` `A_DIN[2]`) to 0.114 ns by memory (own memory-pins-check) |
| every arithmetic stage at least 55% of the period | 82.0% to 92.4% on routed timing, every stage's slack positive | 75.1% to 84.7% | release-2.4, own routed-stage-fill | 79.3% to 90.8% on routed timing, every stage's slack positive (own routed-stage-fill) |
| power on the workload at most 21.3 mW (the chip's budget) | 19.43 mW (2.3: 19.25) | 17.81 mW (2.3: 17.65) | release-2.4, sign-off `power`, `goals` | 19.83 mW, memories 5.01 mW (3.0: 20.09) (sign-off `power`, `goals`) |
| static IR drop within 3% per rail | 0.075% fed over the straps; at the stated TopMetal2 feed 0.185% / 0.156% on the workload and 2.155% / 1.722% at the default activity (240 mW), every rail stack kept (2.3: 1.62% / 0.96%) | 0.069%; 0.169% / 0.143% and 1.975% / 1.579% | release-2.4, sign-off `ir`; ir-feed | 0.094% fed over the straps; at the stated TopMetal2 feed 0.121% / 0.092% on the workload and 1.409% / 0.712% at the default activity (128.9 mW), every rail stack kept (sign-off `ir`; ir-feed) |
| every rail via stack kept | 9,662 of 9,662 crossings of a rail with a strap of its net carry a two-cut stack | the same layout | release-2.4, own rail-stacks-check | 9,317 of 9,317 (own rail-stacks-check) |
| 250 kS/s sustained | 272.7 kS/s at 550 cycles a vector (FIGURE ksps 250.0, counted at 137.5 MHz) | 250.0 kS/s (FIGURE ksps) | benches-0fea713, sign-off `bench` (workload) | 250.0 kS/s (FIGURE ksps) (run benches-0fea713, sign-off `bench`) |
| both channels finish a vector in 512 cycles | 512 (FIGURE vector_cycles) | 512 | benches-0fea713, sign-off `bench` (workload) | 512 (run benches-0fea713, sign-off `bench`) |
| trip latency constant, at most 20 cycles | 8 at every point (FIGURE trip_latency) | 8 | benches-0fea713, sign-off `bench` (trip) | 8 at every point (run benches-0fea713, sign-off `bench`) |
| results, block sums and trips bit-exact on the workload | 12 of 12 runs of the locked testbench on the RTL and on the synthesized and final netlists, at 6.666 ns | the same, at 7.272 ns | benches-0fea713, sign-off `bench`, `gatesim` | 12 of 12 runs on the RTL and on the synthesized and final netlists (run benches-0fea713, sign-off `bench`, `gatesim`); the clear bench passes (ci-0fea713, clear-bench) |
| coverage at least 90% of lines and branches | 99.3% of lines, 99.1% of branches | the same | benches-0fea713, sign-off `coverage` | 99.3% of lines, 99.1% of branches (run benches-0fea713, sign-off `coverage`) |
| mutants | 28 of 30, 20 of 20 in control logic (the fault bench counts as an extra bench) | the same draw | benches-0fea713, sign-off `mutants` | 29 of 30, 20 of 20 in control logic (run benches-0fea713, sign-off `mutants`) |
| the layout is the RTL | `equiv` and `rtl` pass | the same | release-2.4, sign-off `equiv`, `rtl` | `equiv` and `rtl` pass (sign-off) |
| DRC and LVS clean | 0 DRC markers, LVS clean | the same layout | release-2.4, sign-off `drc`, `lvs` | 0 DRC markers, LVS clean (sign-off `drc`, `lvs`) |
| outline 1.4:1, 53% starting utilization | release 2.0's die 1709.76 x 1220.94 um (2.0875 mm2) and core, kept | the same | release-2.4, own outline-check | release 3.0's die 1640.64 x 1171.80 um (1.9225 mm2, goal 1.91 to 1.97) and core, kept; 52.9% at the floorplan (own outline-check, sign-off `goals`) |
| drop-in for earlier releases: die, pins, straps and obstructions | the abstract equals release 2.0's in 265 pins and 629 shapes | the same | release-2.4, own abstract-check | the abstract equals release 3.0's in 265 pins and 617 shapes (own abstract-check) |
| no control output unknown after reset | none unknown, RTL and final netlist, after `rst_n` held 6 cycles and `s_axi_aresetn` 4 | the same netlist | benches-0fea713, own xprop-check | none unknown, RTL and final netlist (run benches-0fea713, own xprop-check) |
| scan chains shift through every flip-flop | 8 chains of 462, one lockup latch | the same | release-2.4, own scan-check | 8 chains of 430, one lockup latch (own scan-check) |
| TopMetal2 spacing (TM2.bR) | no TopMetal2 drawn, 0 violations | the same | release-2.4, own topmetal2-check | no TopMetal2 drawn, 0 violations (own topmetal2-check) |
| spare cells within 150 um of every register | **missed**: 88 groups of 8 cells; two registers stand farther from a wholly free group, 154.4 um (`u_eig_b1.dout_q[0]`) and 150.5 um (a held-vector copy); open in `signoff/pending` | the same | release-2.4, own spare-check, spare-reach, spares-count | 85 groups of 8 cells; farthest register 139.0 um (own spare checks) |
| cell area with the spares at most 592,000 um2 | **missed**: 593,545 um2 with the spares (2.3: 587,319); open in `signoff/pending` | the same layout | release-2.4, sign-off `placement` | 558,467 um2 with the spares (3.0: 563,313), in release 3.0's die (sign-off `placement`) |
| global route with no overflow | **missed**: the first route ends 6 tracks over the adjusted capacity on 6 gcell edges and each later route 2, every edge with free tracks; detailed routing clean; open in `signoff/pending` (2.3: 0 on every route) | the same layout | release-2.4, the flow's `5_1_grt.log` (`runs/global_route_overflow.rst`, Revision 2.4) | 0 on the first and on every later route, every rail stack kept (two cuts wide) (the flow's `5_1_grt.log`) |

Cells: 29,943 after synthesis at 6.666 ns (the sign-off's count), 41,057
placed with the spares. Cell area 593,545 um2 with the spares, against
revision 2.3's 587,319 um2 (+1.1%): the copy stage added 174 copies (2.3:
109), most of them timing copies of the held vector, and the RTL adds 10
write-mask registers (`runs/release_2.4.rst`).

## Releases

| Release | Commit | Layout | How to build it | Record |
|---|---|---|---|---|
| 2.4 | e0722ff | revision 2.4 of `sar_checker` and revision 3.1 of the derivative: change C4 (each write-mask half select held twice for each half of each memory, requirement 8 with the scan chain's load), placed and routed again, `sar_checker` in release 2.0's outline, pins and straps at 150 and 137.5 MHz, the derivative in release 3.0's die, core and pins at 137.5 MHz; three targets of `sar_checker` open (58cc793, `signoff/pending`) | `scripts/release_run.sh` (`make signoff`, `make`, `make LEVEL=sar_checker_m6`) | `runs/release_2.4.rst`, `runs/register_copies.rst`, `runs/global_route_overflow.rst` |
| 2.3 | 232d41c | revision 2.3 of `sar_checker`: revision 2.2's RTL placed and routed again with every rail via stack kept, the fitted global-route estimate and power recovery at global route, in release 2.0's outline, pins and straps, signed off at 150 and 137.5 MHz; the derivative as in release 3.0 | `scripts/release_run.sh` (`make signoff`, `make`, `make LEVEL=sar_checker_m6`) | `runs/release_2.3.rst`, `runs/global_route_overflow.rst`, `runs/grt_correlation.rst` |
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
reads release 1.1's RTL from the history). Releases 2.4, 2.3, 3.0, 2.2,
2.1, 2.0 and 1.2.1 build on a clone of depth 1 of their commits; releases
2.4 and 2.3 were built by `scripts/release_run.sh` as the procedure below
describes (2.4 from e0722ff61ff07f07dfa1b5cd97b3fbe8b99c9e88, 2.3 from
232d41c). Release 2.2 is built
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
   check of both levels passing or, where the level names it as open,
   listed with its figures in `signoff/pending`.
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

Release 2.4 signs off revision 2.4 of `sar_checker` and revision 3.1 of the
derivative. On a clone of depth 1 of e0722ff with an empty build folder and
HOME, started by `scripts/release_run.sh` with no process of an earlier run
alive (run release-2.4, `runs/release_2.4.rst`): `make signoff
SIGNOFF_ARGS=--record` gave SIGNOFF PASS for `sar_checker_150`,
`sar_checker` and `sar_checker_m6` (29 checks each, the power goal and the
fault injection among them), and every own check of both levels passed but
`sar_checker`'s spare reach, so the target exited 2. The commit after the
release (58cc793) lists the spare reach, the global route's overflow and
the cell area in `signoff/pending`. `signoff run ... --release` gave SIGNOFF PASS for all three configurations (30 checks each; faults 12 of 12 at either grade and 13 of 13 for the derivative; record 18 of 18). `make views-check` passed for both levels, the layout and views of `sar_checker` equal to `eco/release_2.4.sha256` in 18 of 18 files and the derivative's to `eco/release_3.1_m6.sha256` in 16 of 16, and `make abstract-check` passed for both against releases 2.0 and 3.0. `make ir-feed` passed at both grades and for the derivative.

Against revision 2.3, revision 2.4 holds each write-mask half select twice
for each half of each memory, so no register drives more than 32 loads
with its scan chain's load (3,784 registers; revision 2.3 had ten at 33).
The worst setup slack at 150 MHz is +0.146 ns, in the Hermitian unit's
`h_s1` stage in functional and capture mode (2.3: +0.160 ns, capture mode,
`rst_n` to `s_axi_wready`, which now reads +0.159 ns), and hold rose from
+0.072 to +0.099 ns. Power is 19.43 mW at 150 MHz and 17.81 mW at
137.5 MHz (2.3: 19.25 and 17.65 mW), the cell area 593,545 um2 (2.3:
587,319), and the layout holds 41,057 placed cells (2.3: 40,741).

Misses of revision 2.4, each open in `signoff/pending`:

- Spare reach: two registers stand more than 150 um from a wholly free
  spare group, `u_eig_b1.dout_q[0]` at 154.4 um, below the inner east
  memory's west corner, and a held-vector copy at 150.5 um. At global
  placement the spare stage's farthest register stood 129.9 um from one of
  its 88 groups.
- Global route: the first route ends 6 tracks over the adjusted capacity on
  6 gcell edges and each later route 2, every edge with free tracks, in the
  band at the top of the Hermitian unit, where 167 timing copies of the held
  vector stand on their loads, and east of the middle gap. Detailed routing
  is clean. Revision 2.3 ended every route at 0; 17 trials of revision 2.4
  ended 1 to 59 tracks over (`runs/global_route_overflow.rst`, Revision
  2.4).
- Cell area: 593,545 um2 against the goal of 592,000 um2. The copy stage
  added 174 copies against revision 2.3's 109, most of them timing copies
  of the held vector, and the RTL adds 10 write-mask registers.

Caveats of revision 2.4's figures:

- The outer memories' write-mask copies stand at their channels' ends by
  the die edge, 263 to 820 um from their loads, so that their nets stay out
  of the middle gap; the paths are host writes with slack to spare.
- The power recovery at global route sizes cells down until 0.1 ns of
  setup slack stays on the estimate (`runs/grt_correlation.rst`).
- The funnel below the middle gap and the channel mouths have no rows, so
  51 fewer rail crossings exist than in revision 2.2's grid; every rail
  that remains keeps every stack.
- The block's abstract keeps release 2.0's pins, straps and obstructions,
  but its antenna figures, Liberty values and written constraints are new;
  the top must read them again (`doc/integration.rst`, What the top must
  read again).

Caveats of the derivative's revision 3.1, and its known weaknesses
(`runs/release_2.4.rst`, `runs/release_3.0.rst`, `doc/verification.rst`):

- Revision 3.1 keeps release 3.0's die, core and pins, so it drops into a
  top built for release 3.0: its abstract equals release 3.0's in 265 pins
  and 617 shapes (`make abstract-check LEVEL=sar_checker_m6`). Sized from
  its own netlist, the die would have come out 0.48 um narrower, with pins
  moved.
- Power is 19.83 mW against the plan's estimate of about 18.5 mW: the two
  512x64 memories take each channel's reads at about 2.2 times the energy
  of a 256x64 read in the kit's typical view (`runs/release_3.0.rst`). The
  goal of 21.3 mW holds.
- The worst path in every mode is a 512x64 read (+0.143 ns, `u_mat_a`). It
  rests on the memory clock pins leading their capture registers, which
  the flow makes sure of after the tree.
- The global route ends at 0 overflow on every route at a placement
  density of 0.49. In the same die 0.50 ended 3 tracks over and 0.51 4,
  in gcells under strap pairs, so the margin is still about one track
  (`runs/global_route_overflow.rst`, Revision 2.4).
- A mutant that holds one of the channels' word flags at 1 or one of the
  clock gates open costs only power and no test can catch it; neither was
  drawn. The mutant that drops the sequence cause from the start refusal
  is caught only by the fault bench, in both levels.
- The clear bench samples STATUS through AXI4-Lite reads, which see only
  even clear cycles: it pins the end of the clear between cycles 510 and
  512, not at 511.
- The derivative is not a drop-in for `sar_checker`: its own abstract
  (`eco/abstract_m6_3.0.txt`) is its base. Its wire values at global route
  were fitted on release 2.2's layout (`runs/grt_correlation.rst`).

Release 2.3 (232d41c), release 2.2 (474e81e) and release 3.0 (ec68cfe) were
signed off by their own release runs (`runs/release_2.3.rst`,
`runs/release_2.2.rst`, `runs/release_3.0.rst`), and each builds from its
commit as the table above says.

Known misses and weaknesses of both levels (`doc/verification.rst`,
`runs/release_2.4.rst`):

- Surviving mutants: in `sar_checker`'s draw, a select bit of the host
  read register's target stuck at 1 (`rtl/mem_access.sv`) and the inverted
  clock at input slot 1's clock gate, which also survives in the
  derivative's draw; neither changes a port. A mutant that holds one of
  the clock gates open (both levels) or one of the derivative's word flags
  at 1 costs only power, so no test can catch it; neither was drawn.
- The mutant that drops the sequence cause from the start refusal is caught
  only by the fault bench, an extra bench that does not count at a release
  and that the gate-level simulations do not run, in both levels. The
  testbench is locked, so this stays as it was.
- The memories' fast view is characterized at -55 C against the cells'
  -40 C, and the fast-corner hold figures rest on that mix.
- The memories are the kit's black boxes in DRC and LVS, and density was
  not checked; metal fill is left to the top level.
- The sign-off's `rtl` check rests some compare points on random cycles,
  not on a proof (452 of 13,726 in `sar_checker`, 450 of 12,374 in the
  derivative).
- The power figures are the workload's, on the locked testbench. The
  default activity of the drop check is a stress case whose power depends
  on how the held test inputs propagate (`runs/power_default_activity.rst`).
- The minimum low time of `rst_n` of 6 `clk` cycles rests on the reasoning
  in the specification (Clocks, resets and modes). The benches apply the
  core reset at 6 cycles and longer (run benches-0fea713); no pulse of 4 or
  5 cycles, below the minimum, was simulated, so the margin of the minimum
  is not measured.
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
file list (`design_m6.json`); `sar_checker` compiles exactly as released.
Change C4 (reason: requirement 8 with the scan chain's load counted, design
review row R64) holds each write-mask half select twice for each half of
each host-written memory, in both levels (revision 2.4 and the derivative's
revision 3.1); no port, register, `ID` or latency changes. The outline joined the locked limits as a goal on `die_area_um2` (2.08 to 2.10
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
`eco/release_2.4.sha256`, and `make memory-inputs` prints the hold at each
memory's inputs. `make ir-feed GRADE=150` (or `GRADE=137.5`) solves the
drop at the top level's TopMetal2 feed. For the derivative, `make signoff`
builds `build/flow_m6` and judges it with `signoff/sar_checker_m6.toml` and
the same own checks at 7.272 ns, with the memory-pin check (hold at every
memory input, two-pin read-data nets) and the abstract against its own
(`eco/abstract_m6_3.0.txt`); `make views-check LEVEL=sar_checker_m6`
compares its layout and views with `eco/release_3.1_m6.sha256`, and `make
ir-feed LEVEL=sar_checker_m6` solves its drop.

A later change on the 2.4 base is made in metal alone with `make eco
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
| `eco/` | the empty change file, checksums of the layout and views of revision 2.4 (the next ECO base) and of the derivative's revision 3.1, and of the earlier releases, the abstracts of release 2.0 and of the derivative's release 3.0 |
| `scripts/` | the project's own checks, the ECO copy and ECO synthesis scripts |
| `signoff/` | sign-off configurations of both grades and of the derivative, locked limits, open items |
| `runs/` | table of runs, run records, pictures |
| `tools/` | tool-specific scripts, make include and notes |

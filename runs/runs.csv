run,date,source,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-first,2026-12-25,working tree before 5d0cc23,synthesis,,,,,,427824,31914,first synthesis of the full RTL; 472051 um2 with scan flip-flops
fp-four-stacks-53,2026-12-25,working tree before 5d0cc23,floorplan,,,,,,,,the plan's four stacks of two do not fit a 53% core (FLW-0901)
fp-four-stacks-48,2026-12-25,working tree before 5d0cc23,global route,-0.248,-3.01,,56 edges,,,,trial at 48.5% utilization; ideal clocks
fp-redesign-53,2026-12-25,working tree before 5d0cc23,global route,0.192,0,-0.549,11 edges (13 tracks),,,,redesigned floorplan at 53%; ideal clocks; hold before repair
synth-5830e6d-l4,2026-12-25,5830e6d,synthesis,,,,,,418921,29439,after the fanout fixes; LANES 4
synth-5830e6d-l2,2026-12-25,5830e6d,synthesis,,,,,,357584,23424,LANES 2 for the record
place-410826e,2026-12-25,410826e,placement,-0.591,-14.24,,,,,34855,landing check flow; b_s1 from u_eig_b0's capture registers
route-first,2026-12-25,working tree between 5830e6d and 8e5aec3,GDS and sign-off,0.336,0,0.025,,520 (NW.b1),536320,,first routed layout; NW.b1 fixed by a 2.2 um row halo in the second run
signoff-e148da8,2026-12-25,e148da8,GDS and sign-off,-0.2405,-2.925,,,,,,sign-off setup miss at b_s1 from u_eig_b0; run stopped after the slack check
place-4c1d65a,2026-12-25,4c1d65a,placement,0.394,0,,,,,,first stages end after the products; every stage 83 to 92% full
route-4c1d65a,2026-12-25,4c1d65a,GDS,0.286,0,0.040,21 tracks on 19 edges,0,,,router's own final report (nominal parasitics)
signoff-4c1d65a,2026-12-25,4c1d65a,GDS and sign-off,0.1118,0,0.0318,,0,537594,36157,SIGNOFF PASS; 29 checks passed
place-ed9bba1,2026-12-25,ed9bba1,placement,-1.194,,,,,,,chains restitched so that none changes clock; b_s1 from u_eig_b0 unbuffered at placement; sign-off of this layout stopped when the next change superseded it
place-e89b580,2026-12-25,e89b580,placement,0.459,0,,,,,,layout constraints bound data slew at 0.5 ns; every stage 81 to 91% full
signoff-e89b580,2026-12-25,e89b580,GDS and sign-off,,,,,,,,FAIL electrical port_buffers: dm_valid meets the input-capture clock gate with no buffer; all else passed; flow returned to 4c1d65a's in fef1fb2
outline-4c1d65a,2026-12-25,4c1d65a with the flow of fef1fb2,GDS,,,,,,,,outline check with the die aspect held to 1.400 within 0.002: FAIL at 1.3902 (runs/closure_88ae333.rst)
scan-4c1d65a,2026-12-25,4c1d65a with the flow of fef1fb2,GDS,,,,,,,,scan check with lockup rule: FAIL with 64 clock changes without a lockup latch
place-88ae333,2026-12-25,88ae333,placement,0.308,0,,,,,,stitch after global placement; 0.5 ns slew bound; read data unbuffered; a_s1 +0.308 b_s1 +0.497
place-88ae333-reversed,2026-12-25,88ae333 with each chain's columns walked the other way,placement,0.322,0,,,,,,functional placement identical after global placement; every stage within 0.078 ns of place-88ae333
route-88ae333,2026-12-25,88ae333,GDS,0.618,0,0.065,81 tracks on 76 edges,0,,,router's own final report (nominal parasitics); 512 read-data nets with no buffer
signoff-88ae333,2026-12-25,88ae333,GDS and sign-off,0.5245,0,0.0570,,0,561970,38625,all checks passed but record (figures moved; run without --record)
ir-feed-4c1d65a,2026-12-26,4c1d65a with the flow of fef1fb2,GDS and feed analysis,,,,,,,,stated TopMetal2 feed: workload 0.18%/0.23%; default activity 1.60%/4.67% (flow resistances) over 3%; strap pitch 37.8 um tried on a copy: 0.61%/1.12% (runs/ir_feed.rst)
views-4c1d65a,2026-12-26,4c1d65a with the flow of fef1fb2,views,,,,,,,,Liberty clock-to-output without derates (480 arcs off 5%); SDC reference before SPEF (52 ps); TopMetal1 obstructed over straps; fixed in e3edd17 (runs/views.rst)
route-f4a8156,2026-12-26,f4a8156,GDS,0.547,0,0.066,180 tracks on 156 edges,0,,,strap pitch 37.8 um; flow's own vectorless drop 1.09%/1.00% with every strap fed
signoff-f4a8156,2026-12-26,f4a8156,GDS and sign-off,0.4869,0,0.0447,,0,,,FAIL electrical: u_eig_b0 A_DIN[8] slew 1.873 ns (hold buffer routed round the north-east stack); faults errored because the layout was rebuilt during the run
route-3a37e7d,2026-12-26,3a37e7d,GDS,0.552,0,0.063,180 tracks on 156 edges,0,,,design rules repaired again after hold repair: 63 buffers on 45 nets; sign-off electrical slack routing pass
signoff-649b240,2026-12-26,649b240 (flow of 3a37e7d),GDS and sign-off,0.4863,0,0.0367,,0,564741,38697,SIGNOFF PASS 30 checks with --record; nothing pending (runs/signoff_649b240.rst)
ir-feed-f4a8156,2026-12-26,649b240 (flow of 3a37e7d),GDS and feed analysis,,,,,,,,stated feed on the 37.8 um straps: workload 0.22%/0.08%; default activity 225.9 mW 1.73%/1.38% (flow resistances)
views-649b240,2026-12-26,649b240 (flow of 3a37e7d),views,,,,,,,,make views-check: LEF PASS; Liberty within 0.5% at slow typ fast; SDC within 0.3 ps
release-1dfe2f6,2026-12-26,1dfe2f6 (clean checkout),GDS and sign-off,0.4863,0,0.0367,,0,564741,38697,make signoff SIGNOFF_ARGS=--record: SIGNOFF PASS 30 checks and every own check; --release: SIGNOFF PASS 31 checks; views-check PASS (runs/release_1.0.rst)
route-0541285,2026-12-26,0541285,GDS,0.552,0,0.063,189 tracks on 154 edges,0,564741,38697,rebuilt for comparison: the figures of route-3a37e7d; memory write inputs 0.067 to 0.114 ns at fast in the flow's report (runs/memory_hold.rst)
signoff-slack-0541285,2026-12-26,0541285,GDS and sign-off slack,0.4863,0,0.0367,,,,,--only slack; u_eig_b1 A_DIN[20]; the loss from the flow's report is the via resistance and the fast corner's capacitance factor
hold-rc,2026-12-26,working tree after 0541285,GDS and sign-off slack,0.486,0,0.0511,299 tracks on 219 edges,0,,,LEF via resistance and capacitance by corner in the estimates; no routed hold repair; u_mat_a0 write data 0.051 ns
hold-rc-routed-padded,2026-12-26,working tree after 0541285,GDS and sign-off slack,0.4861,0,0.1089,299 tracks on 219 edges,0,,,routed hold repair that also pads ends which meet the margin: 941 hold buffers and 176 cells resized
hold-trial-fast-only,2026-12-26,working tree after 0541285,GDS and sign-off slack,0.5489,0,0.0933,1375 tracks on 399 edges,0,,,capacitance factor at the fast corner alone; FAIL electrical slew u_eig_b0 A_ADDR[6] 0.794 ns; with design rules repaired on the routed layout PASS 0.5446/0.0933 at 572231 um2
hold-trial-via-only,2026-12-26,working tree after 0541285,GDS and sign-off slack,0.5342,0,0.0960,1494 tracks on 494 edges,0,,,no capacitance factor in the estimates; FAIL electrical slew u_eig_b0 A_DIN[28] 0.672 ns; with design rules repaired on the routed layout PASS 0.5270/0.0960 at 570727 um2
route-hold,2026-12-26,working tree after 0541285,GDS,0.412,0,0.101,299 tracks on 219 edges,0,578050,39287,flow's report on the extraction at the sign-off's corner capacitance; routed hold repair: 30 buffers and 17 cells resized on 92 nets; memory write inputs 0.101 to 0.132 ns
signoff-hold,2026-12-26,working tree after 0541285,GDS and sign-off slack,0.4860,0,0.0950,,0,578050,39287,--only slack and electrical PASS; routing antenna clocks parasitics PASS; own checks equivalence and --early PASS; memory write inputs 0.095 to 0.125 ns (runs/memory_hold.rst)
grt-base-0541285,2026-12-26,0541285,GDS,0.552,0,0.063,180 tracks on 156 edges,0,,,make finish from an empty build/flow; 113 tracks inside the middle gap; 39 at its mouth and 28 in the band under the straps (runs/global_route_overflow.rst)
ir-feed-base-0541285,2026-12-26,0541285,GDS and feed analysis,,,,,,,,make ir-feed: workload 0.221%/0.079%; default activity 225.9 mW 1.733%/1.381% (flow resistances) and 0.568%/0.605% (kit)
grt-cuts3,2026-12-26,working tree on 0541285,GDS,0.500,0,0.025,113 tracks on 108 edges,0,,,rail via stacks 1 x 3 cuts; 97 tracks inside the middle gap; not used
grt-cuts2,2026-12-26,working tree on 0541285,GDS,0.444,0,0.052,11 tracks on 10 edges,0,,,rail via stacks 1 x 2 cuts; 7 tracks inside the middle gap; 123 tracks on 122 edges after the stage's last repair
grt-gap-region,2026-12-26,working tree on 0541285,global route,,,,175 tracks on 117 edges,,,,separate global route of grt-cuts2's 4_cts.odb with a Metal2 region adjustment of 0.15 over the middle gap; not used
grt-metal2-060,2026-12-26,working tree on 0541285,global route,,,,24 tracks on 24 edges,,,,separate global route of grt-cuts2's 4_cts.odb with the Metal2 layer adjustment at 0.60; not used
ir-feed-cuts2,2026-12-26,working tree on 0541285,GDS and feed analysis,,,,,,,,make ir-feed on grt-cuts2: PASS; workload 0.172%/0.112%; default activity 207.0 mW 1.342%/1.470% (flow resistances) and 2.029%/1.788% (kit)
so-ir-base-0541285,2026-12-26,0541285,sign-off ir and power,,,,,,,,signoff --only ir power on grt-base-0541285: PASS; 23.04 mW; 0.034%/0.026%
so-ir-cuts2,2026-12-26,working tree on 0541285,sign-off ir and power,,,,,,,,signoff --only ir power on grt-cuts2: PASS; 22.74 mW; 0.075%/0.070%
grt-funnel15-cuts2,2026-12-26,working tree on 0541285,GDS,0.509,0,0.058,12 tracks on 8 edges,0,,,Metal2 reserve only in gcells with rows; funnels below the north gaps 15 um wider; 15 tracks on 14 edges after the stage's last repair; none in a gap (runs/global_route_overflow.rst)
ir-feed-funnel15-cuts2,2026-12-26,working tree on 0541285,GDS and feed analysis,,,,,,,,make ir-feed on grt-funnel15-cuts2: PASS; workload 0.169%/0.116%; default activity 206.8 mW 1.204%/1.183% (flow resistances) and 1.370%/1.476% (kit)
grt-funnel15-cuts3,2026-12-26,working tree on 0541285,GDS,0.153,0,0.042,14 tracks on 13 edges,0,,,as grt-funnel15-cuts2 with three-cut stacks; 562 tracks on 502 edges after the stage's last repair (repair split channel nets); not used
grt-funnel24-cuts2,2026-12-26,working tree on 0541285,GDS,0.571,0,0.071,16 tracks on 14 edges,0,,,funnels 24 um wider; two-cut stacks; 8 tracks on 8 edges after the stage's last repair; not used
grt-funnel24-cuts3,2026-12-26,working tree on 0541285,GDS,0.599,0,0.053,9 tracks on 9 edges,0,,,chosen: funnels 24 um wider; three-cut stacks; 8 tracks on 8 edges after the stage's last repair; none in a gap; make flow-check FAIL (chain 3 ends on u_axi_reset.stage1_n); outline-check PASS
grt-channel-ends,2026-12-26,working tree on 0541285,GDS,0.556,0,0.010,6 tracks on 4 edges,0,,,as grt-funnel24-cuts3 and channel rows removed 24 um from each channel end; 4 tracks on 3 edges after the last repair; hold into u_eig_b0 mask pins; not used
grt-neck-halo,2026-12-26,working tree on 0541285,floorplan,,,,,,,,as grt-channel-ends with the funnel neck 5 um wider on each side; stopped at capture placement: no room for u_mat_a1.dout_q[63] (FLW-0962); not used
grt-reserve-share,2026-12-26,working tree on 0541285,GDS,0.586,0,0.053,8 tracks on 8 edges,0,,,as grt-funnel24-cuts3 with the Metal2 reserve in proportion to the rows' share of a gcell; 9 tracks on 9 edges after the last repair; not used
grt-channel-ends-share,2026-12-26,working tree on 0541285,GDS,0.544,0,-0.003,7 tracks on 7 edges,0,,,as grt-channel-ends with the Metal2 reserve in proportion to the rows' share of a gcell; 3 tracks on 3 edges after the last repair; hold -0.010 ns slow and -0.003 ns fast; not used
grt-funnel38,2026-12-26,working tree on 0541285,GDS,0.563,0,0.024,7 tracks on 7 edges,0,,,as grt-reserve-share with funnels 37.8 um wider and six rows deep; 9 tracks on 9 edges after the last repair; not used
grt-gap-budget,2026-12-26,working tree on 0541285,GDS,0.443,0,0.055,13 tracks on 13 edges,0,,,as grt-funnel24-cuts3 with the gap budget at 2.66 nets a micron (gaps 20.6/79.0/21.0 um); 22 tracks on 22 edges after the last repair; not used
grt-stitch-trial,2026-12-26,working tree on 0541285,GDS,0.655,0,0.047,6 tracks on 5 edges,0,,,as grt-funnel24-cuts3 with a trial scan stitch whose first-stage test follows a port buffer; flow-check PASS; 5 tracks on 5 edges after the last repair; stitch not changed
ir-feed-funnel24-cuts3,2026-12-26,working tree on 0541285,GDS and feed analysis,,,,,,,,make ir-feed on grt-funnel24-cuts3: PASS; workload 0.189%/0.486%; default activity 229.4 mW 1.864%/1.196% (flow resistances) and 1.116%/1.136% (kit)
so-ir-funnel24-cuts3,2026-12-26,working tree on 0541285,sign-off ir and power,,,,,,,,signoff --only ir power on grt-funnel24-cuts3: PASS; 23.17 mW; 0.069%/0.086%
spares-0541285,2026-12-26,working tree on 0541285,GDS and sign-off checks,0.453,0,0.057,182 tracks on 158 edges,0,,,45 spare groups (360 cells 135 ties); structure equiv rtl gatesim placement routing electrical slack PASS; spare check fails with group 0 removed; ECO of one spare buffer: frozen PASS 0 cells moved 3 nets rerouted (runs/spares.rst)
signoff-int1,2026-12-26,532487e,GDS and sign-off,0.4596,0,0.0353,737 tracks on 262 edges,0,574399,39555,FAIL rtl: 342 of 3407 registers' next states differ (loads parted between RTL copies); FAIL record; 29 other checks PASS (runs/register_copies.rst)
signoff-int2,2026-12-26,d47fc18 with the routed hold repair,GDS and sign-off slack electrical rtl equiv,0.258,0,0.0970,719 tracks on 249 edges,0,,,each RTL copy keeps its loads: rtl PASS 7 of 7; setup bound by u_eig_b0.dout_q[38] to b_s1_im (placement of this build)
signoff-int3,2026-12-26,3bd5d86 without the gap on whole gcells,GDS and sign-off slack electrical,0.4595,0,0.0962,14 tracks on 14 edges,0,,,global-route fixes joined: 2 of the 14 edges in the middle gap's part column
grt-density-057,2026-12-26,6c60bf1 with placement density 0.57,GDS,,,,14 tracks on 14 edges,0,,,flow only; overflow does not follow the density
grt-rc-090,2026-12-26,6c60bf1 with -routability_target_rc_metric 0.9,GDS,,,,21 tracks on 21 edges,0,,,flow only
grt-rc-095,2026-12-26,6c60bf1 with -routability_target_rc_metric 0.95,GDS,,,,15 tracks on 15 edges,0,,,flow only
grt-no-timing-copies,2026-12-26,6c60bf1 without copies for timing,GDS,,,,8 tracks on 8 edges,0,,,flow only; the held-vector copies are not the cause
signoff-6c60bf1,2026-12-26,6c60bf1,GDS and sign-off,0.5411,0,0.0874,8 tracks on 8 edges (first route 15 on 15),0,593479,40704,make signoff SIGNOFF_ARGS=--record: SIGNOFF PASS 30 checks and every own check; functional setup +0.615; memory inputs at least +0.094; 218 copies placed and 36 added; 47 spare groups
views-6c60bf1,2026-12-26,6c60bf1,views,,,,,,,,make views-check: LEF PASS; Liberty within 0.58% at slow typ fast; SDC PASS
eco-6c60bf1,2026-12-26,6c60bf1,ECO variant and sign-off checks,0.5411,0,0.0875,,0,,,make eco with one spare buffer: spare_13_buf0 151.6 um away; frozen PASS 0 cells added removed resized or moved; 3 nets rerouted
release-3c9f8ee,2026-12-26,3c9f8ee (clean checkout),GDS and sign-off,0.5411,0,0.0874,8 tracks on 8 edges,0,593479,40704,make signoff SIGNOFF_ARGS=--record: SIGNOFF PASS 30 checks and every own check; runs/signoff.csv unchanged; --release: SIGNOFF PASS 31 checks (faults 11 of 11; record 18 of 18); views-check PASS (runs/release_1.1.rst)
ir-feed-6c60bf1,2026-12-26,6c60bf1,GDS and feed analysis,,,,,,,,stated feed: workload 0.169%/0.135% (flow R) 0.061%/0.053% (kit R); default activity 233.6 mW 1.320%/2.494% (flow R) 1.124%/1.167% (kit R); PASS
grt-ongrid,2026-12-26,2a7131a with the rail via stacks on the routing tracks (-ongrid Metal2 to Metal5),GDS,,,,13 tracks on 12 edges,0,,,flow only; not used
grt-min-width,2026-12-26,2a7131a with minimum-width metal in the rail via stacks (-min_width_layers Metal2 to Metal5),GDS,,,,6 tracks on 6 edges,0,,,flow only; vertical resources +4%; the 6 left are horizontal edges beside strap pairs (5) and in the input unit (1); not signed off and not used
equiv-rev2-synthesis,2026-12-26,working tree of a1af0e5 (change C1),equivalence of the release 1.1 layout and the ECO layout against three syntheses of the new RTL,,,,,,,,"plain synthesis, with release 1.1's operator choices (44 of 46 operators followed) and with the two changed keys carried over (46 of 46): each leaves the same 42 registers of lane 1's products undecided; against release 1.1's synthesis all but the 7 changed registers proved in 43 s"
eco-rev2-first-order,2026-12-26,working tree before 7c23142,ECO variant,0.640,0,0.103,,0,,,change file with the cause tree first: run-request mux 229 um away; touched paths -1.42 ns at slow with the router's parasitics (final order: -1.10 ns); not used
rev2-working,2026-12-26,working tree of 96d186d,GDS and sign-off,0.5411,0,0.0873,8 tracks on 8 edges (base),0,593479,40704,"make signoff --record: frozen PASS (0 cells added removed resized moved; 50 nets rerouted); equiv OPEN (tool row); faults FAIL (the change file's faults ran in build/flow, fixed in 858e6ee); spare reach open"
release-1.2,2026-12-26,60a8aff (clean checkout),GDS and sign-off,0.5411,0,0.0873,8 tracks on 8 edges (base),0,593479,40704,make signoff SIGNOFF_ARGS=--record: SIGNOFF OPEN 30 checks passed and equiv open (tool row); base matched release 1.1's checksums; every own check passes but the spare reach (open); equivalence check of tools/ EQUIVALENT; runs/signoff.csv unchanged (runs/release_1.2.rst)
eco-synth-E1,2026-12-26,rtl/ of eb168df (change C1) with release 1.1's operator choices,synthesis and equiv of the release 1.2 layout,,,,,,423876,29766,-like with lane 1's entries re-keyed and their A and B arrival groups swapped: the same 42 registers undecided in 633 s (runs/eco_equivalence_1.2.1.rst)
eco-synth-A3,2026-12-26,rtl/ of eb168df with the four stage-1 Hermitian products as release 1.1's cells,synthesis and equiv of the release 1.2 layout,,,,,,424423,29849,3590 of 3590 registers proved in 25 s; not taken: a generated gate-level file beside the RTL (runs/eco_equivalence_1.2.1.rst)
eco-synth-try,2026-12-26,working tree of e722c0f,ECO synthesis and equiv of the release 1.2 layout,,,,,,,29802,"release 1.1 synthesis with 7 registers' cones from the patched synthesis: equiv 6 of 6 in 20 s, rtl 7 of 7; tools/ equivalence EQUIVALENT in 43 s, NOT-EQUIVALENT with host_error left out"
signoff-n-e722c0f,2026-12-26,working tree of e722c0f,GDS and sign-off,0.5411,0,0.0873,8 tracks on 8 edges (base),0,593479,40704,"make -n signoff: recursive make lines ran the sign-off command for real, the own checks only as text; faults FAIL on both levels because the fault commands inherited -n; every other check passed on both levels, equiv included; not a sign-off"
spares-count-1.1,2026-12-26,final DEF of release 1.1 (build of e722c0f),study of spare groups,,,,,,,,"groups for 150 um along the axes to every register: bound 40, best cover 46, greedy 65; two in reach: 80, 94, 126; script outside the repository (runs/spares_count.rst)"
release-1.2.1,2026-12-26,6f2cbd0 (clone of depth 1),GDS and sign-off of both levels,0.5411,0,0.0873,8 tracks on 8 edges (base),0,593479,40704,"make signoff SIGNOFF_ARGS=--record: SIGNOFF PASS on the frozen design (30) and on release 1.2 (31, equiv decided on the ECO synthesis); own checks pass but the spare reach (open); --release: PASS on both (31 and 32 checks, faults 11 and 13, record 18 and 18); views-check PASS, 16 of 16 files equal release 1.2 (runs/release_1.2.1.rst)"
grt20-base,2026-12-26,working tree on d721187 (C1 in rtl/),GDS,0.390,0,0.100,21 tracks on 20 edges (first route 18 on 18),,,,release 1.2.1 flow with spare groups planned for 130 um along the axes (96 groups); spare reach PASS (farthest 139.2 um)
grt20-operand-padding,2026-12-26,working tree on d721187,GDS,0.370,0,,22 tracks on 21 edges (first route 33 on 29),,,,Hermitian operand multiplexers padded by two sites; the hub's vertical overflow moved to strap pairs near the middle gap; not used alone
grt20-gap-none,2026-12-26,working tree on d721187,GDS,0.520,0,0.099,4 tracks on 4 edges (first route 6 on 6),,,,no rail stacks within 130 um of the middle gap and padding; not used
grt20-zones-none,2026-12-26,working tree on d721187,GDS,0.486,0,0.101,0 (first route 0),0,,,no stacks within 170 um of the gap and over the operand cells; every second pair elsewhere; both paddings; placed a_s1 -0.237 ns; ir-feed FAIL; not used
ir-feed-grt20-y,2026-12-26,grt20-zones-none,GDS and feed analysis,,,,,,,,make ir-feed: FAIL; workload 2.369%/2.543% (flow R) 0.325%/0.399% (kit R); default activity 17.4%/14.4% (flow R) 3.39%/2.91% (kit R)
grt20-second-pair,2026-12-26,working tree on d721187,GDS,0.620,0,0.101,2 tracks on 2 edges (first route 4),0,,,rails on every second strap pair over the whole die with both paddings; ir-feed workload 0.31%/0.28% PASS (default activity 4.2%/5.4%); overflow at kept pairs near the gap; not used
grt20-checker,2026-12-26,working tree on d721187,GDS,0.360,0,0.101,3 tracks on 3 edges (first route 1),0,,,checker near the gap; columns over the operand cells with 20 um margin; placement repair; not used
grt20-checker-mouths,2026-12-26,working tree on d721187,GDS,0.404,0,0.100,0 (first route 1; incremental 1),0,,,as grt20-checker with no stacks at the channel mouths; not used
grt20-span-band-only,2026-12-26,working tree on d721187,GDS,0.443,0,0.098,2 tracks on 2 edges (first route 3),0,,,checker over the band only; spans bounded; not used
grt20-final,2026-12-26,a103261,GDS,0.588,0,0.101,0 (first route 0; every incremental route 0),0,,,checker near the gap over band and channels; channel mouths; columns over the operand cells (60 um); spans bounded to two pitches; paddings; placement repair; placed WNS +0.741 ns
ir-feed-grt20-final,2026-12-26,grt20-final,GDS and feed analysis,,,,,,,,make ir-feed: PASS; workload 0.679%/0.412% (flow R) 0.150%/0.129% (kit R); default activity 1.735%/2.720% (flow R) 1.575%/1.423% (kit R)
eco-empty-a103261,2026-12-26,937be49 (layout of a103261),ECO variant,,,,,,,,make eco-empty: eco/empty.tcl as variant eco_empty; 6_final.def .v .spef .gds equal the base's (GDS without dates) in 21 s
eco-probe-a103261,2026-12-26,937be49 (layout of a103261),ECO variant,,,,,,,,bad input for the eco-empty comparison: a change file with one spare buffer (spare_69_buf0 96.9 um from u_regs.host_error) gives 0 of 4 files equal; the change file was not committed
signoff-2.0-pre,2026-12-26,files of 53a8f80 with eco/release_2.0.sha256 (copy in /work/trial20),GDS and sign-off,0.6002,0,0.0967,0 (every route of the stage),0,591932,40988,make signoff: 30 checks PASS and record FAIL on wire_length_um alone (2.005 m against release 1.1's 2.051 m; renewed by --record); every own check PASS; eco-empty 4 of 4 files equal; 22 min 11 s; layout equal to build/flow's (sha256 of final DEF and netlist)
release-2.0,2026-12-26,6e2432f (clone of depth 1),GDS and sign-off,0.6002,0,0.0967,0 (every route of the stage),0,591932,40988,make signoff SIGNOFF_ARGS=--record: SIGNOFF PASS 30 checks and every own check (22 min 5 s); --release: SIGNOFF PASS 31 checks faults 11/11 record 18/18 (16 min 52 s); views-check PASS 16 of 16 files equal eco/release_2.0.sha256 (2 min 38 s); spares 83 groups farthest register 137.3 um; power 23.66 mW; ir 0.148%
eco-chain-smoke-2.0,2026-12-26,5f83fb9 (layout and synthesis of 6e2432f),ECO copy and ECO synthesis,,,,,,,29822,"make eco-synth with a patch that changes one comment of rtl/reg_file.sv and one register (u_regs.host_error): copy made, patched synthesis, 48 cells copied and 4 removed (39 s); make netlist-equivalence of the ECO synthesis against the copy's RTL: EQUIVALENT (10 s); patch and register list not committed"
gatesim-dce2604,2026-12-26,dce2604 on the layout of 6e2432f (build/flow),sign-off gatesim,,,,,,,,signoff --only gatesim with the bench of dce2604 on the synthesized and final netlists: PASS 24 of 24 (98 s)
power-trial-53fc38f,2026-12-26,working tree of 53fc38f with the flow of 2497974 and a first fix of the channel clock tree (build/flow),GDS and sign-off power,,,,,,,,"signoff --only power: 18.561 mW (clock 4.557, registers 5.754, combinational 5.573, memories 2.676) against release 2.0's 23.664; gatesim 24 of 24; before it the same run without the clock tree fix failed the workload on the final netlist (memory clock on the gated root)"
grt21-base,2026-12-26,53fc38f with the flow of 98e9bdd and the channel memory clock on the gate's free clock,GDS,,,,4 first; 2 2 2 7 incremental,0,,,placed -0.239 ns (a_s1; fence chain fault)
grt21-gate-in-channel,2026-12-26,"as grt21-base, gate and enable register moved into the channel at the tree",GDS,,,,7 first; 4 3 3 4,,,,
grt21-padding-3,2026-12-26,gate and enable register in the fence from the floorplan; Hermitian operand padding 3 sites,GDS,,,,12 first; 6 5 5 5,,,,worse than two sites
grt21-iterations,2026-12-26,padding 2; GLOBAL_ROUTE_ARGS with 100 congestion rounds,GDS,,,,3 first; 8 1 1,,,,the router stopped after 6 extra rounds as with 30; setting dropped
grt21-fence-chain,2026-12-26,repair buffers join a channel fence link by link,GDS,,,,4 first; 5 11 3 4,,,,placed +0.701 ns
grt21-corner-1,2026-12-26,no stack under the first strap pair below each inner stack corner (70 um),GDS,,,,1 first; 1 1 1 1,,,,placed +0.549 ns
grt21-keep-out-60,2026-12-26,cells kept out of 60 x 30 um below the corners; register copy part clamp,GDS,,,,2 first; 0 0 0,,,,"placed +0.729 ns; a keep-out over the capture rows failed detailed placement first (DPL-0033, fixed capture registers)"
grt21-keep-out-100,2026-12-26,keep-out 100 um wide,GDS,,,,1 first; 0 0 0,,,,placed +0.531 ns
grt21-corner-2,2026-12-26,"keep-out 60, two bare pairs below each corner",GDS,,,,1 first; 1 0 0,,,,placed +0.732 ns
grt21-corner-2-keep-out-100,2026-12-26,both,GDS,,,,0 first; 0 2 2,,,,placed +0.642 ns
grt21-margin-200,2026-12-26,checker zone to 200 um from the gap,GDS,,,,1 first; 0 0 0,,,,placed +0.526 ns
grt21-thirds,2026-12-26,grt21-corner-2-keep-out-100 with every third pair over the Hermitian operands,GDS,,,,1 first; 2 0 0,,,,placed +0.640 ns
grt21-thirds-margin-200,2026-12-26,grt21-margin-200 with every third pair over the Hermitian operands,GDS,,,,1 first; 1 0 0,,,,placed +0.530 ns
grt21-thirds-padding-1,2026-12-26,"as the last, operand multiplexers padded by one site",GDS,,,,2 first; 1 0 0,,,,placed +0.745 ns
grt21-thirds-shifted,2026-12-26,"as grt21-thirds-margin-200, kept third moved by one pair",GDS,,,,1 first; 1 4 0,,,,placed +0.528 ns
grt21-slack-blind-thirds,2026-12-26,grt21-thirds-margin-200 with -critical_nets_percentage 0,GDS,,,,0 first; 0 1 1,,,,"ir-feed: workload 0.558% / 0.418%, default activity 4.783% / 6.623% (flow resistances)"
grt21-slack-blind-bare,2026-12-26,"as the last, no stack over the Hermitian operands",GDS,,,,0 (every route),,,,"ir-feed: workload 0.609% / 0.476%, default activity 10.145% / 11.457%; not taken"
grt21-slack-blind,2026-12-26,grt21-margin-200 with -critical_nets_percentage 0 (flow of eec5c0e),GDS and sign-off,,,,0 (every route),0,,,"placed +0.526 ns; ir-feed workload 0.560% / 0.329%, kit 0.103% / 0.087%, default activity 4.903% / 5.757%, kit 1.923% / 2.005%; routability check (tools/README.rst) tightest area 104% (2 edges short in its own route); make signoff in build/flow repeated it (same final DEF and netlist sha256) and failed the own clock-tree check (skew 0.917 ns: the channels' capture registers 0.45 ns late behind their gate) and the cell area (621,701 um2: timing repair rebuilt logic for the late registers)"
grt21-slack-blind-corner-1,2026-12-26,"as grt21-slack-blind, one bare pair below each corner",GDS,,,,1 first; 1 1 1,,,,
grt21-slack-blind-margin-170,2026-12-26,"as grt21-slack-blind, checker zone to 170 um",GDS,,,,0 first; 0 1 1,,,,
ir-feed-grt21-slack-blind-thirds,2026-12-26,layout of grt21-slack-blind-thirds,make ir-feed,,,,,,,,"workload 0.558% / 0.418% (kit 0.099% / 0.092%), default activity 4.783% / 6.623% (kit 1.900% / 2.090%); PASS"
ir-feed-grt21-slack-blind-bare,2026-12-26,layout of grt21-slack-blind-bare,make ir-feed,,,,,,,,"workload 18.856 mW 0.609% / 0.476% (kit 0.106% / 0.108%), default activity 234.2 mW 10.145% / 11.457% (kit 2.742% / 3.325%); PASS"
ir-feed-grt21-slack-blind,2026-12-26,layout of grt21-slack-blind,make ir-feed,,,,,,,,"workload 18.183 mW 0.560% / 0.329% (kit 0.103% / 0.087%), default activity 225.0 mW 4.903% / 5.757% (kit 1.923% / 2.005%); PASS"
grt21-clock-latency,2026-12-26,"grt21-slack-blind, the channel tree's memory and enable register on a free buffer beside the gate, a latency of -0.45 ns on each channel entry for the tree builder",GDS,,,,1 first; 0 0 0,,,,the builder kept the latency on the entry pins as an ideal clock (it converts only register and memory pins); channel registers 2.18 and 2.46 ns
grt21-clock-unset,2026-12-26,"as the last, the entries' latency taken off after the tree",GDS,,,,1 first; 0 0 0,,,,"own clock check: skew 0.808 ns (eig_b0 capture registers 2.46 ns, enable registers 1.65 ns)"
grt21-clock-retap,2026-12-26,no latency; each channel entry moved up the built tree while its registers arrive after the main tree's latest (2 levels each); memory and enable register on one free buffer,GDS,,,,0 (every route),,,,"own clock check: skew 0.693 ns, the channel memories and enable registers 0.65 ns ahead of their registers (1.435 ns)"
grt21-clock-chain,2026-12-26,free chain one stage shorter than the gate and the levels below it; enable register on the memory's buffer,GDS,,,,1 first; 0 0 1,,,,"own clock check: insertion 2.219 ns, skew 0.423 ns PASS; last track at the Hermitian operands (strap pair 6)"
grt21-clock-chain-thirds,2026-12-26,"as the last, every third pair over the Hermitian operands",GDS,,,,1 first; 1 0 0,,,,same edge
grt21-densest-half,2026-12-26,grt21-clock-chain with no stack in the middle half of the Hermitian operand cells each way and 20 um round it,GDS,,,,0 first; 0 2 0,,,,"the overflow moved to the gap between the north stacks after the stage's setup and hold repair (3,848 cells resized, 459 cones rebuilt, 115 hold buffers); ir-feed: workload 17.904 mW 0.516% / 0.365% (kit 0.091% / 0.090%), default activity 205.4 mW 2.950% / 4.765% (kit 1.555% / 1.839%)"
grt21-densest-half-tight,2026-12-26,"as the last, the box without the 20 um",GDS,,,,0 first; 0 2 2,,,,
grt21-final,2026-12-26,grt21-densest-half with SKIP_INCREMENTAL_REPAIR = 1 (no repair at global route),GDS,0.418,0,0.091,0 (every route),0,,,"flow's figures: slow setup 0.418 ns, fast hold 0.091 ns after the routed hold repair (65 buffers), memory inputs 0.091 to 0.122 ns at fast; make signoff in build/flow on a copy of this layout; routability check (tools/README.rst) tightest area 109% (1 edge short in its own route)"
ir-feed-grt21-densest-half,2026-12-26,layout of grt21-densest-half,make ir-feed,,,,,,,,"workload 17.904 mW 0.516% / 0.365% (kit 0.091% / 0.090%), default activity 205.4 mW 2.950% / 4.765% (kit 1.555% / 1.839%); PASS"
ir-feed-grt21-final,2026-12-26,layout of grt21-final,make ir-feed,,,,,,,,"workload 17.601 mW 0.531% / 0.375% (kit 0.094% / 0.092%), default activity 200.5 mW 3.685% / 2.855% (kit 1.575% / 1.711%); PASS"
signoff-2.1-first,2026-12-26,files of eec5c0e (build/flow),GDS and sign-off,0.3801,0,0.0781,0 (every route of the stage),0,621701,43535,"make signoff: 29 checks PASS, faults ERROR (clock_buffers_weakened: the clock-tree check fails without the fault) and record FAIL; own clock-tree-check FAIL (skew 0.917 ns, the channel capture registers late behind their gate); cell area over release 2.0's (timing repair rebuilt logic); power 18.29 mW; led to 1a6136a"
signoff-2.1-pre,2026-12-26,files of 1a6136a on a copy of the grt21-final layout (build/flow),GDS and sign-off,0.5027,0,0.0909,0 (every route of the stage),0,585238,40301,"make signoff: 30 checks PASS, faults 11 of 11, record FAIL on power_mw (17.719 against 23.664) and excepted_endpoints (3270 against 3242) alone, renewed by --record at the release; every own check PASS (clock 2.158 / 0.428 ns, abstract 265 pins 629 shapes); views and eco/release_2.1.sha256 written from this build"
ci-117f584,2026-12-26,"clone of 117f584, empty HOME",make test (.ci/run),,,,,,,,"CI_RC=0 in 4 min 39 s, while the release run used eight threads"
release-2.1,2026-12-26,117f584 (clone of depth 1),GDS and sign-off,0.5027,0,0.0909,0 (every route of the stage),0,585238,40301,"make signoff SIGNOFF_ARGS=--record: SIGNOFF PASS 30 checks and every own check, abstract check among them (21 min 48 s); --release: SIGNOFF PASS 31 checks faults 12/12 record 18/18 goals 6/6 (9 min 43 s); views-check PASS 16 of 16 files equal eco/release_2.1.sha256 (2 min 43 s); power 17.72 mW (goal 21.3; 2.0: 23.66); clock 2.158 / 0.428 ns; spares 87 groups farthest register 136.7 um; ir 0.093%"
ir-feed-2.1,2026-12-26,layout of release-2.1 (its clone),make ir-feed,,,,,,,,"workload 17.601 mW 0.531% / 0.375% (kit 0.094% / 0.092%), default activity 200.5 mW 3.685% / 2.855% (kit 1.575% / 1.711%); PASS; equal to ir-feed-grt21-final (3 min 34 s)"
power-table-2.1,2026-12-26,sign-off output of release-2.1,make power-table,,,,,,,,"PASS total 17.719 mW against power_mw, groups within 0.1%"
reading-150,2026-12-26,layout of release-2.1 and of flow150-2.1,timing at 6.666 ns,-0.1030,-0.500,0.0910,,,,,"release 2.1 timed with func_150 and capture_150 on the sign-off's parasitics: 13 setup endpoints fail (h_s1 7, TNS -0.360 ns; b_s1 6, -0.141 ns), hold met; tables by unit, stage, memory and port in runs/speed_150.rst"
flow150-2.1,2026-12-26,files of d91cba8 with constraints/flow.sdc at 6.666 ns and copies at 15% of it,GDS and sign-off timing/power/ir at both grades,0.1627,0,0.0819,0 (every route of the stage),,590692,,"the 2.1 flow at 6.666 ns, slack-blind, no repair at global route; synthesis 30049 cells, WNS -0.962 ns estimated; placed +0.148 ns; 150 MHz: 19.448 mW; 137.5 MHz setup +0.769 ns; routability 107%"
grt22-td,2026-12-26,flow150-2.1 with routes weighted by slack,GDS and sign-off timing/power at 150 MHz,0.1609,0,0.0827,0 (first and incremental),,591080,,"19.469 mW; routability 108%, one gcell edge short"
grt22-td-repair,2026-12-26,grt22-td with the repair at global route (0681e6d),GDS and sign-off timing/power at 150 MHz,0.1579,0,0.0836,0 (first and three incrementals),,599967,,"19.734 mW; repair at global route resized 3272 cells (3119 up) on 112 endpoints failing the router's estimate (WNS -0.310 ns); 4 tracks after the fourth extra round, 0 after the fifth; routability 107%"
grt22-margin,2026-12-26,grt22-td-repair with a setup margin of -0.3 ns at global route,GDS,,,,"0 first, 0 / 2 / 1 incremental",,594951,,"repair still resized 2587 cells; dropped"
rails22-a1,2026-12-26,grt22-td-repair with the corner zones bare only over the keep-out and capture rows and channel B's operand margin 20 um below its box,GDS and ir-feed at 150 MHz,0.146,,0.033,"2 first, 2 / 2 / 2 incremental",0,617491,,"router's figures; repair at global route resized 14528 cells and added 2609 buffers; default activity 276.1 mW 3.597% / 4.411% (ir-feed check FAIL as it should); routability 109%, one edge short"
rails22-a2,2026-12-26,rails22-a1 with the corner stacks restored after global placement,GDS and ir-feed at 150 MHz,0.146,,0.018,"2 first, 0 / 1 / 1 incremental",0,594591,,"router's figures; default activity 2.304% / 1.810%; routability 107%, two edges short"
rails22-a3,2026-12-26,grt22-td-repair with the 14 corner stacks restored as global routing starts and a setup margin of -0.45 ns there,GDS and ir-feed at 150 MHz,0.120,,0.033,"2 first, 1 / 2 / 0 incremental",0,595538,,"router's figures; default activity 1.812% / 2.163%; routability 107%"
signoff-2.2-pre,2026-12-26,files of 0681e6d to decefbd in build/flow (grt22-td-repair),GDS and sign-off at both grades,0.1579,0,0.0836,0 (every route of the stage),0,599970,,"make signoff: both configurations 30 checks PASS and record FAIL alone (cell_area_um2, power_mw, setup_slack_ns, excepted_endpoints against 2.1's rows); every own check PASS (clock 2.196 / 0.491 ns, spares 92 groups farthest 141.7 um, abstract 265 pins 629 shapes); 150 MHz 19.734 mW, 137.5 MHz 18.09 mW and setup +0.764 ns (43 min 50 s)"
ir-feed-2.2-pre,2026-12-26,layout of signoff-2.2-pre,make ir-feed GRADE=150 and GRADE=137.5,,,,,,,,"150 MHz: workload 19.608 mW 0.593% / 0.320% (kit 0.114% / 0.095%), default 238.1 mW 2.612% / 2.691% (kit 1.682% / 2.049%); 137.5 MHz: workload 17.975 mW 0.544% / 0.293%, default 218.3 mW 2.395% / 2.467% (kit 1.542% / 1.878%); PASS both"
rebuild-2.2,2026-12-26,files of decefbd to the release candidate from an empty build/flow and build/synth,GDS and views,,,,,,,,"make finish, make views, make release-digest: 18 of 18 digests equal signoff-2.2-pre's; written to eco/release_2.2.sha256"
release-2.2,2026-12-26,474e81e (clone of depth 1),GDS and sign-off at both grades,0.1578,0,0.0836,0 (every route of the stage),0,599968,40755,"make signoff SIGNOFF_ARGS=--record: SIGNOFF PASS for sar_checker_150 and sar_checker, 30 checks each, and every own check at both grades (38 min 10 s); --release: SIGNOFF PASS 31 checks faults 12/12 record 18/18 for each (9 min 32 s, 9 min 22 s); views-check PASS 18 of 18 files equal eco/release_2.2.sha256 (5 min 22 s); 150 MHz setup +0.158 ns, 19.734 mW; 137.5 MHz setup +0.764 ns, 18.090 mW; hold +0.084 ns; clock 2.196 / 0.491 ns; spares 92 groups farthest register 141.7 um; memory input hold 0.086 to 0.140 ns; 89 copies from placed timing"
ir-feed-2.2,2026-12-26,layout of release-2.2 (its clone),make ir-feed GRADE=150 and GRADE=137.5,,,,,,,,"PASS both; 150 MHz: workload 19.608 mW 0.593% / 0.320%, default 238.1 mW 2.612% / 2.691% (kit 1.682% / 2.049%); 137.5 MHz: workload 17.975 mW 0.544% / 0.293%, default 218.3 mW 2.395% / 2.467% (kit 1.542% / 1.878%); equal to ir-feed-2.2-pre"
power-table-2.2,2026-12-26,sign-off outputs of release-2.2,make power-table at both grades,,,,,,,,"PASS; 150 MHz 19.734 mW (clock 4.394, registers 6.298, combinational 6.122, memories 2.920); 137.5 MHz 18.090 mW (clock 4.028, registers 5.773, combinational 5.612, memories 2.676)"
ci-a2dbf03,2026-12-26,"clone of a2dbf03, empty HOME",make test (.ci/run),,,,,,,,"CI_RC=0 in 3 min 56 s, with the early sign-off of both configurations"
rtl-m6,2026-12-26,working tree of 4fd1eb7 (rtl/m6/ and design_m6.json),RTL function checks,,,,,,,,"signoff run signoff/sar_checker_m6.toml --only lock,design,bench,coverage,mutants: bench 12/12 (250 kS/s, 512 cycles a vector, trip latency 8), coverage 99.3% lines and 99.1% branches, mutants 29/30 and 20/20; fault bench PASS 27411 checks; the select copies without load removed by synthesis (16 registers)"
clear-bench-m6,2026-12-26,tests/m6/sar_checker_clear_tb.sv on 4fd1eb7 and on sar_checker's RTL,simulation,,,,,,,,"derivative BENCH PASS 779 checks; sar_checker's clear of 256 words BENCH FAIL 40 of 779 (the required failing run); Verilator's line coverage build failed on a fork inside a task until the held write got a process of its own (c6ee320)"
m6-trial-a,2026-12-26,working tree after c7d1a21 (derivative flow with the platform's global-route values),GDS and sign-off,0.1792,0,0.0961,1 (first route; incrementals 0),0,558070,38237,"first derivative layout: die 1.9225 mm2; read path -0.034 ns at placement (ideal clocks); repair at global route resized 4251 cells on an estimate of -0.245 ns; sign-off 28 of 29 (record not yet written), 19.428 mW (memories 5.01 mW against the plan's 3.43)"
m6-trial-b,2026-12-26,m6-trial-a with operand padding 3 and 2 sites,global route,0.135,,0.101,3 (first route),,,,"more padding on the Hermitian and channel B operand cells: 3 tracks over in gcells under strap pairs; not kept"
m6-trial-c,2026-12-26,m6-trial-a from the tree with the fitted global-route values,GDS and sign-off,0.1774,0,0.0975,0 (every route),0,552129,,"estimate +0.186 ns at global route against +0.177 at sign-off; no repair at global route; -5940 um2 and -0.14 mW against m6-trial-a; fanout check failed: capture registers of u_eig_b drive up to 42 loads; ir feed default activity 2.700% / 1.210%"
m6-trial-d,2026-12-26,working tree after 355835d (word flags) at placement density 0.60,GDS,0.067,0,0.100,2 (first route) and 1 (incremental),,,,"read path of u_eig_b +0.07 ns with a clock lead of 0.20 ns; overflow in gcells under strap pairs (11 of 17 vertical tracks)"
m6-trial-e,2026-12-26,m6-trial-d at placement density 0.55,GDS,0.063,0,0.101,2 (first route),,,,"still 2 tracks over under strap pairs"
m6-trial-g,2026-12-26,m6-trial-d with soft partial blockages (50%) under strap pairs,placement,,,,,,,,"detailed placement refused fixed capture registers under the blockages (DPL-0033); not pursued"
m6-trial-f,2026-12-26,working tree of 8393747 (density 0.50 and memory leads after the tree),GDS and sign-off,0.1427,0,0.0966,0 (every route of the stage),0,561332,38644,"the candidate of d8cbcd2 (equal file for file to rebuild-m6-3.0 and to release-3.0a); sign-off 29 passed, record not yet written; every own check PASS; 19.776 mW; leads 0.26 to 0.33 ns; clock 2.158 / 0.451 ns"
base-proof-3.0,2026-12-26,"clones of 87eb56c and 8393747, empty build",make views-check (sar_checker),,,,,,,,"sar_checker's layout and views equal eco/release_2.2.sha256 in 18 of 18 files at both commits, with the levels in the flow"
rebuild-m6-3.0,2026-12-26,"clone of fcb6cf1, empty build",make views release-digest LEVEL=sar_checker_m6,,,,,,,,"2 min 27 s; 16 files written to eco/release_3.0_m6.sha256 (superseded by rebuild-m6-3.0b); layout equal to m6-trial-f's"
memory-pins-probe,2026-12-26,scripts/check_memory_pins.py on release 2.2's layout,own check,,,,,,,,"PASS on the layout; FAIL with a read-data net given a third pin and with a hold table of 0.061 ns"
grt-fit-2.2,2026-12-26,release 2.2's 4_cts.odb from the global route with fitted wire values,GDS,0.156,,,,0,,,"runs/grt_correlation.rst: repair at global route 0 cells resized against 3272; extracted setup +0.416 ns (150 MHz func) against +0.393"
release-3.0a,2026-12-27,d8cbcd2 (clone of depth 1),GDS and sign-off of both levels,0.1427,0,0.0966,0 (every route),0,561332,38644,"make signoff --record: SIGNOFF PASS for sar_checker_150, sar_checker and sar_checker_m6, every own check passing (63 min 31 s); --release PASS for all three (faults 13/13 and 12/12, record 18/18); views-check sar_checker PASS 18 of 18; views-check sar_checker_m6 FAIL: the clock pin stood half a pin past the die's west edge (LEF check), and the Liberty views' s_axi_wstrb setup (fall) arcs are 1.3-1.8% pessimistic; digest 16 of 16 equal; not released"
m6-trial-i,2026-12-27,"clone of 1219cb0, empty build (clock pin inside the die)",GDS and views,0.239,0,0.101,1 (first and every incremental route),,,,"the 0.36 um pin move changed the placement; one track over under a strap pair on every route; views LEF check PASS, timing check FAIL on the s_axi_wstrb setup (fall) arcs"
m6-trial-A,2026-12-27,m6-trial-i at placement density 0.45,GDS,,,,2 (first route),,,,"not kept"
m6-trial-h,2026-12-27,m6-trial-i with rail via stacks two cuts wide,GDS and drop,0.123,0,0.101,0 (every route),,,,"routability check 91%; drop at the stated feed 0.069% / 0.092% on the workload (19.99 mW), 0.638% / 0.681% at the default activity (126.9 mW); views timing check FAIL on the s_axi_wstrb setup (fall) arcs (1.3-1.4%)"
m6-trial-h55,2026-12-27,m6-trial-h at placement density 0.55,GDS,0.171,0,,1 (first route),,,,"two-cut stacks at 0.55: one track over"
m6-trial-h60,2026-12-27,m6-trial-h at placement density 0.60,GDS,0.106,0,,1 (first route),,,,"two-cut stacks at 0.60: one track over"
rebuild-m6-3.0b,2026-12-27,"clone of c815f17, empty build",make views release-digest LEVEL=sar_checker_m6,,,,0 (every route),,,,"2 min 3 s; layout equal to m6-trial-h's; views written again at 876c6d7 with each gate input timed on its own: views check PASS at every corner (setup within 0.52%), 16 files written to eco/release_3.0_m6.sha256"
ci-ca19063,2026-12-27,"clone of ca19063, empty HOME",make test (.ci/run),,,,,,,,"CI_RC=2 after 526 s: the derivative's fanout check failed on three copies more than 150 um from their loads with no reason; release run release-3.0b on ca19063 stopped in its first configuration"
ci-ec68cfe,2026-12-27,"clone of ec68cfe, empty HOME",make test (.ci/run),,,,,,,,"CI_RC=0 in 9 min 18 s, both levels"
release-3.0b,2026-12-27,ca19063 (clone of depth 1),stopped in make signoff,,,,,,,,"stopped after 18 min, when CI on ca19063 showed the derivative's fanout check failing; one of its sign-off processes outlived the stop and wrote into build/signoff/sar_checker_150 of the next run"
release-3.0,2026-12-27,ec68cfe (clone of depth 1),GDS and sign-off of both levels,0.1209,0,0.0978,0 (every route of the stage),0,563313,38523,"make signoff --record (39 min 40 s): SIGNOFF PASS for sar_checker_m6 and sar_checker, SIGNOFF ERROR for sar_checker_150 (a process of release-3.0b wrote into its output folder), every own check of both levels PASS; --release PASS for all three (14 min 21 s, 15 min 12 s, 15 min 2 s; faults 13/13 and 12/12, record 18/18); views-check PASS for both (18 of 18 and 16 of 16 files); derivative: 20.090 mW, clock 2.150 / 0.447 ns, spares 85 groups farthest 147.7 um, memory input hold 0.100 to 0.113 ns, routability 91%"
ir-feed-3.0,2026-12-27,layout of release-3.0 (its clone),make ir-feed LEVEL=sar_checker_m6,,,,,,,,"PASS; workload 19.986 mW 0.069% / 0.092%, default activity 126.9 mW 0.638% / 0.681% (kit 0.737% / 0.734%)"
power-table-3.0,2026-12-27,sign-off outputs of release-3.0,make power-table for the derivative and sar_checker,,,,,,,,"PASS; derivative 20.090 mW (clock 4.148, registers 5.707, combinational 5.222, memories 5.013: each 512x64 2.128 mW at 59.7 M reads a second); sar_checker 137.5 MHz 18.090 mW as in release 2.2"
record150-3.0,2026-12-27,build of release-3.0 (its clone),signoff run signoff/sar_checker_150.toml --record,0.1578,0,0.0836,,0,599968,40755,"SIGNOFF PASS, 30 checks, rows of runs/signoff.csv unchanged (16 min 11 s); a first attempt beside make views-check read a GDS being rewritten and failed LVS on it; layout equal to eco/release_2.2.sha256 in 18 of 18 files"
ci-a2032bb,2026-12-27,"clone of a2032bb, empty HOME",make test (.ci/run),,,,,,,,"CI_RC=0 in 7 min 44 s, both levels"
power-default-3.0,2026-12-27,layouts of release-3.0 (both levels) and m6-trial-c as built,make power-default and held-pin runs,,,,,,,,"PASS 4 of 4, each total within 0.0005% of its drop run: derivative 126.917 mW, m6-trial-c 220.817, sar_checker 218.258 (137.5 MHz) and 238.098 (150 MHz); channel B 109.3 to 25.3 mW of the 93.9 mW fall; flags held at 1: 135.5 mW; test inputs held at 0: 49.2, 51.8 and 70.8 mW (runs/power_default_activity.rst)"
grt-correlation-2.2,2026-12-27,"release 2.2's layout and 150 MHz extraction from the build of release-3.0, working tree on 03e231e",make grt-correlation GRADE=150 (and GLOBAL_ROUTE_FITTED_RC=1),,,,,,,,"estimate -0.310 ns (21 failing) against +0.393 ns extracted over 8020 clk endpoints; difference mean +0.134, median +0.053, stdev 0.188, 5% -0.024, 95% +0.574 ns; bins 15/88/5157/1369/783/522/86; fitted values on the same routes +0.291 ns, bins 162/365/7128/365/0/0/0"
grt-correlation-m6-3.0,2026-12-27,"the derivative's layout and extraction from the build of release-3.0, working tree on 03e231e",make grt-correlation LEVEL=sar_checker_m6 (and GLOBAL_ROUTE_FITTED_RC=0),,,,,,,,"fitted values: estimate +0.132 ns against +0.120 ns extracted over 7444 clk endpoints; difference mean +0.018, median +0.006, stdev 0.056, 5% -0.044, 95% +0.137 ns; bins 0/85/6674/670/15/0/0; platform values on the same routes -0.362 ns (60 failing), mean +0.159"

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

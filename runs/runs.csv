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

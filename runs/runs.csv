run,date,commit,level,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2),utilization (%)
cam-place-1,2026-12-22,b885656,sigchk_cam,placed,-1.650,-57.96,,0.0996,,538908,65.5
cam-place-2,2026-12-22,b885656,sigchk_cam,placed,-7.500,-389.51,,0.0980,,547571,66.6
cam-place-3,2026-12-22,e01a284,sigchk_cam,placed,-0.690,-15.50,,,,540011,65.7
cam-place-4,2026-12-22,14916a7,sigchk_cam,placed,0.220,0.00,,,,541413,65.8
cam-place-5,2026-12-22,910809a,sigchk_cam,placed,0.300,0.00,-0.670,0.0995,,547689,66.6
top-place-1,2026-12-22,910809a,sigchk_top,placed,-5.970,-5472.55,-0.180,0.0986,,1228692,93.8
top-place-2,2026-12-22,29533af,sigchk_top,placed,-0.850,-35.51,-0.430,0.0998,,1199585,91.6
cam-place-6,2026-12-22,fb9e905,sigchk_cam,placed,0.320,0.00,-0.690,0.0994,,466165,56.7
top-place-3,2026-12-22,d8615e5,sigchk_top,placed,-5.820,-148.75,-0.520,0.0983,,1076043,82.2
top-place-4,2026-12-22,29fa5dc,sigchk_top,placed,-0.930,-10.93,-0.490,0.0997,,838826,64.1
cam-place-7,2026-12-22,5b1f676,sigchk_cam,placed,0.300,0.00,-0.700,0.0989,,467647,56.9
top-place-5,2026-12-22,5b1f676,sigchk_top,placed,-0.170,-0.83,-0.480,0.0984,,782801,59.8
top-place-6,2026-12-22,99e06a2,sigchk_top,placed,-0.160,-0.32,-0.530,0.0991,,772230,59.0
cam-cts-1,2026-12-22,53ce87e,sigchk_cam,clock tree,0.480,0.00,0.100,,,,59.2
cam-groute-1,2026-12-22,53ce87e,sigchk_cam,global route failed: 445 nets over 340 tracks,,,,GRT-1285,,,
cam-final-1,2026-12-23,1c0c895,sigchk_cam,routed with GDS,0.550,0.00,0.090,0,0,489262,59.7
cam-final-2,2026-12-23,827b62f,sigchk_cam,routed with GDS; sign-off all but mutants,0.289,0.00,0.084,0,0,492340,59.7
top-final-1,2026-12-23,1c0c895,sigchk_top,global route failed: 493 nets over 334 tracks,,,,GRT-1285,,,
cam-final-3,2026-12-23,329c02d,sigchk_cam,routed with GDS; sign-off failed electrical,0.540,0.00,0.100,0,0,,59.7
top-final-2,2026-12-23,329c02d,sigchk_top,routed with GDS,0.550,0.00,0.090,0,0,863925,62.6
top-final-3,2026-12-23,6b6b9c3,sigchk_top,routed with GDS; flat timing passes,0.080,0.00,0.110,0,0,,62.0
cam-final-4,2026-12-23,de919bc,sigchk_cam,routed with GDS; sign-off OPEN (record only),0.470,0.00,0.084,0,0,488970,59.7
top-final-4,2026-12-23,de919bc,sigchk_top,routed with GDS; flat timing misses shift hold,0.500,0.00,0.100,0,0,858981,62.3
cam-final-5,2026-12-23,48ba0c6,sigchk_cam,routed with GDS; SIGNOFF PASS at b803561,0.470,0.00,0.067,0,0,489645,59.7
top-final-5,2026-12-23,48ba0c6,sigchk_top,routed with GDS; flat timing passes,0.220,0.00,0.080,0,0,856302,62.1
top-final-6,2026-12-23,3496a1b,sigchk_top,routed with GDS; sign-off timing: 112 slew misses on tie and scan_en nets,0.410,0.00,0.100,0,0,,62.2
cam-final-7,2026-12-23,8395f85,sigchk_cam,routed with GDS; sign-off failed electrical (2 pins at 1.05 ns) and record,0.478,0.00,0.068,0,0,493470,60.2
top-final-7,2026-12-23,8395f85,sigchk_top,routed with GDS; sign-off timing: setup -0.060 ns,-0.060,-0.06,0.079,0,0,,63.8
cam-final-8,2026-12-23,8d7f58f,sigchk_cam,routed with GDS; final sign-off run,0.471,0.00,0.067,0,0,492298,60.1
top-final-8,2026-12-23,8d7f58f,sigchk_top,routed with GDS (flow figures),0.570,0.00,0.110,0,0,883045,64.0
top-clock-1,2026-12-23,a08c27d,sigchk_top,routed with GDS; sign-off timing failed electrical (select slew 1.025 ns) and clocks (shift port skew 1.48 ns),,,,0,0,,
top-clock-2,2026-12-23,9da8ac3,sigchk_top,routed with GDS; sign-off timing and flat timing pass (sign-off figures),0.142,0.00,0.094,0,0,,
cam-final-9,2026-12-23,9c9b730,sigchk_cam,routed with GDS; SIGNOFF PASS from a fresh clone (sign-off figures),0.471,0.00,0.067,0,0,492298,60.1
top-final-9,2026-12-23,9c9b730,sigchk_top,routed with GDS; sign-off passes all 28 checks but drc and lvs on f940057 (sign-off figures),0.011,0.00,0.079,0,0,926115,67.1
cam-final-10,2026-12-24,be9316f,sigchk_cam,routed with GDS; SIGNOFF PASS from a fresh clone (sign-off figures),0.471,0.00,0.067,0,0,492298,60.1
top-final-10,2026-12-24,d9b573b,sigchk_top,routed with GDS (kit cells once); SIGNOFF PASS from a fresh clone with drc and lvs (sign-off figures),0.011,0.00,0.079,0,0,926115,67.1
cam-final-11,2026-12-24,abe2a09,sigchk_cam,routed with GDS; 378 rows; flow timed at sign-off RC; sign-off slack and placement on this build (sign-off figures),0.581,0.00,0.076,0,0,502514,61.6
top-final-11,2026-12-24,abe2a09,sigchk_top,routed with GDS (every cell once); early branch for the fault outputs; sign-off slack and placement on this build (sign-off figures),0.278,0.00,0.099,0,0,951490,68.3
cam-release-1.0,2026-12-24,a864599,sigchk_cam,make signoff from a fresh clone: rebuilt to GDS (same files as cam-final-11); SIGNOFF PASS 28 checks (sign-off figures),0.581,0.00,0.076,0,0,502514,61.6
top-release-1.0,2026-12-24,a864599,sigchk_top,make signoff from a fresh clone: rebuilt to GDS (same files as top-final-11); flat timing passes; SIGNOFF PASS 30 checks with the die goal (sign-off figures),0.278,0.00,0.099,0,0,951490,68.3
cam-release-1.0.1,2026-12-24,c03186a,sigchk_cam,make signoff from a fresh clone: rebuilt to GDS (same files as release 1.0); own bench as design bench; SIGNOFF PASS 29 checks in the normal and the --release run (sign-off figures),0.581,0.00,0.076,0,0,502514,61.6
top-release-1.0.1,2026-12-24,c03186a,sigchk_top,make signoff from a fresh clone: rebuilt to GDS (same files as release 1.0); flat timing passes; SIGNOFF PASS 30 checks in the normal and the --release run with both goals (sign-off figures),0.278,0.00,0.099,0,0,951490,68.3
cam-release-1.1,2026-12-24,f244032,sigchk_cam,make signoff from a fresh clone: same files as release 1.0.1 plus fill (drc and lvs pass with it); SIGNOFF OPEN (overwrite run fails: bench; gatesim; coverage and mutants cannot run); --release FAIL on those checks (sign-off figures),0.581,0.00,0.076,0,0,502514,61.6
top-release-1.1,2026-12-24,f244032,sigchk_top,make signoff from a fresh clone: same files as release 1.0.1 plus fill; density deck with no marker; drc and lvs pass with the fill; SIGNOFF OPEN on levels alone (the partition's run is OPEN); --release FAIL on levels alone (sign-off figures),0.278,0.00,0.099,0,0,951490,68.3
cam-eco-1.2,2026-12-25,7ca869e,sigchk_cam,functional ECO on the frozen routed partition: 164 cells added; 11 removed; 0 moved; 113 nets routed again; router DRC 0; equivalent to the patched RTL (sign-off figures),0.530,0.00,0.075,0,0,505517,61.95
cam-release-1.2,2026-12-25,7ca869e,sigchk_cam_eco,make signoff from a fresh clone: frozen files equal release 1.1; ECO stage repeats byte for byte; SIGNOFF PASS 30 checks in the normal and the --release run (sign-off figures),0.530,0.00,0.075,0,0,505517,61.95
top-release-1.2,2026-12-25,7ca869e,sigchk_top_eco,make signoff from a fresh clone: top layout unchanged (frozen check 19 items); flat timing passes; density deck with no marker; SIGNOFF PASS 31 checks in the normal and the --release run (sign-off figures),0.278,0.00,0.099,0,0,955801,68.3
cam-release-1.3,2026-12-25,45b24f4,sigchk_cam,make signoff from a fresh clone: laid out again from the mended sources (165 um channel; same files as the main checkout); partition runs at 32 bins pass; SIGNOFF PASS 29 checks in the normal and the --release run (sign-off figures),0.490,0.00,0.108,0,0,505118,61.9
top-release-1.3,2026-12-25,45b24f4,sigchk_top,make signoff from a fresh clone: laid out again with the bridge reset mends (same files as the main checkout); flat timing passes; density deck with no marker; SIGNOFF PASS 30 checks in the normal and the --release run (sign-off figures),0.363,0.00,0.096,0,0,972440,69.5
cam-release-1.4,2026-12-25,a0cdd0a,sigchk_cam,laid out again with the mends of release 1.4 (output row placement; late mark alone); routed hold repair aimed 0.05 ns high; SIGNOFF PASS 29 checks in the normal and 30 in the --release run of the main checkout (sign-off figures),0.388,0.00,0.068,0,0,504922,61.9
top-release-1.4,2026-12-25,a0cdd0a,sigchk_top,laid out again with the bridge mends of release 1.4; bus tree matched after slew repair; hresetn delay cell; shift-mode repair first; SIGNOFF PASS 30 checks in the normal and 31 in the --release run of the main checkout (sign-off figures),0.491,0.00,0.079,0,0,956599,68.3
top-1.5-first,2026-12-26,6666777,sigchk_top,laid out again with the bridge grant mend on release 1.4's flow; memory clock taps read with scan_mode free; SIGNOFF PASS 30 checks in the normal run of the main checkout (sign-off figures; not kept),0.081,0.00,0.084,0,0,945730,67.6
top-release-1.5,2026-12-26,0e37b3b,sigchk_top,laid out again with the bridge grant mend; tree arrivals read in the functional mode; memory clocks ahead of the capture registers' early arrival; SIGNOFF PASS 30 checks in the normal run of the main checkout (sign-off figures),0.354,0.00,0.082,0,0,963945,68.9
release-1.5-fresh,2026-12-26,d02c8bc,sigchk_cam + sigchk_top,make signoff from a fresh clone: same final.def and fill.gds as the main checkout at both levels; own checks pass; SIGNOFF PASS in the normal and the --release run of each level (cam 29; top 30; lock not applicable without locked limits beside the clone),0.354,0.00,0.082,0,0,963945,68.9
cam-release-1.5.1,2026-12-26,82e9f55,sigchk_cam,shift constraints give the FIFO synchronizers' first stages -setup 1.55 with -hold 0.4; layout the same as release 1.5 byte for byte; SIGNOFF PASS 30 checks in the normal and the --release run of the main checkout (sign-off figures),0.388,0.00,0.068,0,0,504922,61.9
release-1.5.1-fresh,2026-12-26,82e9f55,sigchk_cam + sigchk_top,make signoff from a fresh clone: same final.def and fill.gds as the main checkout and release 1.5 at both levels; own checks pass; SIGNOFF PASS in the normal and the --release run of each level (cam 29; top 30; lock not applicable without locked limits beside the clone),0.354,0.00,0.082,0,0,963945,68.9

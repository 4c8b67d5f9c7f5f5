run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synth-area,210f379,synth,,,,,,1088725,76170,ABC_AREA=1; 3695 ABC buffers; 9561 flops; 80 clock gates
synth-speed,210f379,synth,,,,,,1229171,78434,ABC_AREA=0 for comparison; 8210 ABC buffers
place-fences,57b0bc1+edits,global place,-0.622,-21.363,,0.250,,,,capture fences; routability on; GPL reverted; legalization stopped; timing before legalization
place-fences-2,57b0bc1+edits,global place,,,,0.250,,,,routability off; fence region diverged (GPL-0323)
place-fixed,57b0bc1+edits,global place,-4.662,-1090.746,,0.0997,,1263274,85595,capture flops fixed in blocked band; legalization failed on blocked sites (DPL-0004); timing after repair_design before legalization
place-norout,210f379,detail place,-0.268,-3.734,-0.662,0.0989,,1235420,82096,routability off; func SDC at slow corner; ideal clocks; repair_timing took the flow SDC from -4.178 to -0.268; utilization 54.27%
place-gate,210f379,detail place,-0.268,-3.734,-0.662,0.0989,,1235420,82096,routability off; flow-check passes after global_connect in the post-placement hook; early sign-off PARTIAL with 4 passed
place-routability,210f379,detail place,-0.151,-7.9,,0.0999,,,,flow SDC; routability-driven placement on again; trial with 4 threads in global placement
place-record,210f379,detail place,-0.096,-0.629,-0.662,0.0999,,1235768,82124,placement of record; func SDC at slow corner; ideal clocks; flow SDC -3.182 before and -0.151 after setup repair; utilization 54.28%; die 3094.08 x 1043.28 um
cts-tree,8cb34f3,cts,0.011,0,0.012,,,1379653,86402,placement of record from 210f379; func SDC at slow (setup) and fast (hold); placement RC; sg13g2_buf_16 tree; 1094 hold delay cells; skew 0.396 ns slow; bank clock pins -0.161 to +0.180 ns from the mean; utilization 58.83%
cts-buffers,8cb34f3,cts,-0.088,-0.673,0.028,,,1319849,86305,trial with CTS_BUF_LIST sg13g2_buf_4 sg13g2_buf_8; skew 0.535 ns slow; rejected
grt-layers,8cb34f3,global route,-0.130,-0.734,-0.015,0,,1388377,86933,adjustments 0.65/0.5/0.15; func SDC; parasitics from a second global route; 522 more hold cells; 0 antenna violations after 141 jumpers and 4 diodes; utilization 59.10%; 32 min
place-copies,c4b268e,detail place,-0.422,-3.114,-0.659,,,,,register copies and local mode registers; func SDC at slow corner; ideal clocks; worst path ends in a 1.5 ns edge on a 0.155 pF net driven by one sg13g2_a21oi_1
place-wires,c4b268e,detail place,-0.025,-0.025,-0.659,,,1296465,83686,repair_design -max_wire_length 400 before the setup repair; func SDC at slow corner; ideal clocks; 76159 cells at synthesis; core 3112.32 x 1035.72 um; utilization 55.19%
cts-wires,0a6463e,cts,0.020,0,0.021,,,1444206,87913,placement of place-wires; func SDC; slow setup and hold +0.056 ns; fast hold +0.021 ns; skew 0.335 ns slow and 0.183 ns fast; bank clock pins within 0.062 ns of the register mean; 925 hold delay cells; utilization 59.77%
grt-wires,0a6463e,global route,0.006,0,0.018,0,,1446059,88042,no overflow; 0 antenna violations after repair; slow hold +0.100 ns; skew 0.583 ns slow and 0.243 ns fast; 6.12 m of wire; Metal2 and Metal3 54% used; 17 min
route-prefill,bf3959e+route.mk,detail route,,,,0,0,,,fill placed before detailed_route; 0 router violations after 37 min; 8 antenna violations; diode placement failed (DPL-0036) for want of free sites; no database written
route-first,e6b3a4c,detail route,-0.489,-10.34,-0.028,0,0,,,46 min detailed route plus 10 min antenna round; signoff timing on its own extraction; setup misses on weak fanout buffers of the forward metrics; hold misses on iq_ram1 inputs; skew 0.477 ns (signoff figure)
signoff-route,e6b3a4c,sign-off,-0.489,-10.34,-0.037,,,,,full signoff run before ECO; lvs fails on rails 0.22 um inside the I/Q banks; power 132 mW; IR 0.42% VDD 0.14% VSS; EM 35.5% of limit; DRC stopped after 80 min
eco-buffers,2e1fe92,eco,0.190,0,-0.018,,1,1448809,88084,321 sg13g2_buf_1/2 within 0.2 ns made sg13g2_buf_4 then repair_timing; 1725 nets rerouted; signoff setup +0.190 slow; hold -0.018 fast on 2 ext_ram1 inputs; skew 0.500/0.183 ns
signoff-eco,2e1fe92,sign-off,0.190,0,-0.018,,1,1448809,88084,SIGNOFF FAIL 26 passed; drc M2.b notch; lvs I/Q bank edge rails; hold fast; record missing; power 132.2 mW; IR 0.42%/0.13%; EM 35.5%
signoff-eco-record,2e1fe92,sign-off,0.190,0,-0.018,,1,1448809,88084,repeated with --record; SIGNOFF OPEN 26 passed; drc lvs slack open on the pending items
route-clearance,2e1fe92,detail route,,,,0,0,,,whole flow again with rows 0.5 um clear of the banks; 50 min detailed route plus one antenna round for 12 nets (83 min); ECO from -0.505/-0.075 ns: 305 buffers upsized; 3380 nets rerouted
signoff-clearance,4ec565a,sign-off,0.044,0,0.022,,0,1452095,88296,SIGNOFF PASS 29 passed; extra DRC decks left out; power 132.25 mW; IR 0.12%/0.17%; EM 31.7%; skew 0.480/0.186 ns
antenna-strict,4ec565a,probe,,,,,1,,,stricter copy of the kit's antenna deck on the GDS of signoff-clearance: one net at 200.5 against 200 (Metal1 to Metal4 before its diode joins on Metal5); kit's deck and check_antennas pass it
signoff-clean,83ffa6f,sign-off,0.044,0,0.022,,0,1452095,88296,make signoff from a clean checkout in 4 h 4 min: SIGNOFF PASS 28 passed (lock N/A in the clone); own checks 3 passed 1 open (cell count); same layout and figures as signoff-clearance
drc-extra,4ec565a,probe,,,,,0,,,extra DRC rule decks on the layout of signoff-clearance: four extra decks and the main rules clean; extra 0 (front end) and extra 4 (latch-up) stopped by the 180-minute time-out
place-one-engine,fa6371b,detail place,0.060,0.000,-0.683,0,,709969,44594,one engine; banks around the centre line; target density 0.497 from a lower bound of 0.43; func SDC at slow corner; ideal clocks; flow SDC -3.455 before and +0.003 after setup repair; 39976 cells at synthesis; core 2556.00 x 854.28 um; utilization 54.61%; overflow from a global route of the placed database; CI through global placement 623 s
signoff-first-pass,85d2648,sign-off,0.102,0,0.065,,0,801306,47339,first full one-engine pass from a clean clone beside the lock in 59 min: SIGNOFF FAIL on electrical only (ring_clk level-1 buffers drive 16 against the fanout limit of 8); lock passed; own checks 4 passed; power 72.75 mW; IR 0.21%/0.40%; EM 33.4%; skew 0.508/0.178 ns; routed block -0.686 ns before the ECO
signoff-one-engine,6fb59e7,sign-off,0.119,0,0.066,0,0,801466,47345,make signoff from a clean clone beside the lock in 63 min: SIGNOFF PASS 29 passed (lock included); own checks 4 passed; power 72.76 mW; IR 0.21%/0.39%; EM 33.4%; skew 0.508/0.177 ns; routed block -0.526 ns before the ECO; ring_clk fanout split
antenna-strict-one-engine,6fb59e7,probe,,,,,0,,,stricter copy of the kit's antenna deck on the GDS of signoff-one-engine: no marker in 16 minutes
layer-rc,99d08b7+,sign-off,0.257,0,0.066,0,0,801440,47339,make signoff in the working copy with flow/layer_rc.tcl (Metal5 capacitance 0.191 fF/um from the sign-off extraction): SIGNOFF PASS 30 passed; own checks 4 passed; routed block +0.160 ns setup before the ECO (-0.526 in signoff-one-engine); global-route repair from -0.719 to +0.002 ns
signoff-metal5,d0f887f,sign-off,0.257,0,0.066,0,0,801440,47339,make signoff from a clean clone beside the lock in 56 min: SIGNOFF PASS 29 passed (lock included); own checks 4 passed; power 72.76 mW; IR 0.21%/0.39%; EM 33.4%; skew 0.512/0.180 ns; routed block +0.160 ns before the ECO; GRT -0.002 ns; final database identical to layer-rc
antenna-strict-metal5,d0f887f,probe,,,,,0,,,stricter copy of the kit's antenna deck on the GDS of signoff-metal5: no marker in 15 minutes
drc-extra-metal5,d0f887f,probe,,,,,0,,,signoff run --only drc with extra_rules = true on the layout of layer-rc (same final database as signoff-metal5): PASS 3 of 3 in 83 min; every extra deck finished with no marker; density not checked
signoff-confirm,9cc08ba,sign-off,0.257,0,0.066,0,0,801440,47339,make signoff again from a clean clone beside the lock in 56 min: SIGNOFF PASS 29 passed (lock included); own checks 4 passed; views pass; same figures and the same final database as signoff-metal5
density-probe,0515576,probe,,,,,10,,,signoff run --only drc with density on (configuration copy) on the layout of signoff-metal5: AFil.g; M1.j to M5.j; M2Fil.h to M5Fil.h; TM1.c; TM2.c failed (runs/fill.rst)
fill-probe,a7c4ad0,probe,,,,,1,,,decap stage and GDS metal fill in the working build; signoff run --only drc lvs placement routing macros grid antenna: all pass but TM2.c (TopMetal2 belongs to the chip); 101 s of fill on 8 workers
fill-baseline,a7c4ad0,probe,0.257,0,0.066,,,,,signoff run --only parasitics slack on the working build's filled layout (fill not extracted)
fill-grounded,a7c4ad0,probe,0.042,0,0.061,,,,,as fill-baseline with every GDS fill box joined to VSS in a copy of the database: bound on the fill's coupling
drc-extra-fill,a7c4ad0,probe,,,,,1,,,signoff run --only drc with extra_rules and density on the working build's filled layout: 862 rules in 30 min; only TM2.c
release-1.0,a7c4ad0,sign-off,0.229,0,0.060,0,1,801460,47336,make signoff SIGNOFF_ARGS=--record from a clean clone beside the lock in 45 min: SIGNOFF OPEN 28 passed; open drc (TM2.c tool row); own checks 5 passed; views pass; lock and both goals pass; power 72.78 mW; IR 0.47%/0.39%; EM 42.8%; skew 0.510/0.179 ns; final database 6ffd8df5; GDS 8647c834
fill-bound,a7c4ad0,probe,0.001,0,0.057,,,,,grounded-fill bound on the release-1.0 layout (338210 boxes on VSS): setup +0.001 ns on the same worst path
fill-critical-0.5,25a57d9-,probe,0.156,0,,,,,,fill kept 2 um from the wires of the 872 nets within 0.5 ns of the worst setup slack (1 um on the layers above and below) on the release-1.0 layout; grounded-fill bound; Metal2 35.80%
fill-critical-0.4,25a57d9-,probe,0.144,0,0.057,,,,,as fill-critical-0.5 with the 333 nets within 0.4 ns; Metal2 36.43%; taken into the flow
release-1.1,25a57d9,sign-off,0.257,0,0.066,0,1,801440,47339,make signoff SIGNOFF_ARGS=--record from a clean clone beside the lock in 43 min: SIGNOFF OPEN 28 passed; open drc (TM2.c tool row); own checks 5 passed; views pass; lock and both goals pass; power 72.79 mW; IR 0.47%/0.39%; EM 43.2%; skew 0.512/0.180 ns; database after the ECO identical to signoff-metal5; final database e53c5dcc
fill-bound-1.1,25a57d9,probe,0.173,0,0.061,,,,,make fill-bound in the release-1.1 build: every fill box grounded
place-repeat,25a57d9,probe,,,,,,,,do-3_5_place_dp again from the same 3_4_place_resized.odb in 18 runs at 1 2 or 8 threads from seven checkout paths: 15393 or 15394 instances mirrored; follows the real checkout path in 17 of 18; not the thread count or the content
views-corners,25a57d9,probe,,,,,,,,fast model of release 1.1 written with slow and fast loaded in one session: clk to outputs 2.745-4.059 ns against 1.208-1.728 in its own session; views_check fails with 20 findings
drc-extra-1.1,25a57d9,probe,,,,,1,,,make drc-extra on the release-1.1 GDS (2beedc0e) with signoff 1.6d: 862 rules with density; every deck finished; only TM2.c (33 min)
tm2-retry,25a57d9,probe,,,,,1,,,signoff 1.6d --only drc on the release-1.1 GDS: TM2.c still reported (0.00% TopMetal2 against the 25% global minimum); tool row kept
release-1.2,d8d5211,sign-off,0.257,0,0.066,0,1,801440,47339,make signoff SIGNOFF_ARGS=--record from a clean clone beside the lock in 59 min with signoff 1.6d: SIGNOFF OPEN 28 passed; open drc (TM2.c tool row); own checks 5 passed; views pass with 24 of 24 delay arcs in corner order; final database e53c5dcc the same file as release-1.1; GDS 034e2928
drc-extra-1.2,d8d5211,probe,,,,,1,,,make drc-extra on the release-1.2 GDS (034e2928) in the release build: 862 rules with density; only TM2.c (35 min)
release-1.3,85f8c8f,sign-off,0.257,0,0.066,0,1,801440,47339,make signoff SIGNOFF_ARGS=--record from a clean clone beside the lock in 59 min with signoff 1.6d: SIGNOFF OPEN 28 passed; open drc (TM2.c tool row); own checks 5 passed; views pass; final database e53c5dcc the same file as releases 1.1 and 1.2; GDS ad3d6535; stepdown queue 141 397 892 against 146 402 910
drc-extra-1.3,85f8c8f,probe,,,,,1,,,make drc-extra on the release-1.3 GDS (ad3d6535) in the release build: 862 rules with density; only TM2.c (38 min)
release-1.4,706f7b4,sign-off,0.257,0,0.066,0,0,801440,47339,make signoff SIGNOFF_ARGS=--release from a clean clone beside the lock in 55 min with signoff 1.6d: SIGNOFF PASS 30 passed; own checks 5 passed; views pass; final database e53c5dcc; GDS 8d6d62ad; 72.79 mW
density-1.4,706f7b4,probe,,,,,1,,,make density on the release-1.4 GDS (8d6d62ad): 862 rules with density and extra decks; only TM2.c open as the chip's (34 min)
power-cts-base,b1a539c,cts,,,,,,,,release placement with the stock tree and the workload's activity at placement parasitics: 73.8 mW
power-cts-e1,b1a539c,cts,,,,,,,,leaf clock buffers resized to sg13g2_buf_4 after the tree builder: 67.8 mW; skew 0.370 ns
power-cts-e2,b1a539c,cts,,,,,,,,every inner clock buffer swapped to sg13g2_buf_8 after the tree builder: 60.7 mW; skew 0.433 ns; rejected (bank clocks moved against the registers)
power-cts-e3,b1a539c,cts,,,,,,,,tree builder's own buffers chosen by CTS_ARGS (buf_16 root; buf_8 inside; buf_4 leaves): 63.0 mW; skew 0.320 ns; taken
power-gates-1,,sign-off,0.236,0,0.060,0,0,,47899,first full run with the 60 clock gates and the E3 tree (a working tree: the RTL of 3fdb58f with the area-derived outline): 58.49 mW; skew 0.493 ns; die grown by the area-derived outline; goal die_area failed
power-gates-2,47221e8,sign-off,0.169,0,0.050,0,0,779890,47934,fixed outline: SIGNOFF PASS 29 passed at 58.40 mW; own check final-checks failed core_skew_slow 0.619 ns (iq_ram3 behind the tree builder's delay buffer)
record-1.5,d23c1dc,sign-off,0.184,0,0.055,0,0,779542,47917,make signoff SIGNOFF_ARGS=--record in a working checkout in 41 min: SIGNOFF PASS 29 passed; 58.37 mW; own checks 5 passed; skew 0.459 ns slow; fill-bound setup +0.181 hold +0.048
release-1.5,d23c1dc,sign-off,0.184,0,0.055,0,0,779542,47917,make signoff SIGNOFF_ARGS=--release from a clean clone beside the lock in 49 min with signoff 1.6d: SIGNOFF PASS 30 passed with the power goal (58.37 mW); own checks 5 passed; views pass; final database 820c4fdb; GDS 22f8a3c5
density-1.5,d23c1dc,probe,,,,,1,,,make density SIGNOFF_CORES=4 on the release-1.5 GDS (22f8a3c5): 862 rules with density and extra decks; only TM2.c open as the chip's (31 min)
record-1.6,5b63604,sign-off,0.236,0,0.049,0,0,789894,47728,make signoff SIGNOFF_ARGS=--record in a working checkout after make final (21:07 to 22:00): SIGNOFF PASS 29 passed; 58.04 mW; own checks 6 passed with spare-check; notes-check failed on the tables of release 1.1 as it must; fill-bound setup +0.140 hold +0.054; 1085 spare cells apart
eco-drill-1,3156220,eco,0.236,0,0.050,0,0,789894,47728,make eco-signoff ECO_CORES=4 on a copy of the record build: SIGNOFF FAIL 12 passed; electrical failed on port_valid_q driving 9 pins (limit 8); XOR of the layers below Metal1 empty; spare-check passed with 5 used
eco-drill-2,aee8a61,eco,0.236,0,0.050,0,0,789894,47728,make eco-signoff ECO_CORES=4 with the net split by a spare buffer: 13 checks passed under --only with the frozen start; XOR empty on 10 layers; spare-check passed with 6 used; 3.06 mm of wire added; in_ready output slack 3.773 to 1.715 ns slow
release-1.6,aee8a61,sign-off,0.236,0,0.049,0,0,789894,47728,make signoff SIGNOFF_ARGS=--release from a fresh clone beside the lock in 52 min with signoff 1.6d: SIGNOFF PASS 30 passed with the power goal (58.04 mW); own checks 6 passed; views pass; notes-check pass; final database 2128b3f0; GDS 81e2bbb6
ci-1.6,aee8a61,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME beside the release run: ci: 5 passed in 558 s
density-1.6,aee8a61,probe,,,,,1,,,make density SIGNOFF_CORES=4 on the release-1.6 GDS (81e2bbb6): 862 rules with density and extra decks; only TM2.c open as the chip's (34 min)
pins-1,38bb5d4,flow,,,,,,,,make final with flow/pins_fixed.tcl as a POST_IO_PLACEMENT hook: the hook ran after ORFS had written 3_2_place_iop.odb so the pins stayed where the IO placer put them (pin-check failed on global.odb); final database 2128b3f0 as before
record-1.6b,f2f9fd7,sign-off,0.212,0,0.057,0,0,789120,47706,make final (01:14 to 01:48) and make signoff SIGNOFF_ARGS=--record in a working checkout with every signal pin at its release 1.5 place: SIGNOFF PASS 29 passed; 57.96 mW; own checks 7 passed with pin-check; skew 0.546 ns slow; final database ad60ef17; GDS 269773bb
fill-bound-1.6b,f2f9fd7,probe,0.064,,0.049,,,,,make fill-bound on the record-1.6b build: every fill shape grounded; setup +0.064 ns hold +0.049 ns
bench-locked-27,694a281,bench,,,,,,,,signoff run --only design,bench with the locked testbench on the RTL before the repair: reset run mismatch frame 35 byte 0 (expected 84 got d7); ring run ttcm_ring.v:139 assertion; both listed in signoff/pending
signoff-reset-crossings,67030a9,sign-off,0.197,0,0.048,0,0,797859,47892,make final (12:01 to 12:48) from an empty build and make signoff SIGNOFF_ARGS=--record: SIGNOFF PASS 29 passed; 58.62 mW; own checks 7 passed; skew 0.462 ns slow; 155 hold buffers from -0.086 ns; final database e97fda83; GDS 0a855de7
fill-bound-reset-crossings,67030a9,probe,0.132,,0.047,,,,,make fill-bound on the signoff-reset-crossings build: every fill shape grounded; setup +0.132 ns hold +0.047 ns
density-reset-crossings,67030a9,probe,,,,,1,,,make density SIGNOFF_CORES=4 on the signoff-reset-crossings GDS (0a855de7): only TM2.c open as the chip's (1994 s)
ci-reset-crossings,1d32829,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: ci 5 passed, proofs 28 as expected, 502 s
antenna-strict-reset-crossings,41c2e6f,probe,,,,,2,,,make antenna-gds on the layout of run signoff-reset-crossings built again from 41c2e6f (final database e97fda83; GDS 0a855de7): 18 markers on two bank address inputs (iq_ram1 A_ADDR[1] 224.4 from Metal3; iq_ram3 A_ADDR[5] 225.6 from Metal4); about 15 minutes on 4 threads
signoff-edge-diodes-a,a8af2d2,sign-off,0.199,0,0.049,0,0,803690,49016,edge diodes alone (working tree after a8af2d2): SIGNOFF PASS 29 passed; own checks 7 passed 1 failed (antenna_gds: u_core/u_engine/_2601_/A1 at 200.2 from Metal4; 199.66 in check_antennas); final database 79838ab6; GDS fd1f79ff
signoff-edge-diodes,67030a9,sign-off,0.199,0,0.049,0,0,803696,49017,make final and make signoff SIGNOFF_ARGS=--record with the edge diodes and the listed input: SIGNOFF PASS 29 passed; own checks 8 passed (antenna_gds no marker); 58.59 mW; 1155 antenna diodes; skew 0.470 ns slow; 142 hold buffers from -0.086 ns; final database 9e6327b2; GDS cc154b41
fill-bound-edge-diodes,67030a9,probe,0.141,,0.045,,,,,make fill-bound on the signoff-edge-diodes build: every fill shape grounded; setup +0.141 ns hold +0.045 ns
density-edge-diodes,35c2d1c,probe,,,,,1,,,make density SIGNOFF_CORES=4 on the signoff-edge-diodes GDS (cc154b41): only TM2.c open as the chip's (2231 s)
ci-edge-diodes,35c2d1c,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: ci 6 passed (antenna-gds-probe among them), 641 s

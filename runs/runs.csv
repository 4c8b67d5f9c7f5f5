run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synth-area,57b0bc1+wt17:57,synth,,,,,,1088725,76170,ABC_AREA=1; 3695 ABC buffers; 9561 flops; 80 clock gates
synth-speed,57b0bc1+wt17:57,synth,,,,,,1229171,78434,ABC_AREA=0 for comparison; 8210 ABC buffers
place-fences,57b0bc1+wt16:55,global place,-0.622,-21.363,,0.250,,,,capture fences; routability on; GPL reverted; legalization stopped; timing before legalization
place-fences-2,57b0bc1+wt17:24,global place,,,,0.250,,,,routability off; fence region diverged (GPL-0323)
place-fixed,57b0bc1+wt17:24,global place,-4.662,-1090.746,,0.0997,,1263274,85595,capture flops fixed in blocked band; legalization failed on blocked sites (DPL-0004); timing after repair_design before legalization
place,57b0bc1+wt17:57,detail place,-4.178,-10823.5,,0.0989,,,,flow SDC; repair_timing start figures after repair_design and legalization
place-repaired,57b0bc1+wt17:57,detail place,-0.268,-3.734,-0.662,0.0989,,1235420,82096,func SDC at slow corner; ideal clocks; setup repair after legalization; utilization 54.27%
place-gate,57b0bc1+wt17:57,detail place,-0.268,-3.734,-0.662,0.0989,,1235420,82096,flow-check passes after global_connect in the post-placement hook; early sign-off PARTIAL with 4 passed
place-routability,57b0bc1+wt17:57,detail place,-0.151,-7.9,,0.0999,,,,flow SDC; routability-driven placement on again; trial with 4 threads in global placement

name,figure,value
skara_ttcm,bench_frame_cycles,8416
skara_ttcm,cell_area_um2,803696
skara_ttcm,core_area_um2,2.18354e+06
skara_ttcm,die_area_um2,2.23554e+06
skara_ttcm,excepted_endpoints,11228
skara_ttcm,exceptions,16
skara_ttcm,hold_slack_ns,0.048854
skara_ttcm,max_delays_ns,8.51
skara_ttcm,period_ns,8.51
skara_ttcm,power_mw,58.5942
skara_ttcm,setup_slack_ns,0.198721
skara_ttcm,synth_cells,40131
skara_ttcm,timed_endpoints,34327
skara_ttcm,wire_length_um,2.65004e+06

name,figure,value
skara_ttcm,bench_frame_cycles,8416
skara_ttcm,cell_area_um2,797859
skara_ttcm,core_area_um2,2.18354e+06
skara_ttcm,die_area_um2,2.23554e+06
skara_ttcm,excepted_endpoints,11220
skara_ttcm,exceptions,16
skara_ttcm,hold_slack_ns,0.047563
skara_ttcm,max_delays_ns,8.51
skara_ttcm,period_ns,8.51
skara_ttcm,power_mw,58.6216
skara_ttcm,setup_slack_ns,0.197337
skara_ttcm,synth_cells,40131
skara_ttcm,timed_endpoints,34323
skara_ttcm,wire_length_um,2.64957e+06

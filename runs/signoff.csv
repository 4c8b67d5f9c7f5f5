name,figure,value
skara_ttcm,bench_frame_cycles,6480
skara_ttcm,cell_area_um2,1.4521e+06
skara_ttcm,core_area_um2,3.22349e+06
skara_ttcm,die_area_um2,3.28669e+06
skara_ttcm,excepted_endpoints,19784
skara_ttcm,exceptions,16
skara_ttcm,hold_slack_ns,0.022134
skara_ttcm,max_delays_ns,8.51
skara_ttcm,period_ns,8.51
skara_ttcm,power_mw,132.252
skara_ttcm,setup_slack_ns,0.044333
skara_ttcm,synth_cells,76153
skara_ttcm,timed_endpoints,60124
skara_ttcm,wire_length_um,4.55593e+06

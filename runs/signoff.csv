name,figure,value
stap,bench_chirp_cycles,4096
stap,cell_area_um2,1.30846e+06
stap,core_area_um2,4.51466e+06
stap,die_area_um2,4.70448e+06
stap,excepted_endpoints,312
stap,exceptions,15
stap,hold_slack_ns,0.041872
stap,max_delays_ns,7
stap,period_ns,7.353
stap,power_mw,52.7788
stap,setup_slack_ns,0.06531
stap,synth_cells,119447
stap,timed_endpoints,44504
stap,wire_length_um,5.36531e+06
stap_eco,bench_chirp_cycles,4096
stap_eco,cell_area_um2,1.30884e+06
stap_eco,core_area_um2,4.51466e+06
stap_eco,die_area_um2,4.70448e+06
stap_eco,excepted_endpoints,312
stap_eco,exceptions,15
stap_eco,hold_slack_ns,0.050237
stap_eco,max_delays_ns,7
stap_eco,period_ns,7.042
stap_eco,power_mw,55.061
stap_eco,setup_slack_ns,0.126875
stap_eco,synth_cells,119447
stap_eco,timed_endpoints,44504
stap_eco,wire_length_um,5.36621e+06
stap_metal,bench_chirp_cycles,4096
stap_metal,cell_area_um2,1.30846e+06
stap_metal,core_area_um2,4.51466e+06
stap_metal,die_area_um2,4.70448e+06
stap_metal,excepted_endpoints,312
stap_metal,exceptions,15
stap_metal,hold_slack_ns,0.041872
stap_metal,max_delays_ns,7
stap_metal,period_ns,7.353
stap_metal,power_mw,52.7792
stap_metal,setup_slack_ns,0.108896
stap_metal,synth_cells,119447
stap_metal,timed_endpoints,44504
stap_metal,wire_length_um,5.36538e+06

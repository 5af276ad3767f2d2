name,figure,value
stap,bench_chirp_cycles,4096
stap,cell_area_um2,1.35532e+06
stap,core_area_um2,4.51466e+06
stap,die_area_um2,4.70448e+06
stap,excepted_endpoints,312
stap,exceptions,15
stap,hold_slack_ns,0.015894
stap,max_delays_ns,7
stap,period_ns,7.353
stap,power_mw,60.8574
stap,setup_slack_ns,0.080598
stap,synth_cells,119676
stap,timed_endpoints,44396
stap,wire_length_um,5.18958e+06

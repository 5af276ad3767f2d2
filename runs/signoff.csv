name,figure,value
stap,bench_chirp_cycles,4096
stap,cell_area_um2,1.40655e+06
stap,core_area_um2,4.41029e+06
stap,die_area_um2,4.59789e+06
stap,excepted_endpoints,2556
stap,exceptions,15
stap,hold_slack_ns,0.086658
stap,max_delays_ns,7
stap,period_ns,7.353
stap,power_mw,58.3867
stap,setup_slack_ns,-0.340314
stap,synth_cells,118230
stap,timed_endpoints,43412
stap,wire_length_um,5.11559e+06

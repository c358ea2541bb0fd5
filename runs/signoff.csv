name,figure,value
sutlej_hbu,bench_intake_interval_ps,2500
sutlej_hbu,bench_resume_interval_ps,2500
sutlej_hbu,bench_return_to_resume_cycles,7
sutlej_hbu,cell_area_um2,11891.7
sutlej_hbu,core_area_um2,41225.2
sutlej_hbu,die_area_um2,42998.2
sutlej_hbu,excepted_endpoints,204
sutlej_hbu,exceptions,16
sutlej_hbu,hold_slack_ns,0.004825
sutlej_hbu,max_delays_ns,1.25
sutlej_hbu,period_ns,1.25
sutlej_hbu,power_mw,50.4878
sutlej_hbu,setup_slack_ns,0.012976
sutlej_hbu,synth_cells,74815
sutlej_hbu,timed_endpoints,60702
sutlej_hbu,wire_length_um,1.02458e+06

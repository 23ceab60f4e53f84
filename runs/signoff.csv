name,figure,value
etrk,bench_latency_cycles,42
etrk,bench_lost_bursts,0
etrk,bench_msps,25.6
etrk,cell_area_um2,1.11193e+06
etrk,core_area_um2,5.27029e+06
etrk,die_area_um2,5.30707e+06
etrk,excepted_endpoints,14608
etrk,exceptions,16
etrk,hold_slack_ns,0.053693
etrk,max_delays_ns,9.5
etrk,period_ns,9.76562
etrk,power_mw,162.542
etrk,setup_slack_ns,-0.150865
etrk,synth_cells,88227
etrk,timed_endpoints,89788
etrk,wire_length_um,5.45016e+06

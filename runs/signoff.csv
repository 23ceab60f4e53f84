name,figure,value
etrk,bench_latency_cycles,42
etrk,bench_lost_bursts,0
etrk,bench_msps,25.6
etrk,cell_area_um2,1.12726e+06
etrk,core_area_um2,5.01115e+06
etrk,die_area_um2,5.04702e+06
etrk,excepted_endpoints,15452
etrk,exceptions,16
etrk,hold_slack_ns,0.095422
etrk,max_delays_ns,9.5
etrk,period_ns,9.76562
etrk,power_mw,155.575
etrk,setup_slack_ns,0.120443
etrk,synth_cells,87458
etrk,timed_endpoints,91515
etrk,wire_length_um,5.9286e+06
etrk-eco,bench_latency_cycles,42
etrk-eco,bench_lost_bursts,0
etrk-eco,bench_msps,25.6
etrk-eco,cell_area_um2,1.10284e+06
etrk-eco,core_area_um2,5.01115e+06
etrk-eco,die_area_um2,5.04702e+06
etrk-eco,eco_cells,218
etrk-eco,excepted_endpoints,14642
etrk-eco,exceptions,16
etrk-eco,hold_slack_ns,0.099474
etrk-eco,max_delays_ns,9.5
etrk-eco,period_ns,9.76562
etrk-eco,power_mw,152.229
etrk-eco,setup_slack_ns,0.099356
etrk-eco,synth_cells,87553
etrk-eco,timed_endpoints,89925
etrk-eco,wire_length_um,5.9646e+06

name,figure,value
etrk,bench_latency_cycles,42
etrk,bench_lost_bursts,0
etrk,bench_msps,25.6
etrk,cell_area_um2,1.18511e+06
etrk,core_area_um2,5.01115e+06
etrk,die_area_um2,5.04702e+06
etrk,excepted_endpoints,14768
etrk,exceptions,16
etrk,hold_slack_ns,0.092283
etrk,max_delays_ns,9.5
etrk,period_ns,9.76562
etrk,power_mw,158.355
etrk,setup_slack_ns,0.126498
etrk,synth_cells,91238
etrk,timed_endpoints,94542
etrk,wire_length_um,6.38588e+06
etrk-eco,bench_latency_cycles,42
etrk-eco,bench_lost_bursts,0
etrk-eco,bench_msps,25.6
etrk-eco,cell_area_um2,1.18677e+06
etrk-eco,core_area_um2,5.01115e+06
etrk-eco,die_area_um2,5.04702e+06
etrk-eco,eco_cells,242
etrk-eco,excepted_endpoints,14798
etrk-eco,exceptions,16
etrk-eco,hold_slack_ns,0.093272
etrk-eco,max_delays_ns,9.5
etrk-eco,period_ns,9.76562
etrk-eco,power_mw,156.593
etrk-eco,setup_slack_ns,0.13601
etrk-eco,synth_cells,91208
etrk-eco,timed_endpoints,94632
etrk-eco,wire_length_um,6.42455e+06
etrk-revc,bench_latency_cycles,42
etrk-revc,bench_lost_bursts,0
etrk-revc,bench_msps,25.6
etrk-revc,cell_area_um2,1.18677e+06
etrk-revc,core_area_um2,5.01115e+06
etrk-revc,die_area_um2,5.04702e+06
etrk-revc,eco_cells,0
etrk-revc,excepted_endpoints,14798
etrk-revc,exceptions,16
etrk-revc,hold_slack_ns,0.093288
etrk-revc,max_delays_ns,9.5
etrk-revc,period_ns,9.76562
etrk-revc,power_mw,152.129
etrk-revc,setup_slack_ns,0.125764
etrk-revc,synth_cells,91558
etrk-revc,timed_endpoints,94632
etrk-revc,wire_length_um,6.42554e+06

# a draft that make does not run yet
source flow/setup.tcl
set ::clock_tree_built 1
read_design

# the placer and router share these adjustments between met1 and met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_iterations 50
repair_antennas -iterations 5 -ratio_margin 30
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
detailed_placement
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS)/5_route_drc.rpt
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
save_stage 5_route

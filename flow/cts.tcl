# a draft that make does not run yet
source flow/setup.tcl
read_design

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# the SRAMs join the register tree, so that their clock arrives with the flops beside them
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
  -sink_clustering_enable -max_skew 0.15
set_propagated_clock [all_clocks]

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
save_stage 4_cts

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# drivers and loads at every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# the SRAM views' own 0.04 ns pin limit is outside their tables; cells keep the library limit
set_max_transition 1.5 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so they take twice the variation
set sram_masters [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_8x1024_8 */sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_delay $sram_masters

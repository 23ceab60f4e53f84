# Each path below crosses between clk_sample and hclk, which are asynchronous.
# The specification bounds every crossing to 9.5 ns and cuts its hold check,
# because the receiving side samples through a synchronizer or waits for one.
# Only the first stage of each synchronizer takes a path from the other clock,
# so naming all stages leaves the paths between stages timed as usual.
set crossing_bound 9.5
set into_tracker [get_pins {u_host.u_queue.u_host_reset_sync.*/D u_host.u_queue.u_clear_done_sync.*/D u_host.u_queue.u_write_pointer_sync.*/D}]
set into_host [get_pins {u_host.u_queue.u_tracker_reset_sync.*/D u_host.u_queue.u_read_side_sync.*/D u_host.u_queue.u_read_pointer_sync.*/D u_host.u_queue.u_response_sync.*/D}]

# request queue write pointer, host reset and queue clear into the tracker domain
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to $into_tracker

# a synchronizer's first stage has no hold check against the other clock
set_false_path -hold -from [get_clocks hclk] -to $into_tracker

# request queue read pointer, read-return toggle, tracker reset and read-side state into the host domain
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_sample] -to $into_host

# a synchronizer's first stage has no hold check against the other clock
set_false_path -hold -from [get_clocks clk_sample] -to $into_host

# request queue words are held until the synchronized write pointer shows them
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_host.u_queue.g_entry*stored*}] -to [get_clocks clk_sample]

# queue words are stable when the tracker side loads them, so their hold check is cut
set_false_path -hold -from [get_cells {u_host.u_queue.g_entry*stored*}] -to [get_clocks clk_sample]

# read data are held until the host side has seen the toggle
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_host.u_queue.response_hold*}] -to [get_clocks hclk]

# held read data are stable when the host side takes them, so their hold check is cut
set_false_path -hold -from [get_cells {u_host.u_queue.response_hold*}] -to [get_clocks hclk]

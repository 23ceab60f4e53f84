set sample_period 9.765625
set host_period 12.5

# clocks
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
set_clock_uncertainty -setup 0.30 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

create_clock -name hclk -period $host_period [get_ports hclk]
set_clock_uncertainty -setup 0.35 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# functional mode holds the scan multiplexers on their data inputs
set_case_analysis 0 [get_ports scan_en]

# functional mode takes the synchronized resets and the clock gates' own enables
set_case_analysis 0 [get_ports test_mode]

source constraints/etrk_electrical.sdc

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk_sample]
set host_clock [at_mean_arrival hclk]

# samples
set_input_delay {*}$sample_clock -max 3.9 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_output_delay {*}$sample_clock -max 3.9 [get_ports s_axis_tready]
set_output_delay {*}$sample_clock -min 0.0 [get_ports s_axis_tready]

# descriptors
set_input_delay {*}$sample_clock -max 5.1 [get_ports {desc_data[*] desc_valid}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {desc_data[*] desc_valid}]
set_output_delay {*}$sample_clock -max 5.1 [get_ports desc_ready]
set_output_delay {*}$sample_clock -min 0.0 [get_ports desc_ready]

# measurements
set_input_delay {*}$sample_clock -max 4.4 [get_ports meas_ready]
set_input_delay {*}$sample_clock -min 0.0 [get_ports meas_ready]
set_output_delay {*}$sample_clock -max 4.4 [get_ports {meas_data[*] meas_valid}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {meas_data[*] meas_valid}]

# host bus
set host_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set host_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$host_clock -max 5.6 $host_inputs
set_input_delay {*}$host_clock -min 0.0 $host_inputs
set_output_delay {*}$host_clock -max 6.2 $host_outputs
set_output_delay {*}$host_clock -min 0.0 $host_outputs

# the bus asserts hresetn at any time and releases it just after an hclk edge,
# so the release is timed at the host flops as a bus input
set_input_delay {*}$host_clock -max 5.6 [get_ports hresetn]
set_input_delay {*}$host_clock -min 0.0 [get_ports hresetn]

# test ports at a quarter of their clock's period
set sample_test [expr {0.25 * $sample_period}]
set host_test [expr {0.25 * $host_period}]
set sample_scan_in [get_ports {scan_in[15] scan_in[14] scan_in[13] scan_in[12] scan_in[11] scan_in[10] scan_in[9] scan_in[8] scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set sample_scan_out [get_ports {scan_out[15] scan_out[14] scan_out[13] scan_out[12] scan_out[11] scan_out[10] scan_out[9] scan_out[8] scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_input_delay {*}$sample_clock -max $sample_test [concat $sample_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$sample_clock -min 0.0 [concat $sample_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$host_clock -max $host_test [get_ports {scan_in[0]}]
set_input_delay {*}$host_clock -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}$host_clock -max $host_test -add_delay [get_ports scan_en]
set_input_delay {*}$host_clock -min 0.0 -add_delay [get_ports scan_en]
set_output_delay {*}$sample_clock -max $sample_test $sample_scan_out
set_output_delay {*}$sample_clock -min 0.0 $sample_scan_out
set_output_delay {*}$host_clock -max $host_test [get_ports {scan_out[0]}]
set_output_delay {*}$host_clock -min 0.0 [get_ports {scan_out[0]}]

# the tracker reset is asynchronous; its synchronizer takes the release
set_max_delay 9.5 -ignore_clock_latency -from [get_ports rst_sample_n]

# its release is resynchronized, so the pin needs no hold check
set_false_path -hold -from [get_ports rst_sample_n]

source constraints/etrk_crossings.sdc

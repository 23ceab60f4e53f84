set shift_period 40.0

# clocks
create_clock -name clk_sample -period $shift_period [get_ports clk_sample]
set_clock_uncertainty -setup 0.30 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 0.35 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# shift mode takes every flop's scan input
set_case_analysis 1 [get_ports scan_en]

# shift mode opens every clock gate and takes the resets straight from their pins
set_case_analysis 1 [get_ports test_mode]

source constraints/etrk_electrical.sdc

# every port at a quarter of the shift period
source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk_sample]
set host_clock [at_mean_arrival hclk]
set budget [expr {0.25 * $shift_period}]

# samples, descriptors and measurements
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid desc_data[*] desc_valid meas_ready}]
set sample_outputs [get_ports {s_axis_tready desc_ready meas_data[*] meas_valid}]
set_input_delay {*}$sample_clock -max $budget $sample_inputs
set_input_delay {*}$sample_clock -min 0.0 $sample_inputs
set_output_delay {*}$sample_clock -max $budget $sample_outputs
set_output_delay {*}$sample_clock -min 0.0 $sample_outputs

# host bus
set host_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set host_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$host_clock -max $budget $host_inputs
set_input_delay {*}$host_clock -min 0.0 $host_inputs
set_output_delay {*}$host_clock -max $budget $host_outputs
set_output_delay {*}$host_clock -min 0.0 $host_outputs

# scan chains, chain 0 on hclk
set sample_scan_in [get_ports {scan_in[15] scan_in[14] scan_in[13] scan_in[12] scan_in[11] scan_in[10] scan_in[9] scan_in[8] scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set sample_scan_out [get_ports {scan_out[15] scan_out[14] scan_out[13] scan_out[12] scan_out[11] scan_out[10] scan_out[9] scan_out[8] scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_input_delay {*}$sample_clock -max $budget [concat $sample_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$sample_clock -min 0.0 [concat $sample_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$host_clock -max $budget [get_ports {scan_in[0]}]
set_input_delay {*}$host_clock -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}$host_clock -max $budget -add_delay [get_ports scan_en]
set_input_delay {*}$host_clock -min 0.0 -add_delay [get_ports scan_en]
set_output_delay {*}$sample_clock -max $budget $sample_scan_out
set_output_delay {*}$sample_clock -min 0.0 $sample_scan_out
set_output_delay {*}$host_clock -max $budget [get_ports {scan_out[0]}]
set_output_delay {*}$host_clock -min 0.0 [get_ports {scan_out[0]}]

# the resets are asynchronous, and in this mode reach every flop straight from their pins
set_max_delay 9.5 -ignore_clock_latency -from [get_ports {rst_sample_n hresetn}]

# reset pins are held steady around the shift clocks, so they need no hold check
set_false_path -hold -from [get_ports {rst_sample_n hresetn}]

source constraints/etrk_crossings.sdc

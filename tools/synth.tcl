# inputs from the environment: RTL_FILES, SDC_FILE, KIT_DIR, RESULTS, THREADS
set results $::env(RESULTS)
file mkdir $results

set_thread_count $::env(THREADS)

# libraries: cells first, since the first file sets the units
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $cell_lib
foreach sram {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $::env(KIT_DIR)/${sram}_TT_1p8V_25C.lib
}
read_lef -tech $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# cells the layout cannot use; plain latch gates are barred so that every gate has a test enable
set barred {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__*dfbbp* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*}

# DONT_USE_MORE bars further cells, so that the logic is built from the spare kinds alone
if {[info exists ::env(DONT_USE_MORE)] && $::env(DONT_USE_MORE) ne ""} {
  set barred [concat $barred $::env(DONT_USE_MORE)]
}
set_dont_use $barred

# registers keep their names and polarity for the equivalence check
set_reset_inputs {rst_sample_n hresetn}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# finer clock gates for enabled registers, beside the instantiated root gates
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_2

read_rtl -top etrk {*}$::env(RTL_FILES)
link_design etrk
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# a setup margin for wires and placement, in synthesis only: adders on paths
# that would fit only on ideal wires are built for speed instead of area
set_clock_uncertainty -setup 1.3 [get_clocks clk_sample]
set_clock_uncertainty -setup 1.35 [get_clocks hclk]

synthesize -effort high -stages $results/stages
write_netlist $results/etrk.v

# reports
report_cell_usage > $results/cell_usage.rpt
report_design_area > $results/area.rpt
report_checks -path_count 20 > $results/checks.rpt
report_wns > $results/wns.rpt

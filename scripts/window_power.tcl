set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# typical corner, macros included so that the design links
read_liberty $cell_lib
foreach macro_lib $::env(MACRO_LIBS) {
  read_liberty $macro_lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# activity of one window
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
report_power
report_power -digits 4 -format json > $::env(REPORT).json

# the cells of highest power, for finding what burns in a window
report_power -instances [get_cells *] -highest_power_instances 40 > $::env(REPORT)_instances.rpt
report_power -digits 4 -instances [get_cells *] -format json > $::env(REPORT)_instances.json

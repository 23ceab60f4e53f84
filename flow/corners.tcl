# Both modes at both corners. setup.tcl has read the slow libraries; the
# fast cell library joins them here, and each scene names its own. The SRAMs
# have a typical view only, which the constraints derate.
set cell_libraries [dict create \
  ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60 \
  ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_libraries [lmap master $sram_masters { string cat $master _TT_1p8V_25C_lib }]

proc read_modes {} {
  foreach mode {func shift} {
    set_mode $mode
    dict for {corner library} $::cell_libraries {
      define_scene ${mode}_$corner -mode $mode -liberty [concat $library $::sram_libraries]
    }
  }
  foreach {mode file} [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] {
    read_sdc -mode $mode $file
  }
  set_mode func
  source $::platform/setRC.tcl
  set_routing_layers -signal met1-met5 -clock met3-met5
}

# the constraints again, once the tree has set the clock arrivals
proc read_modes_again {} {
  set ::clock_tree_built 1
  foreach {mode file} [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] {
    read_sdc -mode $mode $file
  }
  set_mode func
}

proc report_scenes {stage} {
  set file [open $::env(RESULTS)/${stage}_slack.rpt w]
  foreach mode {func shift} {
    foreach corner [dict keys $::cell_libraries] {
      set scene ${mode}_$corner
      set line [format "%-8s %-20s setup %7.3f tns %9.3f hold %7.3f tns %9.3f" $stage $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
      puts $file $line
      utl::report $line
    }
  }
  close $file
}

# One mode at one corner on extracted parasitics, as the sign-off times it.
# The constraints are read once the parasitics are in, so that the port
# budgets count from the register nearest the mean arrival on the extracted
# wires of this corner alone. The file is read again after the constraints,
# which set the port loads.
proc read_scene {mode corner spef} {
  set sdc [dict get [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty [concat [dict get $::cell_libraries $corner] $::sram_libraries]
  read_spef $spef
  read_sdc -mode $mode $sdc
  read_spef $spef
}

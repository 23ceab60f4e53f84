set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(KIT_DIR)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_masters {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

set_thread_count $::env(THREADS)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
  read_lef $kit/$master.lef
}

read_liberty $cell_lib
foreach master $sram_masters {
  read_liberty $kit/${master}_TT_1p8V_25C.lib
}

proc read_netlist {} {
  if {[info exists ::env(START_DB)]} {
    read_db $::env(START_DB)
  } else {
    read_verilog $::env(NETLIST)
    link_design etrk
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
  if {[info exists ::env(START_DB)]} {
    set_routing_layers -signal met1-met5 -clock met3-met5
  }
}

proc read_design {} {
  read_netlist
  read_constraints
}

# cells that the layout must not add
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__*dfbbp* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*}

proc save_stage {name} {
  write_db $::env(RESULTS)/$name.odb
  write_def $::env(RESULTS)/$name.def
}

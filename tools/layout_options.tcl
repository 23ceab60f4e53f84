# options of the place-and-route tool beyond OpenROAD's, sourced by the
# clock tree, routing and ECO stages through LAYOUT_OPTIONS

# port buffers stay through later repairs, since sign-off wants one at each port
set_opt_config -keep_port_buffers 1

# a near miss of the clock is worth more area than the tool's default price
set_opt_config -area_per_period 20

# hole areas that the technology LEF leaves out, for the router and its checker
read_rule_lef flow/hole_rules.lef

# An incremental detailed route can close a ring of li1 on a rerouted net.
# The router's finishing step opens such rings and mends the markers left,
# and the wiring is then checked by metal alone; returns the faults left.
proc mend_wiring {} {
  set markers [finish_route]
  set faults [check_wiring -verbose]
  utl::report "mend_wiring: finish_route left $markers markers, check_wiring $faults faults"
  return $faults
}

# The nets of scan_en and test_mode are constant under case analysis in both
# modes, so the timer sees no slew on them. Repair runs without that case
# analysis, and the constraints are read again after it. The tool's
# -case_ports buffers the nets of ports under case analysis too.
proc repair_design_with_test_nets {args} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set_mode func
  repair_design -case_ports {*}$args
  read_modes_again
}

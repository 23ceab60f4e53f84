# detailed routing of an ECO on a routed database, with the router's own
# antenna bridges and wiring mend; sourced by flow/eco.tcl through ECO_OPTIONS

# The router's antenna cure would take up every antenna cell of the block
# again under new names, which counts as cells added and removed against the
# start database. Bridges alone leave the start cells as they are.
proc route_eco {results} {
  set drc $results/eco_route_drc.rpt
  detailed_route -output_drc $drc -bottom_routing_layer met1 -top_routing_layer met5 -bridge_antennas

  # antennas that bridges left: diodes on those nets alone, and the route again
  for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $results/eco_antenna.rpt]
    utl::report "eco: antenna round $round, $antennas violations"
    if {$antennas == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2
    detailed_route -output_drc $drc -bottom_routing_layer met1 -top_routing_layer met5 -bridge_antennas
  }

  # An incremental route can close a ring of wire on a rerouted net. The
  # finishing step opens such rings and mends the markers left.
  set faults [check_wiring]
  if {$faults > 0} {
    set markers [finish_route]
    utl::report "eco: $faults wiring faults, finish_route left $markers markers"
    set faults [check_wiring -verbose]
  }
  utl::report "eco: $faults wiring faults after the route"
}

# Setup repair of the patch, with every start cell under dont_touch: sizing
# first, then the other moves short of cell moves, which would shift start
# cells that the dont_touch does not cover in the legalizer.
proc repair_patch_timing {margin} {
  repair_timing -setup -setup_margin $margin -skip_pin_swap -sequence size
  repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_cell_moves
}

# Setup repair on the extracted routes of the finished ECO, sizing first and
# then buffers a few at a time. No start cell is moved or taken out, and the
# clock tree, which the last steps of a near miss would change, stays as it is.
proc repair_routed_setup {margin} {
  repair_timing -setup -setup_margin $margin -sequence size -skip_last_gasp
  repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves -skip_last_gasp -few_cells
}

# hold cells only at ends that miss the margin
proc repair_routed_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

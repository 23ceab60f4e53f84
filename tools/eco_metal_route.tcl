# router steps of the metal-only ECO; sourced by flow/eco_metal.tcl through METAL_OPTIONS

proc count_markers {report} {
  if {![file exists $report]} {
    error "metal: the router wrote no report $report"
  }
  set markers 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
  return $markers
}

# The changed nets alone, with every other net held as special wiring. A
# metal-only change adds no cell, so antennas are cured by metal bridges
# only, and no timing is loaded in this session. Returns the markers left.
proc route_metal_nets {report} {
  file delete $report
  detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met5 -bridge_antennas -no_timing
  set faults [check_wiring]
  if {$faults > 0} {
    mend_wiring
  }
  return [count_markers $report]
}

# router rules and wiring of the whole design, checked afresh
proc check_routed_design {report} {
  file delete $report
  detailed_route -check_only -output_drc $report
  return [list [count_markers $report] [check_wiring]]
}

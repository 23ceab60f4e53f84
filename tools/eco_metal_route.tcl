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

# The nets that are not special wiring; the router moves no special wire,
# while it may move the other nets' wires to make way, even under
# dont_touch. A metal-only change adds no cell, so antennas are cured by
# metal bridges alone, and no timing is loaded in this session. The route
# stops after the given seconds with its markers left. An incremental route
# can close a ring of wire on a net; the finishing step opens rings where
# it can, and a net that keeps a wiring fault loses its wiring and is routed
# again, twice at most; markers left at the time bound go to the finishing
# step once, and a net that the antenna check still faults is routed again
# with bridges, twice at most. Returns the markers, wiring faults and
# antenna violations left, and the nets routed again.
proc route_metal_nets {report seconds} {
  set block [ord::get_db_block]
  file delete $report
  detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met5 -bridge_antennas -no_timing \
    -droute_time_limit $seconds -verbose 1
  set faults [check_wiring]
  set rerouted {}
  for {set round 1} {$faults > 0 && $round <= 2} {incr round} {
    finish_route
    with_output_to_variable text {
      set faults [check_wiring -verbose]
    }
    utl::report "metal: wiring round $round, $faults faults after finish_route"
    if {$faults == 0} break
    set nets [dict create]
    foreach line [split $text "\n"] {
      if {[regexp {^([A-Za-z][A-Za-z ]*?) (\S+) (li1|met[1-5]) \(} $line -> kind name]} {
        dict set nets $name $kind
      }
    }
    if {[dict size $nets] == 0} {
      error "metal: check_wiring named no net for its $faults faults"
    }
    global_route -start_incremental
    dict for {name kind} $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "metal: check_wiring named $name, which is no net"
      }
      utl::report "metal: $kind on $name, its wiring routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted $name
    }
    global_route -end_incremental -allow_congestion
    file delete $report
    detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met5 -bridge_antennas -no_timing \
      -droute_time_limit $seconds -verbose 1
    set faults [check_wiring]
  }
  file delete $report
  detailed_route -check_only -output_drc $report
  set markers [count_markers $report]
  # markers that the time bound left go to the finishing step once
  if {$markers > 0} {
    finish_route
    set faults [check_wiring]
    file delete $report
    detailed_route -check_only -output_drc $report
    set after [count_markers $report]
    utl::report "metal: finish_route took the markers from $markers to $after"
    set markers $after
  }
  # antenna violations that the router's own cure left: those nets are
  # routed again, with bridges alone, twice at most
  set antenna_report [file rootname $report]_antenna.rpt
  set antennas [check_antennas -report_file $antenna_report]
  for {set round 1} {$antennas > 0 && $round <= 2} {incr round} {
    set nets {}
    set file [open $antenna_report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^Net: (\S+)} $line -> name]} {
        lappend nets $name
      }
    }
    close $file
    if {[llength $nets] == 0} {
      error "metal: the antenna report names no net for its $antennas violations"
    }
    global_route -start_incremental
    foreach name [lsort -unique $nets] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        error "metal: antenna violation on $name, which is no free net"
      }
      utl::report "metal: antenna round $round, $name routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted $name
    }
    global_route -end_incremental -allow_congestion
    file delete $report
    detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met5 -bridge_antennas -no_timing \
      -droute_time_limit [expr {min($seconds, 900)}] -verbose 1
    set faults [check_wiring]
    file delete $report
    detailed_route -check_only -output_drc $report
    set markers [count_markers $report]
    set antennas [check_antennas -report_file $antenna_report]
    utl::report "metal: antenna round $round, $antennas violations, $markers markers, $faults wiring faults"
  }
  return [list $markers $faults $antennas [lsort -unique $rerouted]]
}

# router rules and wiring of the whole design, checked afresh
proc check_routed_design {report} {
  file delete $report
  detailed_route -check_only -output_drc $report
  return [list [count_markers $report] [check_wiring]]
}

# the router's markers after each of its iterations, and the wall time of
# each, from the log of its session
proc router_iterations {log} {
  set lines {}
  set iteration ""
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if {[regexp {DRT-0195\] Start (\d+)\S* optimization iteration} $line -> number]} {
      set iteration $number
    } elseif {[regexp {DRT-0199\]\s+Number of violations = (\d+)} $line -> count]} {
      set pending "iteration $iteration markers $count"
    } elseif {[regexp {DRT-0267\] cpu time = \S+, elapsed time = (\S+),} $line -> elapsed] && [info exists pending]} {
      lappend lines "$pending elapsed $elapsed"
      unset pending
    }
  }
  close $file
  if {[llength $lines] == 0 && ![regexp {DRT-0199} [exec cat $log]]} {
    lappend lines "no iteration told in $log"
  }
  return $lines
}

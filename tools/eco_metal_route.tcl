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

# The trimmed wiring of the edited nets, from the trim file of
# scripts/trim_wires.py: each net's wiring is taken off and what the trim
# keeps is written again, one path a segment, via or patch. Run between
# global_route -start_incremental and -end_incremental, so that the detailed
# route goes on from the kept wire. Given names, only those nets. Returns
# the nets and the elements written.
proc apply_trim {path {only {}}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set nets 0
  set written 0
  set net ""
  foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    if {[llength $words] == 0 || [string match #* [lindex $words 0]]} continue
    switch [lindex $words 0] {
      net {
        set name [lindex $words 1]
        if {[llength $only] > 0 && $name ni $only} {
          set net ""
          continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "metal: the trim file names $name, which is no net"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        set count 0
        set encoder ""
        incr nets
      }
      end {
        if {$net ne "" && $encoder ne ""} {
          $encoder end
          set shapes 0
          set shape [odb::dbShape]
          set iterator [odb::dbWireShapeItr]
          $iterator begin [$net getWire]
          while {[$iterator next $shape]} {
            incr shapes
          }
          if {$shapes != $count} {
            error "metal: the trim of [$net getName] wrote $count elements and the wire holds $shapes shapes"
          }
        }
        set net ""
      }
      default {
        if {$net eq ""} continue
        if {$encoder eq ""} {
          set encoder [odb::dbWireEncoder]
          $encoder begin [odb::dbWire_create $net]
        }
        set layer [$tech findLayer [lindex $words 1]]
        if {$layer eq "NULL"} {
          error "metal: trim file: no layer in $line"
        }
        $encoder newPath $layer ROUTED
        switch [lindex $words 0] {
          seg {
            lassign [lrange $words 2 5] x1 y1 x2 y2
            $encoder addPoint $x1 $y1
            $encoder addPoint $x2 $y2
          }
          via {
            lassign [lrange $words 2 4] x y name
            $encoder addPoint $x $y
            set via [$tech findVia $name]
            if {$via ne "NULL"} {
              $encoder addTechVia $via
            } else {
              set via [$block findVia $name]
              if {$via eq "NULL"} {
                error "metal: trim file: no via $name"
              }
              $encoder addVia $via
            }
          }
          rect {
            lassign [lrange $words 2 7] x y dx1 dy1 dx2 dy2
            $encoder addPoint $x $y
            $encoder addRect $dx1 $dy1 $dx2 $dy2
          }
          default {
            error "metal: trim file: unknown line $line"
          }
        }
        incr count
        incr written
      }
    }
  }
  return [list $nets $written]
}

proc trimmed_nets {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^net (\S+) kept \d+ removed \d+ trimmed$} $line -> name]} {
      lappend names $name
    }
  }
  close $file
  return $names
}

# the session's deadline, after which long steps end early and the route
# call raises an error
proc session_deadline {seconds} {
  set_deadline $seconds
}

proc route_call {report} {
  file delete $report
  detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met5 -bridge_antennas -no_timing -verbose 1
  if {[deadline_passed]} {
    error "metal: the session's deadline passed during the route; this is no result"
  }
}

proc check_now {report} {
  file delete $report
  detailed_route -check_only -output_drc $report
  return [count_markers $report]
}

# The nets that are not special wiring; the router moves no special wire,
# while it may move the other nets' wires to make way, even under
# dont_touch. A metal-only change adds no cell, so antennas are cured by
# metal bridges alone, and no timing is loaded in this session. No router
# call has a time limit; the session's deadline (set_deadline) ends a route
# that runs too long, and that is an error of the stage.
#
# An incremental route can close a ring of wire on a net; the finishing
# step opens rings where it can. A net that keeps a wiring fault is routed
# again, twice at most: a trimmed net goes back to its trimmed wiring, so
# that only what the router added to it goes; another net loses its wiring.
# Markers left go to the finishing step once. Antenna violations left are
# taken in rounds, twice at most, each a trial: the faulted nets lose the
# wire that this session read or wrote by script (all of a free net's, what
# the router added besides a trimmed net's trim), so that the router's cure
# acts on wire it makes; a round that does not lower the violations, or
# that adds a marker or wiring fault, is taken back and ends the rounds, and
# the way keeps its best round. Returns the markers, wiring faults and
# antenna violations left, the nets routed again, and a line a round.
proc route_metal_nets {report trim_file} {
  set block [ord::get_db_block]
  set trimmed [trimmed_nets $trim_file]
  set rounds {}
  route_call $report
  set faults [check_wiring]
  set rerouted {}
  for {set round 1} {$faults > 0 && $round <= 2} {incr round} {
    finish_route
    with_output_to_variable text {
      set faults [check_wiring -verbose]
    }
    utl::report "metal: wiring round $round, $faults faults after finish_route"
    lappend rounds "wiring round $round: $faults faults after finish_route"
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
    set again {}
    dict for {name kind} $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "metal: check_wiring named $name, which is no net"
      }
      if {$name in $trimmed} {
        utl::report "metal: $kind on $name, back to its trimmed wiring"
        lappend again $name
      } else {
        utl::report "metal: $kind on $name, its wiring routed again"
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      lappend rerouted $name
    }
    if {[llength $again] > 0} {
      apply_trim $trim_file $again
    }
    global_route -end_incremental
    route_call $report
    set faults [check_wiring]
  }
  set markers [check_now $report]
  if {$markers > 0} {
    finish_route
    set faults [check_wiring]
    set after [check_now $report]
    utl::report "metal: finish_route took the markers from $markers to $after"
    lappend rounds "finish_route: markers $markers to $after"
    set markers $after
  }
  set antenna_report [file rootname $report]_antenna.rpt
  set antennas [check_antennas -report_file $antenna_report]
  for {set round 1} {$antennas > 0 && $markers == 0 && $faults == 0 && $round <= 2} {incr round} {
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
    begin_trial
    global_route -start_incremental
    set again {}
    foreach name [lsort -unique $nets] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        error "metal: antenna violation on $name, which is no free net"
      }
      if {$name in $trimmed} {
        lappend again $name
      } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::report "metal: antenna round $round, $name routed again"
    }
    if {[llength $again] > 0} {
      apply_trim $trim_file $again
    }
    global_route -end_incremental
    route_call $report
    set round_faults [check_wiring]
    set round_markers [check_now $report]
    set round_antennas [check_antennas -report_file $antenna_report]
    set line "antenna round $round: $round_antennas violations (from $antennas), $round_markers markers, $round_faults wiring faults"
    if {$round_antennas < $antennas && $round_markers == 0 && $round_faults == 0} {
      end_trial -keep
      lappend rerouted {*}$nets
      set antennas $round_antennas
      lappend rounds "$line, kept"
      utl::report "metal: $line, kept"
    } else {
      end_trial -undo
      lappend rounds "$line, taken back; the rounds end"
      utl::report "metal: $line, taken back"
      # the report of the best round again
      set antennas [check_antennas -report_file $antenna_report]
      break
    }
  }
  return [list $markers $faults $antennas [lsort -unique $rerouted] $rounds]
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

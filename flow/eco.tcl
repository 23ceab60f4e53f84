source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_netlist
read_modes
source $::env(LAYOUT_OPTIONS)
source $::env(ECO_OPTIONS)

set results $::env(RESULTS)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_fill {inst} {
  return [string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]
}

# places and sizes of the start database, for the count of moved and resized cells
set start_places [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# shapes of the supply nets, which the ECO must leave as they are
proc grid_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set start_grid [grid_shapes]

proc moved_start_cells {} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_places $name] && [dict get $::start_places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  return $moved
}

# each unit's cells span the region that the placer gave it
proc unit_box {unit} {
  set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "$unit.*" [$inst getName]]} continue
    set bounds [$inst getBBox]
    if {$box eq ""} {
      set box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$bounds xMin])}] [expr {min($y0, [$bounds yMin])}] \
        [expr {max($x1, [$bounds xMax])}] [expr {max($y1, [$bounds yMax])}]]
    }
  }
  return $box
}

remove_fillers
global_route -start_incremental

# The database keeps the brackets of a flattened name escaped, and takes a
# plain name as the escaped one in a search. New names get the same escapes,
# or the netlist writer would take a new net for a bit of a bus.
proc db_name {name} {
  return [string map [list {[} {\[} {]} {\]}] $name]
}

# The functional patch: new cells and nets, changed connections, dead gates.
# A net that only loses pins keeps its wires, since rerouting a long net for
# a removed load would move far more wire than the patch.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

set added {}
set removed {}
set emptied_candidates [dict create]
set boxes [dict create]
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  set words [split $line " "]
  switch [lindex $words 0] {
    cell {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      odb::dbInst_create $block $master [db_name $name]
      lappend added $name
    }
    net {
      odb::dbNet_create $block [db_name [lindex $words 1]]
    }
    connect {
      lassign $words - name pin net_name
      set iterm [[$block findInst $name] findITerm $pin]
      set net [$block findNet $net_name]
      if {$iterm eq "NULL" || $net eq "NULL"} {
        error "eco: cannot connect $name/$pin to $net_name"
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      touch $net
    }
    remove {
      set inst [$block findInst [lindex $words 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set emptied_candidates [[$iterm getNet] getName] 1
        }
      }
      lappend removed [lindex $words 1]
      odb::dbInst_destroy $inst
    }
    place {
      lassign $words - name x y unit
      if {![dict exists $boxes $unit]} {
        dict set boxes $unit [unit_box $unit]
      }
      lassign [dict get $boxes $unit] x0 y0 x1 y1
      set x [expr {min(max(round($x * $dbu), $x0), $x1)}]
      set y [expr {min(max(round($y * $dbu), $y0), $y1)}]
      set inst [$block findInst $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    default {
      error "eco: unknown edit $line"
    }
  }
}
close $edits

# nets left without pins go
set emptied 0
foreach name [dict keys [dict merge $touched $emptied_candidates]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
global_connect
utl::report "eco: [llength $added] cells made by the patch, [llength $removed] removed, $emptied nets emptied"

# Every start cell is locked through legalization and repair, which could
# otherwise shift neighbours to make room, and gets its own status back
# before the route.
set start_statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    dict set start_statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__o21ai_0} -left 1 -right 1
proc place_new_cells {} {
  detailed_placement
  check_placement
  utl::report "eco: [llength [moved_start_cells]] start cells moved after legalization"
}

# nets of new cells, and of the start cells whose pins changed
proc touch_new_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_places [$inst getName]] || [is_fill $inst]} continue
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}

proc destroy_touched_wires {} {
  set count 0
  foreach name [dict keys $::touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  set ::touched [dict create]
  return $count
}

place_new_cells
touch_new_cells
utl::report "eco: [destroy_touched_wires] nets routed again"
global_route -end_incremental

# Timing repair of the patch alone on global routes: start cells and nets are
# held, so only new cells are sized and only new nets buffered.
estimate_parasitics -global_routing
report_scenes eco_global
set new_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    $inst setDoNotTouch 1
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set new_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] || [$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}
global_route -start_incremental
repair_design_with_test_nets -slew_margin 10 -cap_margin 10
report_checks -path_delay max -scenes func_ss_100C_1v60 -group_path_count 5 -fields {slew cap fanout} -digits 3 > $results/eco_global_setup.rpt
# Buffers added here count against the ECO's 250 cells, while the rounds on
# extracted routes below resize cells in place and add none. The margin
# covers the estimate of global routes, which read the patch's worst path
# 0.04 ns better than the extracted routes did on run 70's base; the rest is
# left to those rounds (0.15 ns here took seven more buffers there).
repair_patch_timing 0.05
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
place_new_cells
dict for {name status} $start_statuses {
  [$block findInst $name] setPlacementStatus $status
}
touch_new_cells
utl::report "eco: [destroy_touched_wires] nets routed again after repair"
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes eco_repaired

route_eco $results

# Timing as the sign-off reads it: the kit's extraction rules on the routed
# DEF, the largest RC at the slow corner and the least at the fast one, and
# the port budgets taken once the parasitics are read.
proc read_extracted {name} {
  set jobs {}
  foreach extreme {max min} {
    lappend jobs "env KIT_DIR=$::env(KIT_DIR) DEF=$::results/$name.def EXTREME=$extreme SPEF=$::results/${name}_$extreme.spef\
      $::env(EXTRACT) flow/extract.tcl > $::results/${name}_extract_$extreme.log 2>&1 & jobs=\"\$jobs \$!\""
  }
  exec sh -c "jobs=''; [join $jobs {; }]; status=0; for job in \$jobs; do wait \$job || status=1; done; exit \$status"
  foreach mode {func shift} {
    read_spef -corner ${mode}_ss_100C_1v60 $::results/${name}_max.spef
    read_spef -corner ${mode}_ff_n40C_1v95 $::results/${name}_min.spef
  }
  read_modes_again
}

proc worst_setup {} {
  return [tcl::mathfunc::min [worst_slack -max -scene func_ss_100C_1v60] [worst_slack -max -scene shift_ss_100C_1v60]]
}

proc worst_hold {} {
  return [tcl::mathfunc::min [worst_slack -min -scene func_ff_n40C_1v95] [worst_slack -min -scene shift_ff_n40C_1v95]]
}

# the base's setup slack at the slow corner, from its closing report
proc base_setup_slack {report} {
  set slacks {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\S+\s+\S+_ss_100C_1v60\s+setup\s+(\S+)} $line -> slack]} {
      lappend slacks $slack
    }
  }
  close $file
  if {[llength $slacks] == 0} {
    error "eco: no setup slack at the slow corner in $report"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc resized_start_cells {} {
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_masters $name] && [dict get $::start_masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  return $resized
}

# start cells that overlap the given cells
proc blocked_cells {names} {
  set block [ord::get_db_block]
  set boxes [dict create]
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set blocked {}
  if {[dict size $boxes] == 0} {
    return $blocked
  }
  foreach inst [$block getInsts] {
    if {![dict exists $::start_places [$inst getName]]} continue
    set box [$inst getBBox]
    dict for {name bounds} $boxes {
      lassign $bounds x0 y0 x1 y1
      if {$name ne [$inst getName] && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend blocked $name
      }
    }
  }
  return [lsort -unique $blocked]
}

# A start cell is resized only in place, since a start cell may not move.
# The repair can shift a cell that it sizes up: such a cell goes back to its
# place, and if it overlaps a neighbour there it gets its old size back and
# is held, and the repair runs again.
proc put_back {inst} {
  lassign [dict get $::start_places [$inst getName]] location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    $inst setLocation {*}$location
    $inst setOrient $orient
  }
}

proc repair_in_place {setup_margin hold_margin} {
  set block [ord::get_db_block]
  for {set try 1} {$try <= 4} {incr try} {
    set before [cell_states]
    repair_routed_setup $setup_margin
    repair_routed_hold $hold_margin
    set resized {}
    dict for {name state} $before {
      if {![dict exists $::start_places $name]} continue
      set inst [$block findInst $name]
      put_back $inst
      if {[lindex $state 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
      }
    }
    set blocked [blocked_cells $resized]
    foreach name $blocked {
      set inst [$block findInst $name]
      set line "taken back $name [[$inst getMaster] getName], which does not fit in place"
      puts $::repair_report $line
      utl::report "eco: $line"
      replace_cell $inst [lindex [dict get $before $name] 0]
      put_back $inst
      $inst setDoNotTouch 1
    }
    utl::report "eco: repair try $try, [llength $resized] start cells resized, [llength $blocked] of them taken back"
    if {[llength $blocked] == 0} break
  }
}

# signal nets of the cells that are new or changed since the given states
proc changed_nets {before} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Setup repair on the extracted routes. The rerouted nets of the patch can
# slow paths of the base beside it, and revision B must keep the base's
# setup slack. Each round repairs the ends below that slack alone, with the
# clock nets held, and routes the nets of the changed cells again. The base's
# report gives its slack to the picosecond, so a round passes 2 ps above it,
# and the repair aims 3 ps further for the change of the routes.
set base_setup [base_setup_slack $::env(BASE_SLACK)]
set setup_target [expr {$base_setup + 0.002}]
set hold_margin 0.02
set repair_report [open $results/eco_repair.rpt w]
puts $repair_report "base setup slack $base_setup, target $setup_target, hold margin $hold_margin"
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  write_def $results/eco_routed.def
  read_extracted eco_routed
  report_scenes eco_round$round
  set setup [worst_setup]
  set hold [worst_hold]
  puts $repair_report [format "round %d extracted setup %.4f hold %.4f" $round $setup $hold]
  flush $repair_report
  utl::report [format "eco: round %d, setup %.4f hold %.4f against the base's setup %.3f" $round $setup $hold $base_setup]
  if {$setup >= $setup_target && $hold >= $hold_margin} break
  if {$round == $rounds} {
    error "eco: setup or hold still short after [expr {$rounds - 1}] repair rounds"
  }

  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch 1
    }
  }
  # the repair sizes no locked cell, so start cells are locked only to legalize
  set before [cell_states]
  global_route -start_incremental
  repair_in_place [expr {$setup_target + 0.003}] $hold_margin
  dict for {name status} $start_statuses {
    [$block findInst $name] setPlacementStatus LOCKED
  }
  place_new_cells
  dict for {name status} $start_statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      set line "round $round added $name $master"
    } elseif {[lindex [dict get $before $name] 0] ne $master} {
      set line "round $round resized $name [lindex [dict get $before $name] 0] $master"
    } else {
      continue
    }
    puts $repair_report $line
    utl::report "eco: $line"
  }
  flush $repair_report
  set changed [changed_nets $before]
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::report "eco: round $round, [llength $changed] nets routed again after repair"
  global_route -end_incremental
  route_eco $results
}
# Slew and load limits on the extracted routes, which the sign-off's
# electrical item holds at every mode and corner. A net of the base that the
# route moves to make way can come out far longer: in run 32 net11320 went
# from 830 um to 2,007 um and broke both limits at ss. Each net that breaks
# a limit loses its wiring and is routed again, with no other net's wiring
# taken off; a net that still breaks one then gets the repair's buffers, and
# the stage fails if any is left or if setup or hold fall below the targets.
proc electrical_nets {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -digits 3
  }
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      set pin_object [get_pins -quiet $pin]
      if {[llength $pin_object] != 1} {
        error "eco: no pin $pin of the electrical report"
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin_object]]
      dict set nets [$net getName] $net
    }
  }
  return $nets
}
for {set round 1} {$round <= 3} {incr round} {
  set nets [electrical_nets]
  puts $repair_report "electrical round $round: [dict size $nets] nets over a slew or capacitance limit[expr {[dict size $nets] ? ": [join [dict keys $nets] {, }]" : ""}]"
  flush $repair_report
  utl::report "eco: electrical round $round, [dict size $nets] nets over a slew or capacitance limit"
  if {[dict size $nets] == 0} break
  if {$round == 3} {
    error "eco: nets still over a slew or capacitance limit: [join [dict keys $nets] {, }]"
  }
  set before [cell_states]
  global_route -start_incremental
  if {$round == 1} {
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  } else {
    repair_design_with_test_nets
    dict for {name status} $start_statuses {
      [$block findInst $name] setPlacementStatus LOCKED
    }
    place_new_cells
    dict for {name status} $start_statuses {
      [$block findInst $name] setPlacementStatus $status
    }
    foreach net [changed_nets $before] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  route_eco $results
  write_def $results/eco_routed.def
  read_extracted eco_routed
  set setup [worst_setup]
  set hold [worst_hold]
  puts $repair_report [format "electrical round %d extracted setup %.4f hold %.4f" $round $setup $hold]
  if {$setup < $setup_target || $hold < $hold_margin} {
    error [format "eco: setup %.4f or hold %.4f below the targets after electrical round %d" $setup $hold $round]
  }
}
close $repair_report
utl::report "eco: [llength [moved_start_cells]] start cells moved after routing"
if {[grid_shapes] ne $start_grid} {
  error "eco: the supply grid changed"
}
utl::report "eco: supply grid unchanged, [llength $start_grid] shapes"

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# cells added, moved and removed against the start database; fill is left out
set added 0
set present [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_places $name]} {
    incr added
  }
}
set moved_names [moved_start_cells]
set moved [llength $moved_names]
set count [open $results/eco_cells.txt w]
foreach name [dict keys $start_places] {
  if {![dict exists $present $name]} {
    puts $count "removed $name"
  }
}
foreach name $moved_names {
  puts $count "moved $name"
}
set resized [resized_start_cells]
foreach name $resized {
  puts $count "resized $name [dict get $start_masters $name] [[[$block findInst $name] getMaster] getName]"
}
puts $count "cells added $added"
puts $count "cells moved $moved"
puts $count "cells resized [llength $resized]"
puts $count "added and moved [expr {$added + $moved}]"
close $count
utl::report "eco: [llength $resized] start cells resized in place"
utl::report "eco: $added cells added and $moved moved, [expr {$added + $moved}] of the 250 allowed"
save_stage 6_final
write_verilog $results/6_final.v

# timing as the sign-off reads it
read_extracted 6_final
report_scenes 6_final
report_checks -path_delay max -scenes func_ss_100C_1v60 -group_path_count 5 -fields {slew cap fanout} -digits 3 > $results/6_final_setup.rpt
report_checks -path_delay min -scenes func_ff_n40C_1v95 -group_path_count 5 -fields {slew cap fanout} -digits 3 > $results/6_final_hold.rpt
report_design_area > $results/6_final_area.rpt

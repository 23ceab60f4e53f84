source flow/setup.tcl
source flow/corners.tcl
source flow/clock_nets.tcl
source flow/trees.tcl
read_netlist
read_modes
source $::env(LAYOUT_OPTIONS)

# the repair cells of these rounds keep the padding of the earlier stages
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__o21ai_0} -left 1 -right 1

set results $::env(RESULTS)
set block [ord::get_db_block]

# The last misses are repaired on the routed database, timed as the sign-off
# times it: the kit's extraction rules on the routed wires, the largest RC at
# the slow corner and the least at the fast one, and the port budgets taken
# once the parasitics are read.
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

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# signal nets of every cell that is new, resized or moved, and of those removed
proc changed_nets {before touched} {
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
  foreach name $touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  return [dict values $nets]
}

# Hold cells that earlier rounds put on paths that now miss setup: the rounds
# before routing padded some ports and registers by several cells more than
# the fast corner needs on the routed wires. Each such cell goes, and hold is
# repaired again where that leaves it short, with setup in view.
proc hold_cells_on_late_paths {} {
  set cells [dict create]
  foreach mode {func shift} {
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -sort_by_slack -scenes ${mode}_ss_100C_1v60] {
      foreach point [get_property $path points] {
        set inst_name [get_full_name [[get_property $point pin] instance]]
        if {[string match hold* $inst_name]} {
          dict set cells $inst_name 1
        }
      }
    }
  }
  return [dict keys $cells]
}

# nets over a slew, capacitance or fanout limit at any mode and corner
proc electrical_nets {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  }
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      set pin_object [get_pins -quiet $pin]
      if {[llength $pin_object] != 1} {
        error "closure: no pin $pin of the electrical report"
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin_object]]
      dict set nets [$net getName] $net
    }
  }
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  if {$count > 0 && [dict size $nets] == 0} {
    error "closure: $count limit violations, and none read from the report"
  }
  return $nets
}

proc route_again {round} {
  global_route -end_incremental
  detailed_route -output_drc $::results/6_1_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met5
  if {[check_antennas -report_file $::results/6_1_antenna.rpt] > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $::results/6_1_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met5
    check_antennas -report_file $::results/6_1_antenna.rpt
  }
  utl::report "closure: round $round, [mend_wiring] wiring faults after mending"
}

# Each round times the routed wires as the sign-off does. A round with a
# setup or hold miss repairs slew and capacitance (an antenna diode on a weak
# driver's net broke the 1.5 ns slew limit at the slow corner), then setup
# with the logic free to be rebuilt, then hold with a small margin, so that
# hold cells go only where the fast corner misses. The nets of every changed
# cell are routed again, and the rings that an incremental route can leave
# in li1 are opened before the wiring is checked.
#
# An incremental route of many nets can send a few of them far round the
# macros, and the repair buffers such a net by the straight distance, so it
# only adds buffers at the ends of the detour. A round whose only misses are
# slew, capacitance or fanout limits therefore routes each of those nets
# again alone. A net that still breaks a limit is then repaired and routed
# again with the nets of the changed cells, since the repair leaves alone a
# net whose straight distance it can drive. The last round only reads the
# result.
# The root of each fanout tree (flow/trees.tcl) stands at the middle of its
# four trunks, each at the centre of a quarter of the die, and drives them
# over one net of about 3 mm. The sign-off's timer read 1.13 to 1.51 ns of
# slew at the trunks at the slow corner (run 71, against 1.5 ns), where the
# layout tool's timer reads under 0.5 ns, so no round below would see them.
# Each trunk is reached over buf_16 repeaters about 300 um apart, placed and
# routed here on the routed database; the placement before stays as it was.
proc repeat_trunks {} {
  foreach root [[ord::get_db_block] getInsts] {
    if {![string match fanout_tree_*_root_0 [$root getName]]} continue
    set trunks {}
    foreach load [[[$root findITerm X] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend trunks [$load getInst]
      }
    }
    # the tree's cells and upper nets are held against repair, so the hold
    # is lifted while the trunks' inputs are rewired, and the repeaters and
    # their nets are held too
    set root_net [[$root findITerm X] getNet]
    $root_net setDoNotTouch 0
    foreach trunk $trunks {
      $trunk setDoNotTouch 0
      buffer_run [$root findITerm X] $trunk [$trunk getName]
      $trunk setDoNotTouch 1
    }
    $root_net setDoNotTouch 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fanout_tree_*_trunk_*_run_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
remove_fillers
set before [cell_states]
global_route -start_incremental
repeat_trunks
detailed_placement
set changed [changed_nets $before {}]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "closure: trunk repeaters placed, [llength $changed] nets routed again"
route_again 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

set rounds 6
set routed_alone [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  write_def $results/6_1_routed.def
  read_extracted 6_1_routed
  report_scenes 6_1_round$round
  set setup_slack [tcl::mathfunc::min [worst_slack -max -scene func_ss_100C_1v60] [worst_slack -max -scene shift_ss_100C_1v60]]
  set hold_slack [tcl::mathfunc::min [worst_slack -min -scene func_ff_n40C_1v95] [worst_slack -min -scene shift_ff_n40C_1v95]]
  set electrical [electrical_nets]
  utl::report "closure: round $round, [dict size $electrical] nets over a slew, capacitance or fanout limit[expr {[dict size $electrical] ? ": [join [lrange [dict keys $electrical] 0 9] {, }]" : ""}]"
  set timing_met [expr {$setup_slack >= 0 && $hold_slack >= 0}]
  if {$round > 1 && $timing_met && [dict size $electrical] == 0} {
    utl::report "closure: round $round not needed, setup $setup_slack hold $hold_slack"
    break
  }
  if {$round == $rounds} {
    utl::report "closure: misses left after [expr {$rounds - 1}] rounds, setup $setup_slack hold $hold_slack, [dict size $electrical] nets over a limit"
    break
  }
  remove_fillers

  if {$round > 1 && $timing_met} {
    set alone [dict filter $electrical script {name net} {expr {![dict exists $routed_alone $name]}}]
    global_route -start_incremental
    if {[dict size $alone] > 0} {
      dict for {name net} $alone {
        dict set routed_alone $name 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      utl::report "closure: round $round, [dict size $alone] nets over a limit routed again alone"
    } else {
      set before [cell_states]
      repair_design_with_test_nets -slew_margin 10 -cap_margin 10
      detailed_placement
      set changed [changed_nets $before [dict keys $electrical]]
      foreach net $changed {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      utl::report "closure: round $round, limits repaired, [llength $changed] nets routed again"
    }
    route_again $round
  } else {
    set hold_cells [hold_cells_on_late_paths]
    set touched {}
    foreach name $hold_cells {
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend touched [[$iterm getNet] getName]
        }
      }
    }
    set before [cell_states]
    if {[llength $hold_cells] > 0} {
      remove_buffers {*}$hold_cells
    }
    utl::report "closure: round $round, [llength $hold_cells] hold cells taken off paths that miss setup"

    # Nets over a limit are first routed again alone: their limits are mostly
    # detours, which the repair of limits, reading the extracted wires,
    # buffered into ever longer chains (19 buffers on one path of the peak
    # search). A net that still breaks a limit after that is repaired.
    set alone [dict filter $electrical script {name net} {expr {![dict exists $routed_alone $name]}}]
    global_route -start_incremental
    if {[dict size $alone] > 0} {
      dict for {name net} $alone {
        dict set routed_alone $name 1
        lappend touched $name
      }
      utl::report "closure: round $round, [dict size $alone] nets over a limit routed again alone"
    } else {
      repair_design_with_test_nets -slew_margin 10 -cap_margin 10
    }
    repair_timing -setup -setup_margin 0.03
    repair_timing -hold -hold_margin 0.02
    detailed_placement
    set changed [changed_nets $before $touched]
    foreach net $changed {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::report "closure: round $round, [llength $changed] nets routed again"
    route_again $round
  }

  # fill cells carry only the rails
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  global_connect
}

check_placement
save_stage 6_final
write_verilog $results/6_final.v

# timing as the sign-off reads it
read_extracted 6_final
report_scenes 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $results/6_final_electrical.rpt
utl::report "6_final  [dict size [electrical_nets]] nets over a slew, capacitance or fanout limit"
report_checks -path_delay max -scenes func_ss_100C_1v60 -group_path_count 5 -fields {slew cap fanout} -digits 3 > $results/6_final_setup.rpt
report_checks -path_delay min -scenes func_ff_n40C_1v95 -group_path_count 5 -fields {slew cap fanout} -digits 3 > $results/6_final_hold.rpt
report_design_area > $results/6_final_area.rpt

source flow/setup.tcl

set results $::env(RESULTS)
set start_def [file rootname $::env(START_DB)].def
set net_list $results/eco_metal_nets.txt
set patched_def $results/eco_metal_patched.def
set spliced_def $results/eco_metal_spliced.def
set step [expr {[info exists ::env(METAL_STEP)] ? $::env(METAL_STEP) : "edit"}]

# The route is tried in up to three ways, each in a session of its own read
# from the patched DEF, and the first that ends with no router marker,
# wiring fault or antenna violation, and whose spliced result meets the
# timing goals, is the result. A held net's wiring is turned into special
# wiring there, which the router cannot move (dont_touch does not hold a
# net's wires), and the free nets' wiring is spliced into the patched DEF.
# held: only the edited nets are routed. near: signal nets with wire within
# NEAR_UM of a rewired cell and none on met4 or met5 are free as well. free:
# every signal net is free. The clock nets are held in every way, since a
# metal-only change has no cell to repair hold with.
#
# The edited nets keep their wiring, trimmed: the wire that served a pin
# which the patch took off the net goes, back to where the rest still joins
# kept pins (scripts/trim_wires.py), and the router routes only the new pins
# to what is left. The trim is applied in each session between the start
# and the end of an incremental global route, so that the detailed route
# goes on from the kept wire.
set attempts [expr {[info exists ::env(METAL_WAYS)] ? $::env(METAL_WAYS) : {held near free}}]
set near_um 10
set goal_setup 0.087

# No router call has a time limit, since the router acts on a limit before
# it trips it and a limited route can differ from run to run. Each session
# has a deadline instead (METAL_OPTIONS), and a session that reaches it is
# a stage error, never a result: 3 h, against 20 to 57 min measured for a
# way's session in runs 32 and 33.
set session_seconds [expr {[info exists ::env(METAL_SESSION_SECONDS)] ? $::env(METAL_SESSION_SECONDS) : 10800}]

proc run_session {step args} {
  set log $::results/eco_metal_$step.log
  set begin [clock milliseconds]
  if {[catch {exec env METAL_STEP=$step {*}$args [info nameofexecutable] -exit [info script] >& $log}]} {
    puts [exec tail -20 $log]
    error "metal: the $step session failed, see $log"
  }
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if {[string match metal:* $line]} {
      puts $line
    }
  }
  close $file
  set seconds [expr {([clock milliseconds] - $begin) / 1000.0}]
  utl::report [format "metal: %s session %.1f s" $step $seconds]
  return $seconds
}

# db names keep the brackets of a flattened name escaped
proc db_name {name} {
  return [string map [list {[} {\[} {]} {\]}] $name]
}

proc signal_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "metal: $name is no signal net"
  }
  return $net
}

proc find_pin {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "metal: no pin $inst_name/$pin"
  }
  return [$inst findITerm $pin]
}

# connections only: no cell is added, removed, moved or resized. A net that
# the edits leave with no pin goes, wiring and all.
proc apply_edits {} {
  upvar #0 block block changed changed touched_cells touched_cells
  set changed [dict create]
  set touched_cells [dict create]
  set inputs [dict create]
  set edits [open $::env(METAL_EDITS)]
  while {[gets $edits line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    if {[llength $words] == 0 || [string match #* [lindex $words 0]]} continue
    switch -- [join [list [lindex $words 0] [llength $words]]] {
      "net 2" {
        if {[$block findNet [db_name [lindex $words 1]]] ne "NULL"} {
          error "metal: net [lindex $words 1] exists"
        }
        set net [odb::dbNet_create $block [db_name [lindex $words 1]]]
        dict set changed [$net getName] 1
      }
      "disconnect 3" {
        lassign $words - inst_name pin
        set iterm [find_pin $inst_name $pin]
        if {[$iterm getNet] eq "NULL"} {
          error "metal: $inst_name/$pin is not connected"
        }
        set net [signal_net [[$iterm getNet] getName]]
        dict set touched_cells $inst_name 1
        $iterm disconnect
        dict set changed [$net getName] 1
        if {[$iterm isInputSignal]} {
          dict set inputs "$inst_name/$pin" $iterm
        }
      }
      "connect 4" {
        lassign $words - inst_name pin net_name
        set iterm [find_pin $inst_name $pin]
        if {[$iterm getNet] ne "NULL"} {
          error "metal: $inst_name/$pin is connected to [[$iterm getNet] getName], disconnect it first"
        }
        set net [signal_net $net_name]
        dict set touched_cells $inst_name 1
        $iterm connect $net
        dict set changed [$net getName] 1
      }
      default {
        error "metal: unknown edit: $line"
      }
    }
  }
  close $edits

  # no input left open, and one driver on each changed net
  dict for {name iterm} $inputs {
    if {[$iterm getNet] eq "NULL"} {
      error "metal: input $name is left open"
    }
  }
  set emptied {}
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      lappend emptied $name
      continue
    }
    set drivers [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    if {$drivers != 1} {
      error "metal: net $name has $drivers drivers"
    }
  }
  foreach name $emptied {
    dict unset changed $name
    odb::dbNet_destroy [$block findNet $name]
  }
  return $emptied
}

# the pins of each net that the edits touch, before any edit, by net name
proc snapshot_edit_nets {} {
  set block [ord::get_db_block]
  set names [dict create]
  set edits [open $::env(METAL_EDITS)]
  while {[gets $edits line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    switch -- [join [list [lindex $words 0] [llength $words]]] {
      "disconnect 3" {
        set net [[find_pin [lindex $words 1] [lindex $words 2]] getNet]
        if {$net ne "NULL"} {
          dict set names [$net getName] 1
        }
      }
      "connect 4" {
        set net [$block findNet [db_name [lindex $words 3]]]
        if {$net ne "NULL"} {
          dict set names [$net getName] 1
        }
      }
    }
  }
  close $edits
  set before [dict create]
  foreach name [dict keys $names] {
    dict set before $name [net_pins [$block findNet $name]]
  }
  return $before
}

# a net's pins as INST/PIN, with the ports as PIN
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return $pins
}

# Each pin of each changed net, before or after the edits, with its role
# (kept, removed or new) and its shapes, for the trim of the wiring.
proc write_edit_pins {before path} {
  upvar #0 changed changed
  set block [ord::get_db_block]
  set file [open $path w]
  puts $file "# pin NET ROLE INST/PIN LAYER X1 Y1 X2 Y2, written by flow/eco_metal.tcl"
  foreach name [lsort [dict keys $changed]] {
    set after [net_pins [$block findNet $name]]
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    foreach pin [lsort -unique [concat $old $after]] {
      set role [expr {$pin ni $after ? "removed" : ($pin in $old ? "kept" : "new")}]
      set boxes {}
      if {[string first / $pin] >= 0} {
        set iterm [find_pin [file dirname $pin] [file tail $pin]]
        foreach geometry [$iterm getGeometries] {
          lassign $geometry layer rect
          lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      } else {
        foreach bpin [[$block findBTerm $pin] getBPins] {
          foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      if {[llength $boxes] == 0} {
        error "metal: pin $pin of $name has no shape"
      }
      foreach box $boxes {
        puts $file "pin $name $role $pin [join $box]"
      }
    }
  }
  close $file
}

# The route check's figures of a build folder, by name; the check is run
# there first if its figures are missing.
proc route_figures {folder level} {
  if {![file exists $folder/route_checks.txt]} {
    file delete -force $folder/route_checks
    catch {exec make check-route BUILD=$folder ROUTE_LEVEL=$level -o $folder/6_final.odb -o $::env(KIT_DIR)/inputs.hash \
      >& $folder/route_checks.log}
  }
  set figures [dict create]
  if {[file exists $folder/route_checks.txt]} {
    set file [open $folder/route_checks.txt]
    foreach line [split [read $file] "\n"] {
      if {[llength $line] == 2} {
        dict set figures {*}$line
      }
    }
    close $file
  }
  return $figures
}

# The spliced layout of a way, timed as the route check times it (extracted
# at both extremes of the RC rules, each mode at ss and ff, slew and load
# limits): 1 and a line of figures if setup at ss holds the goal, hold at ff
# is at or above zero, and the slew and capacitance violations that the
# route check's timer reads are no more than on revision B (the sign-off's
# electrical item judges those limits; see scripts/check_route.py).
proc way_timing {} {
  file delete -force $::results/route_checks $::results/route_checks.txt
  set figures [route_figures $::results etrk-revc]
  set base [route_figures [file dirname $::env(START_DB)] etrk-eco]
  set needed {}
  foreach mode {func shift} {
    lappend needed slack_setup_${mode}_ss_100C_1v60 slack_hold_${mode}_ff_n40C_1v95
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
      lappend needed slew_violations_${mode}_$corner capacitance_violations_${mode}_$corner
    }
  }
  foreach name $needed {
    if {![dict exists $figures $name]} {
      return [list 0 "no figure $name, see $::results/route_checks.log"]
    }
    if {[string match *violations* $name] && ![dict exists $base $name]} {
      return [list 0 "no figure $name of revision B"]
    }
  }
  set setup [expr {min([dict get $figures slack_setup_func_ss_100C_1v60], [dict get $figures slack_setup_shift_ss_100C_1v60])}]
  set hold [expr {min([dict get $figures slack_hold_func_ff_n40C_1v95], [dict get $figures slack_hold_shift_ff_n40C_1v95])}]
  set new_limits 0
  set counts {}
  foreach mode {func shift} {
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
      foreach kind {slew capacitance} {
        set name ${kind}_violations_${mode}_$corner
        if {[dict get $figures $name] > [dict get $base $name]} {
          incr new_limits
        }
      }
      lappend counts "$mode $corner [dict get $figures slew_violations_${mode}_$corner]/[dict get $figures capacitance_violations_${mode}_$corner]"
    }
  }
  set ok [expr {$setup >= $::goal_setup && $hold >= 0 && $new_limits == 0}]
  return [list $ok [format "setup %.3f ns at ss (goal %.3f), hold %.3f ns at ff, slew/capacitance violations %s (%d above revision B's): %s" \
    $setup $::goal_setup $hold [join $counts {, }] $new_limits [expr {$ok ? "met" : "missed"}]]]
}

# the cells that the edits rewire, read from the edits alone
proc edited_cells {} {
  set cells [dict create]
  set edits [open $::env(METAL_EDITS)]
  while {[gets $edits line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] in {connect disconnect}} {
      dict set cells [lindex $words 1] 1
    }
  }
  close $edits
  return [dict keys $cells]
}

# setup slack at ss (both modes) of each connected signal pin of the cells
proc pin_slacks {cells} {
  set slacks [dict create]
  foreach name $cells {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "metal: no cell $name"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] != 1} {
        error "metal: no timing pin for $name/[[$iterm getMTerm] getName]"
      }
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} continue
      dict set slacks "$name/[[$iterm getMTerm] getName]" $slack
    }
  }
  return $slacks
}

proc design_setup {} {
  return [tcl::mathfunc::min [worst_slack -max -scene func_ss_100C_1v60] [worst_slack -max -scene shift_ss_100C_1v60]]
}

switch $step {
  edit {
    set start_time [clock milliseconds]
    if {![file exists $start_def]} {
      error "metal: no $start_def beside the start database"
    }
    source flow/corners.tcl
    set ::clock_tree_built 1
    read_netlist
    read_modes
    source $::env(METAL_OPTIONS)
    set block [ord::get_db_block]

    # The edits are timed at ss before any route. Each rewired pin's slack
    # on the base's extracted wires moves by what the placement estimate of
    # every net says the edits cost it; a pin that was not timed before, such
    # as a spare's, takes its estimate less the estimate's bias on the base,
    # the difference between the base's estimated and extracted worst slack.
    # The worst such figure must hold the goal.
    set cells [edited_cells]
    foreach mode {func shift} {
      read_spef -corner ${mode}_ss_100C_1v60 $::env(BASE_SPEF_MAX)
    }
    read_modes_again
    set extracted_design [design_setup]
    set extracted [pin_slacks $cells]
    estimate_parasitics -placement
    set estimated_design [design_setup]
    set before [pin_slacks $cells]
    set touched_cells [dict create]
    set pins_before [snapshot_edit_nets]
    set emptied [apply_edits]
    estimate_parasitics -placement
    set after_design [design_setup]
    set after [pin_slacks [dict keys $touched_cells]]
    set bias [expr {$estimated_design - $extracted_design}]
    set file [open $results/eco_metal_timing.txt w]
    puts $file [format "base worst setup at ss: extracted %.3f ns, estimated %.3f ns; edited, estimated %.3f ns" \
      $extracted_design $estimated_design $after_design]
    puts $file [format "%-40s %9s %9s %9s %9s" pin extracted estimated edited expected]
    set expected_worst 1e30
    set worst_pin ""
    foreach pin [lsort [dict keys $after]] {
      set edited [dict get $after $pin]
      if {[dict exists $before $pin] && [dict exists $extracted $pin]} {
        set expected [expr {[dict get $extracted $pin] + $edited - [dict get $before $pin]}]
        puts $file [format "%-40s %9.3f %9.3f %9.3f %9.3f" $pin [dict get $extracted $pin] [dict get $before $pin] $edited $expected]
      } else {
        set expected [expr {$edited - $bias}]
        puts $file [format "%-40s %9s %9s %9.3f %9.3f" $pin - - $edited $expected]
      }
      if {$expected < $expected_worst} {
        set expected_worst $expected
        set worst_pin $pin
      }
    }
    if {$worst_pin eq ""} {
      error "metal: no timed pin on the rewired cells"
    }
    puts $file [format "worst expected setup at ss: %.3f ns at %s (goal %.3f)" $expected_worst $worst_pin $goal_setup]
    close $file
    utl::report [format "metal: expected setup at ss after the edits %.3f ns at %s, goal %.3f" $expected_worst $worst_pin $goal_setup]
    if {$expected_worst < $goal_setup} {
      puts [exec cat $results/eco_metal_timing.txt]
      error "metal: the edits would leave setup at ss below $goal_setup ns; bind other spares"
    }
    utl::report "metal: [dict size $changed] nets changed, [llength $emptied] emptied, [dict size $touched_cells] cells rewired"
    set file [open $net_list w]
    puts $file [join [lsort [dict keys $changed]] "\n"]
    close $file
    set file [open $results/eco_metal_cells.txt w]
    puts $file [join [lsort [dict keys $touched_cells]] "\n"]
    close $file
    # The patched DEF keeps the edited nets' wiring from before the edits;
    # each routing session trims it as the trim file says.
    write_edit_pins $pins_before $results/eco_metal_pins.txt
    write_def $patched_def
    exec python3 scripts/trim_wires.py trim --def $patched_def --pins $results/eco_metal_pins.txt --nets $net_list \
      --out $results/eco_metal_trim.txt --report $results/eco_metal_trim.rpt
    exec python3 scripts/trim_wires.py check --def $patched_def --pins $results/eco_metal_pins.txt --trim $results/eco_metal_trim.txt
    puts [exec cat $results/eco_metal_trim.rpt]

    set result ""
    set best ""
    set ranks [dict create]
    set record [open $results/eco_metal_attempts.txt w]
    puts $record "trim: [exec grep -c { trimmed$} $results/eco_metal_trim.txt] nets trimmed; see eco_metal_trim.rpt"
    foreach attempt $attempts {
      set seconds [run_session route METAL_ATTEMPT=$attempt]
      set file [open $results/eco_metal_${attempt}_markers.txt]
      lassign [string trim [read $file]] markers faults antennas held free
      close $file
      set file [open $results/eco_metal_${attempt}_rounds.txt]
      set rounds [split [string trim [read $file]] "\n"]
      close $file
      file rename -force $results/eco_metal_route.log $results/eco_metal_route_$attempt.log
      if {$markers < 0} {
        puts $record [format "%-5s %s, nets held %6d, nets free %5d, %.0f s" $attempt [lindex $rounds 0] $held $free $seconds]
        utl::report "metal: $attempt [lindex $rounds 0]"
        continue
      }
      puts $record [format "%-5s markers %5d, wiring faults %3d, antenna violations %3d, nets held %6d, nets free %5d, %.0f s" \
        $attempt $markers $faults $antennas $held $free $seconds]
      foreach line [split [string trim [exec cat $results/eco_metal_access_$attempt.txt]] "\n"] {
        puts $record "      access: $line"
      }
      foreach line [router_iterations $results/eco_metal_route_$attempt.log] {
        puts $record "      $line"
      }
      foreach line $rounds {
        puts $record "      $line"
      }
      file rename -force $results/eco_metal_route_drc.rpt $results/eco_metal_route_drc_$attempt.rpt
      # the markers left, by rule, layer and the nets involved
      if {$markers > 0} {
        foreach line [split [exec python3 scripts/classify_markers.py $results/eco_metal_route_drc_$attempt.rpt \
          --changed $results/eco_metal_${attempt}_nets.txt --examples 3] "\n"] {
          puts $record "      $line"
        }
      }
      utl::report "metal: $attempt route left $markers markers, $faults wiring faults and $antennas antenna violations with $free nets free"
      # the fallback, should no way close: no wiring fault, then the fewest
      # markers, then the fewest antenna violations
      dict set ranks $attempt [list $markers $antennas $faults]
      if {$faults == 0} {
        if {$best eq "" || $markers < [lindex [dict get $ranks $best] 0] || \
          ($markers == [lindex [dict get $ranks $best] 0] && $antennas < [lindex [dict get $ranks $best] 1])} {
          set best $attempt
        }
      }
      if {$markers == 0 && $faults == 0 && $antennas == 0} {
        exec python3 scripts/splice_def.py splice --patched $patched_def --routed $results/eco_metal_$attempt.def \
          --nets $results/eco_metal_${attempt}_nets.txt --out $spliced_def
        run_session final METAL_ATTEMPT=$attempt
        lassign [way_timing] timed timing_line
        puts $record "      timing of the spliced layout: $timing_line"
        if {$timed} {
          set result $attempt
          break
        }
      }
    }
    if {$result eq "" && $best ne ""} {
      puts $record "no way closed: revision C's layout is the $best way's, which has no wiring fault and the fewest markers, then antenna violations"
      utl::report "metal: no way closed; the layout is the $best way's, a listed miss"
      exec python3 scripts/splice_def.py splice --patched $patched_def --routed $results/eco_metal_$best.def \
        --nets $results/eco_metal_${best}_nets.txt --out $spliced_def
      run_session final METAL_ATTEMPT=$best METAL_FALLBACK=1
      lassign [way_timing] timed timing_line
      puts $record "      timing of the spliced layout: $timing_line"
      set result $best
    }
    close $record
    puts [exec cat $results/eco_metal_attempts.txt]
    if {$result eq ""} {
      error "metal: every way left a wiring fault; revision C has no layout, see $results/eco_metal_attempts.txt"
    }
    puts [exec cat $results/eco_metal_report.txt]
    utl::report [format "metal: %.1f s in all" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
  }

  route {
    # The patched DEF, with every net that this way holds turned into
    # special wiring, which the router cannot move; the free nets' wiring is
    # then spliced into the patched DEF, whose held nets keep theirs.
    set attempt $::env(METAL_ATTEMPT)
    read_def $patched_def
    source $::env(LAYOUT_OPTIONS)
    source $::env(METAL_OPTIONS)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set_routing_layers -signal met1-met5 -clock met3-met5
    set changed [dict create]
    set file [open $net_list]
    foreach name [split [string trim [read $file]] "\n"] {
      dict set changed $name 1
    }
    close $file
    set touched_cells [dict create]
    set file [open $results/eco_metal_cells.txt]
    foreach name [split [string trim [read $file]] "\n"] {
      dict set touched_cells $name 1
    }
    close $file

    # the nets that this way frees besides the edited ones
    set margin [expr {round($near_um * $dbu)}]
    set boxes {}
    foreach name [dict keys $touched_cells] {
      set box [[$block findInst $name] getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    proc near_and_low {net boxes} {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        return 0
      }
      set near 0
      set shape [odb::dbShape]
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layer [expr {$via eq "NULL" ? "NULL" : [$via getTopLayer]}]
        } else {
          set layer [$shape getTechLayer]
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 3} {
          return 0
        }
        foreach box $boxes {
          lassign $box a0 b0 a1 b1
          if {[$shape xMin] < $a1 && [$shape xMax] > $a0 && [$shape yMin] < $b1 && [$shape yMax] > $b0} {
            set near 1
          }
        }
      }
      return $near
    }
    set held {}
    set freed {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
      if {[$net getSigType] eq "CLOCK"} {
        set hold 1
      } else {
        switch $attempt {
          held { set hold 1 }
          near { set hold [expr {![near_and_low $net $boxes]}] }
          free { set hold 0 }
          default { error "metal: unknown way $attempt" }
        }
      }
      if {!$hold} {
        lappend freed [$net getName]
        continue
      }
      # the net's wire segments and vias become special wires
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
          } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          }
        }
        odb::dbWire_destroy $wire
      }
      $net setSpecial
      lappend held $net
    }
    utl::report "metal: $attempt: [dict size $changed] edited nets, [llength $freed] other nets free, [llength $held] held as special wiring"
    set file [open $results/eco_metal_${attempt}_nets.txt w]
    puts $file [join [lsort [concat [dict keys $changed] $freed]] "\n"]
    close $file

    # The held nets fill gcells that were already full in the routed design,
    # so the global router sees congestion that the detailed router, which
    # works on the real shapes, does not meet. Its verdict is the final check.
    session_deadline $session_seconds
    global_route -allow_congestion -congestion_report_file $results/eco_metal_congestion_$attempt.rpt
    global_route -start_incremental
    lassign [apply_trim $results/eco_metal_trim.txt] trim_nets trim_elements
    global_route -end_incremental
    utl::report "metal: $attempt: trim applied to $trim_nets edited nets, $trim_elements elements kept"

    # Before the route, the free access points of each pin that the patch
    # connects, under the wiring that this way holds; a way other than free
    # is skipped if a pin has none.
    exec python3 scripts/access_points.py --def $patched_def --pins $results/eco_metal_pins.txt \
      --trim $results/eco_metal_trim.txt --free $results/eco_metal_${attempt}_nets.txt --way $attempt \
      --out $results/eco_metal_access_$attempt.txt
    set closed {}
    set file [open $results/eco_metal_access_$attempt.txt]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^(\S+)\s.*free\s+0$} $line -> pin]} {
        lappend closed $pin
      }
    }
    close $file
    set rounds {}
    if {[llength $closed] > 0 && $attempt ne "free"} {
      utl::report "metal: $attempt: skipped, no free access point on [join $closed {, }]"
      set file [open $results/eco_metal_${attempt}_markers.txt w]
      puts $file "-1 -1 -1 [llength $held] [llength $freed]"
      close $file
      set file [open $results/eco_metal_${attempt}_rounds.txt w]
      puts $file "skipped: no free access point on [join $closed {, }]"
      close $file
      exit 0
    }
    lassign [route_metal_nets $results/eco_metal_route_drc.rpt $results/eco_metal_trim.txt] markers faults antennas rerouted rounds
    utl::report "metal: $attempt: $markers router violations, $faults wiring faults and $antennas antenna violations left, [llength $rerouted] nets routed again for them"
    set file [open $results/eco_metal_${attempt}_markers.txt w]
    puts $file "$markers $faults $antennas [llength $held] [llength $freed]"
    close $file
    set file [open $results/eco_metal_${attempt}_rounds.txt w]
    puts $file [join $rounds "\n"]
    close $file

    # The held nets lose their special wiring again before the DEF is
    # written, since the writer refuses a special wire that is an odd number
    # of units wide both ways, as some patches are; the splice takes their
    # wiring from the patched DEF.
    foreach net $held {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
    }
    write_def $results/eco_metal_$attempt.def
  }

  final {
    set attempt $::env(METAL_ATTEMPT)
    read_def $spliced_def
    source $::env(LAYOUT_OPTIONS)
    source $::env(METAL_OPTIONS)
    set block [ord::get_db_block]
    write_db $results/6_final.odb
    write_def $results/6_final.def
    write_verilog $results/6_final.v

    lassign [check_routed_design $results/eco_metal_drc.rpt] markers faults
    set unrouted 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
      }
    }
    set figures [list router_violations $markers wiring_faults $faults \
      antenna_violations [check_antennas -report_file $results/eco_metal_antenna.rpt] unrouted_nets $unrouted]

    set report [open $results/eco_metal_report.txt w]
    puts $report "route: $attempt"
    set failed 0
    foreach {name value} $figures {
      puts $report [format "%-20s %6d  %s" $name $value [expr {$value == 0 ? "pass" : "FAIL"}]]
      if {$value != 0} {
        incr failed
      }
    }
    puts $report ""

    # Every held net byte for byte as in the start DEF; the nets that the
    # way freed beside the edited ones are listed by layer where they moved.
    if {[catch {exec python3 scripts/splice_def.py compare --start $start_def --final $results/6_final.def \
      --nets $net_list --free $results/eco_metal_${attempt}_nets.txt --report $results/eco_metal_nets.rpt} compare]} {
      incr failed
    }
    puts $report $compare
    close $report
    if {$failed > 0 && ![info exists ::env(METAL_FALLBACK)]} {
      error "metal: $failed checks failed, see $results/eco_metal_report.txt"
    }
  }

  default {
    error "metal: unknown step $step"
  }
}

source flow/setup.tcl

set results $::env(RESULTS)
set start_def [file rootname $::env(START_DB)].def
set patched_def $results/eco_metal_patched.def
set routed_def $results/eco_metal_routed.def
set spliced_def $results/eco_metal_spliced.def
set net_list $results/eco_metal_nets.txt
set step [expr {[info exists ::env(METAL_STEP)] ? $::env(METAL_STEP) : "edit"}]

# The router moves the wires of neighbours and clock trunks when it reroutes
# nets on a routed database. The changed nets are therefore routed in a
# session of their own, read from DEF, in which every other net is special
# wiring, and their wires are spliced into the patched DEF.
proc run_session {step} {
  set log $::results/eco_metal_$step.log
  set begin [clock milliseconds]
  if {[catch {exec env METAL_STEP=$step [info nameofexecutable] -exit [info script] >& $log}]} {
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
  utl::report [format "metal: %s session %.1f s" $step [expr {([clock milliseconds] - $begin) / 1000.0}]]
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

# connections only: no cell is added, removed, moved or resized
proc apply_edits {} {
  upvar #0 block block changed changed touched_cells touched_cells inputs inputs
  set changed [dict create]
  set touched_cells [dict create]
  set inputs [dict create]
  set edits [open $::env(METAL_EDITS)]
  while {[gets $edits line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    if {[llength $words] == 0 || [string match #* [lindex $words 0]]} continue
    switch -- [join [list [lindex $words 0] [llength $words]]] {
      "net 2" {
        if {[$block findNet [lindex $words 1]] ne "NULL"} {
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
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set drivers [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    if {$drivers > 1} {
      error "metal: net $name has $drivers drivers"
    }
  }
}

switch $step {
  edit {
    set start_time [clock milliseconds]
    set begin $start_time
    if {![file exists $start_def]} {
      error "metal: no $start_def beside the start database"
    }
    read_db $::env(START_DB)
    set block [ord::get_db_block]

    apply_edits

    # A spare's pins were never routed to, and the wires of neighbouring nets
    # on li1 to met2 may cover every access point. Such nets are routed
    # again with the changed ones, and are counted among them.
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {$dbu}]
    set boxes {}
    foreach name [dict keys $touched_cells] {
      set box [[$block findInst [db_name $name]] getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    proc overlaps {boxes x0 y0 x1 y1} {
      foreach box $boxes {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
          return 1
        }
      }
      return 0
    }
    set tile [expr {50 * $dbu}]
    set tiles [dict create]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      for {set i [expr {$x0 / $tile}]} {$i <= $x1 / $tile} {incr i} {
        for {set j [expr {$y0 / $tile}]} {$j <= $y1 / $tile} {incr j} {
          dict set tiles "$i $j" 1
        }
      }
    }
    proc near_tiles {bounds} {
      set i0 [expr {[$bounds xMin] / $::tile}]
      set i1 [expr {[$bounds xMax] / $::tile}]
      set j0 [expr {[$bounds yMin] / $::tile}]
      set j1 [expr {[$bounds yMax] / $::tile}]
      for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
          if {[dict exists $::tiles "$i $j"]} {
            return 1
          }
        }
      }
      return 0
    }
    set freed_nets [dict create]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} continue
      set wire [$net getWire]
      if {![near_tiles [$wire getBBox]]} continue
      set near 0
      $shapes begin $wire
      while {!$near && [$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layer [expr {$via eq "NULL" ? "NULL" : [$via getBottomLayer]}]
        } else {
          set layer [$shape getTechLayer]
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 3} continue
        set near [overlaps $boxes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      if {$near} {
        dict set freed_nets [$net getName] 1
      }
    }
    utl::report "metal: [dict size $freed_nets] neighbouring nets routed again for pin access"
    set file [open $results/eco_metal_edited.txt w]
    puts $file [join [dict keys $changed] "\n"]
    close $file
    set changed [dict merge $changed $freed_nets]

    set file [open $net_list w]
    foreach name [dict keys $changed] {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts $file $name
      utl::report "metal: changed net $name, [llength [$net getITerms]] pins"
    }
    close $file
    write_def $patched_def
    utl::report [format "metal: %d nets changed, edit %.1f s" [dict size $changed] [expr {([clock milliseconds] - $begin) / 1000.0}]]

    run_session route
    set file [open $results/eco_metal_route_markers.txt]
    set markers [string trim [read $file]]
    close $file
    if {$markers == 0} {
      set begin [clock milliseconds]
      exec python3 scripts/splice_def.py splice --patched $patched_def --routed $routed_def --nets $net_list --out $spliced_def
      utl::report [format "metal: splice %.1f s" [expr {([clock milliseconds] - $begin) / 1000.0}]]
      set ::env(METAL_FREE) 0
    } else {
      # The router could not reach every pin around the held wiring. The
      # changed nets are then routed with their neighbours free to move, and
      # the final check lists every net whose wiring changed.
      utl::report "metal: $markers router violations around the held wiring, routed again with the neighbours free"
      run_session free
      set ::env(METAL_FREE) 1
    }
    run_session final
    puts [exec cat $results/eco_metal_report.txt]
    utl::report [format "metal: %.1f s in all" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
  }

  route {
    read_def $patched_def
    source $::env(LAYOUT_OPTIONS)
    source $::env(METAL_OPTIONS)
    set block [ord::get_db_block]
    set_routing_layers -signal met1-met5 -clock met3-met5

    set changed [dict create]
    set file [open $net_list]
    foreach name [split [string trim [read $file]] "\n"] {
      dict set changed $name 1
    }
    close $file

    # every other net turns special, its wire segments and vias special wires
    set held {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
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
    utl::report "metal: [llength $held] nets held as special wiring"

    # The held nets fill gcells that were already full in the routed design,
    # so the global router sees congestion that the detailed router, which
    # works on the real shapes, does not meet. Its verdict is the final check.
    global_route -allow_congestion -congestion_report_file $results/eco_metal_congestion.rpt
    set markers [route_metal_nets $results/eco_metal_route_drc.rpt]
    utl::report "metal: $markers router violations left on the changed nets"
    set file [open $results/eco_metal_route_markers.txt w]
    puts $file $markers
    close $file

    # The held nets lose their special wiring again before the DEF is
    # written, since the writer refuses a special wire that is an odd number
    # of units wide both ways, as some patches are. The patched DEF keeps
    # their wiring as it was.
    foreach net $held {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
    }
    write_def $routed_def
  }

  free {
    read_db $::env(START_DB)
    source $::env(LAYOUT_OPTIONS)
    source $::env(METAL_OPTIONS)
    set block [ord::get_db_block]
    set_routing_layers -signal met1-met5 -clock met3-met5
    global_route -start_incremental
    apply_edits
    set file [open $results/eco_metal_edited.txt]
    foreach name [split [string trim [read $file]] "\n"] {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    close $file
    global_route -end_incremental -allow_congestion
    set markers [route_metal_nets $results/eco_metal_route_drc.rpt]
    utl::report "metal: $markers router violations left with the neighbours free"
    write_def $spliced_def
  }

  final {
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
    set failed 0
    foreach {name value} $figures {
      puts $report [format "%-20s %6d  %s" $name $value [expr {$value == 0 ? "pass" : "FAIL"}]]
      if {$value != 0} {
        incr failed
      }
    }
    puts $report ""

    # every net but the changed ones byte for byte as in the start DEF
    set moved [expr {[info exists ::env(METAL_FREE)] && $::env(METAL_FREE) ? "--moved" : ""}]
    if {[catch {exec python3 scripts/splice_def.py compare --start $start_def --final $results/6_final.def \
      --nets $net_list --report $results/eco_metal_nets.rpt {*}$moved} compare]} {
      incr failed
    }
    puts $report $compare
    close $report
    puts [exec cat $results/eco_metal_report.txt]
    if {$failed > 0} {
      error "metal: $failed checks failed, see $results/eco_metal_report.txt"
    }
  }

  default {
    error "metal: unknown step $step"
  }
}

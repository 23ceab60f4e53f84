# spare cluster contents
set spare_kinds {
  sky130_fd_sc_hd__inv_1 2
  sky130_fd_sc_hd__nand2_1 2
  sky130_fd_sc_hd__nor2_1 2
  sky130_fd_sc_hd__nand3_1 1
  sky130_fd_sc_hd__a21oi_1 1
  sky130_fd_sc_hd__o21ai_1 1
  sky130_fd_sc_hd__a22oi_1 1
  sky130_fd_sc_hd__mux2_1 1
  sky130_fd_sc_hd__xor2_1 2
  sky130_fd_sc_hd__xnor2_1 2
  sky130_fd_sc_hd__fa_1 1
  sky130_fd_sc_hd__buf_4 1
  sky130_fd_sc_hd__sdfrtp_1 2
}
set spare_tie sky130_fd_sc_hd__conb_1

# Pitch in um by unit and by region, at most the reach of a spare at ss
# (scripts/spare_reach.py). Units where late changes land get 100 um or
# less, the rest 300 um, and the lanes their reach.
set spare_unit_pitch {
  u_sequencer 100
  u_peak 100
  u_meas_queue 100
  u_regs 100
  u_lag_sum 300
  u_corr_bank 300
  u_ingest 300
  u_predictor 300
}
set spare_region_pitch {
  beside_replica 70
  host 100
  lanes_0 250
  lanes_1 250
  lanes_2 250
  lanes_3 250
}
set spare_least_registers 8

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc spare_cluster_area {} {
  set area [master_area $::spare_tie]
  foreach {name count} $::spare_kinds {
    set area [expr {$area + $count * [master_area $name]}]
  }
  return $area
}

# a box's clusters: as many each way as keep them at most a pitch apart
proc spare_grid {x0 y0 x1 y1 pitch} {
  set columns [expr {max(1, int(ceil(($x1 - $x0) / double($pitch) - 1e-6)))}]
  set rows [expr {max(1, int(ceil(($y1 - $y0) / double($pitch) - 1e-6)))}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
  return $points
}

proc spare_grid_area {x0 y0 x1 y1 pitch} {
  return [expr {[llength [spare_grid $x0 $y0 $x1 $y1 $pitch]] * [spare_cluster_area]}]
}

proc spare_unit_of {name} {
  if {[regexp {\.u_(bank|buffer|state)} $name]} {
    return ""
  }
  if {[regexp {^u_corr_bank\..*lane[a-z_]*\\?\[} $name]} {
    return lanes
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

proc inside_box {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# a scan flop's place, clock, clock net and clear net
proc spare_register {inst} {
  if {![is_scan_flop $inst]} {
    return ""
  }
  set clock [$inst findITerm CLK]
  if {[$clock getNet] eq "NULL"} {
    return ""
  }
  set clear [$inst findITerm RESET_B]
  set clear_net [expr {$clear eq "NULL" ? "NULL" : [$clear getNet]}]
  lassign [flop_location $inst] x y
  return [list $x $y [clock_source $clock] [$clock getNet] $clear_net]
}

# The clock and clear nets that most registers of a unit share. The clock
# is the unit's own root gate where it has one (u_gate_*, g_gate_*), else the
# free clock, never a storage gate that opens only for its own registers.
proc most_common {nets} {
  set counts [dict create]
  foreach net $nets {
    if {$net ne "NULL"} {
      dict incr counts $net
    }
  }
  if {[dict size $counts] == 0} {
    return "NULL"
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

proc is_root_clock {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
      return [regexp {^(u_gate_|g_gate_)} [[$iterm getInst] getName]]
    }
  }
  return 1
}

proc home_nets {registers clock} {
  set clocks {}
  set clears {}
  foreach register $registers {
    lassign $register - - register_clock clock_net clear_net
    if {$register_clock ne $clock} continue
    if {[is_root_clock $clock_net]} {
      lappend clocks $clock_net
    }
    lappend clears $clear_net
  }
  return [list [most_common $clocks] [most_common $clears]]
}

proc make_spare_cluster {index x y group clock_net clear_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$clock_net eq "NULL" || $clear_net eq "NULL"} {
    error "spares: no clock or clear net for the cluster at [expr {$x / $dbu}] [expr {$y / $dbu}]"
  }
  set scan_enable [port_net scan_en]

  set low [odb::dbNet_create $block spare_${index}_low]
  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] spare_${index}_tie]
  [$tie findITerm LO] connect $low
  set cells [list $tie]
  foreach {name count} $::spare_kinds {
    set kind [string map {sky130_fd_sc_hd__ ""} $name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $name] spare_${index}_${kind}_$copy]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        switch -- $pin {
          CLK { $iterm connect $clock_net }
          RESET_B { $iterm connect $clear_net }
          SCE { $iterm connect $scan_enable }
          SCD { }
          default { $iterm connect $low }
        }
      }
      lappend cells $inst
    }
  }

  # a compact start for the legalizer, about 20 um wide
  set left $x
  set bottom $y
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$left - $x + $width > 20 * $dbu} {
      set left $x
      set bottom [expr {$bottom + [[$inst getMaster] getHeight]}]
    }
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    set left [expr {$left + $width}]
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    if {![string match *sdfrtp* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  return [clock_gate_of [lindex $cells end]]
}

# Spare clusters after global placement, before the chains and the reset and
# scan enable trees. The regions take a grid of their own pitch. Outside them
# each unit takes a cluster at the centre of each square of its pitch that
# holds at least a few of its registers; the squares of all units start at
# the core's corner, so those of 100 and 300 um share their centres. A centre
# on a macro or its halo gives way to the middle of the unit's registers there.
proc insert_spare_clusters {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  set registers [dict create]
  set boxes {}
  foreach {name pitch} $::spare_region_pitch {
    set region [$block findRegion $name]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    foreach inst [[$block findGroup $name] getInsts] {
      set register [spare_register $inst]
      if {$register ne ""} {
        dict lappend registers $name $register
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    set unit [spare_unit_of [$inst getName]]
    if {$unit eq ""} continue
    set register [spare_register $inst]
    if {$register ne ""} {
      dict lappend registers $unit $register
    }
  }
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {20 * $dbu}]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }

  set sites {}
  foreach item $boxes {
    lassign $item name box
    set pitch [expr {[dict get $::spare_region_pitch $name] * $dbu}]
    foreach point [spare_grid {*}$box $pitch] {
      lappend sites [list {*}$point $name $name]
    }
  }

  set taken [dict create]
  foreach {unit pitch} $::spare_unit_pitch {
    if {![dict exists $registers $unit]} continue
    set pitch [expr {$pitch * $dbu}]
    set squares [dict create]
    foreach register [dict get $registers $unit] {
      lassign $register x y clock
      if {$clock ne "clk_sample"} continue
      set column [expr {int(($x - [$core xMin]) / $pitch)}]
      set row [expr {int(($y - [$core yMin]) / $pitch)}]
      dict lappend squares "$column $row" [list $x $y]
    }
    foreach key [lsort -dictionary [dict keys $squares]] {
      set points [dict get $squares $key]
      if {[llength $points] < $::spare_least_registers} continue
      lassign $key column row
      set x [expr {round([$core xMin] + ($column + 0.5) * $pitch)}]
      set y [expr {round([$core yMin] + ($row + 0.5) * $pitch)}]
      set inside 0
      foreach item $boxes {
        if {[inside_box $x $y [lindex $item 1]]} {
          set inside 1
        }
      }
      if {$inside || [dict exists $taken "$x $y"]} continue
      dict set taken "$x $y" 1
      foreach box $blocked {
        if {[inside_box $x $y $box]} {
          set sum_x 0
          set sum_y 0
          foreach point $points {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
          }
          set x [expr {$sum_x / [llength $points]}]
          set y [expr {$sum_y / [llength $points]}]
          break
        }
      }
      lappend sites [list $x $y $unit ""]
    }
  }

  set homes [dict create]
  set file [open $report w]
  set index 0
  set flops [dict create]
  foreach site $sites {
    lassign $site x y owner region
    set group [expr {$region ne "" ? [$block findGroup $region] : "NULL"}]
    set clock [expr {$region eq "host" ? "hclk" : "clk_sample"}]
    if {![dict exists $homes $owner]} {
      dict set homes $owner [home_nets [dict get $registers $owner] $clock]
    }
    lassign [dict get $homes $owner] clock_net clear_net
    set gate [make_spare_cluster $index [expr {round($x)}] [expr {round($y)}] $group $clock_net $clear_net]
    puts $file [format "%d %s %.1f %.1f %s %s %s" $index $owner [expr {$x / $dbu}] [expr {$y / $dbu}] $clock $gate [$clear_net getName]]
    dict incr flops "$owner $clock $gate" [dict get $::spare_kinds sky130_fd_sc_hd__sdfrtp_1]
    incr index
  }
  close $file

  set cells [expr {1 + [tcl::mathop::+ {*}[dict values $::spare_kinds]]}]
  utl::report [format "spares: %d clusters, %d cells, %.0f um2" $index [expr {$index * $cells}] [expr {$index * [spare_cluster_area]}]]
  dict for {key count} $flops {
    utl::report "spares: $count flops of $key"
  }
}

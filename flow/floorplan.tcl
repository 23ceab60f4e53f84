source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
read_netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set edge 20.0
set halo 20.0
set face_halo 10.0

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# units by hierarchy, with the lane groups told apart by lane number
proc unit_of {name} {
  if {[regexp {^(.*\.u_(bank|buffer|state)[^.]*)\.} $name -> wrapper]} {
    return [list wrapper $wrapper]
  }
  if {[regexp {^u_corr_bank\..*lane[a-z_]*\\?\[([0-9]+)\\?\]} $name -> lane]} {
    return [list lane $lane]
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return [list $unit]
  }
  return [list top]
}

# synthesis names only registers by hierarchy, so the logic in front of a
# register is given the register's unit, walking back from its inputs
proc assign_units {} {
  set owner [dict create]
  set queue {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [unit_of [$inst getName]]
    if {$unit eq "top" && [string index [$inst getName] 0] eq "_"} continue
    dict set owner [$inst getName] $unit
    lappend queue $inst
  }
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      set unit [dict get $owner [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          if {[dict exists $owner [$source getName]]} continue
          dict set owner [$source getName] $unit
          lappend next $source
        }
      }
    }
    set queue $next
  }
  return $owner
}

# measured standard-cell area, flops counted as their scan twins
proc add_area {table key area} {
  upvar #0 $table areas
  if {![dict exists $areas $key]} {
    dict set areas $key 0.0
  }
  dict set areas $key [expr {[dict get $areas $key] + $area}]
}
set owner [assign_units]
set unit_area [dict create]
set lane_area [dict create]
set wrapper_area [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set unit [expr {[dict exists $owner [$inst getName]] ? [dict get $owner [$inst getName]] : "top"}]
  if {[lindex $unit 0] eq "lane"} {
    add_area lane_area [lindex $unit 1] $area
  } elseif {[lindex $unit 0] eq "wrapper"} {
    add_area wrapper_area [lindex $unit 1] $area
  } else {
    add_area unit_area $unit $area
  }
}
dict for {unit area} $unit_area {
  utl::report [format "floorplan: unit %-18s %10.0f um2" $unit $area]
}
dict for {lane area} $lane_area {
  utl::report [format "floorplan: lane %-18s %10.0f um2" $lane $area]
}

proc area_of {units} {
  set sum 0.0
  foreach unit $units {
    if {[dict exists $::unit_area $unit]} {
      set sum [expr {$sum + [dict get $::unit_area $unit]}]
    }
  }
  return $sum
}

# macros by master and hierarchy: each row names its macros by unit, master
# and bank number, west to east, with the gap that follows each one. A gap
# of "east" puts the next macro at the east edge of the core.
set macro_table {
  C R0 {REP0 u_replica sky130_sram_1kbyte_1rw1r_8x1024_8 0 40}
  C R0 {REP1 u_replica sky130_sram_1kbyte_1rw1r_8x1024_8 1 40}
  C R0 {REP2 u_replica sky130_sram_1kbyte_1rw1r_8x1024_8 2 40}
  C R0 {REP3 u_replica sky130_sram_1kbyte_1rw1r_8x1024_8 3 40}
  C R0 {LS3 u_lag_sum sky130_sram_1kbyte_1rw1r_32x256_8 3 0}
  B R0 {SB0 u_sample_buffer sky130_sram_2kbyte_1rw1r_32x512_8 0 110}
  B R0 {SB1 u_sample_buffer sky130_sram_2kbyte_1rw1r_32x512_8 1 east}
  B R0 {LS2 u_lag_sum sky130_sram_1kbyte_1rw1r_32x256_8 2 0}
  A MX {ST0 u_predictor sky130_sram_2kbyte_1rw1r_32x512_8 0 40}
  A MX {ST1 u_predictor sky130_sram_2kbyte_1rw1r_32x512_8 1 40}
  A MX {LS0 u_lag_sum sky130_sram_1kbyte_1rw1r_32x256_8 0 40}
  A MX {LS1 u_lag_sum sky130_sram_1kbyte_1rw1r_32x256_8 1 0}
}

proc find_macro {unit master_name number} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set name [$inst getName]
    if {![string match "$unit.*" $name]} continue
    if {[regexp {([0-9]+)} [string range $name [string length $unit] end] -> index] && $index == $number} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master_name numbered $number in $unit"
  }
  return [lindex $found 0]
}

set macros [dict create]
set found 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr found
  }
}
foreach {row orientation entry} $macro_table {
  lassign $entry label unit master_name number gap
  set inst [find_macro $unit $master_name $number]
  set master [$inst getMaster]
  dict set macros $label [dict create inst $inst row $row orientation $orientation gap $gap \
    width [expr {[$master getWidth] / double($dbu)}] height [expr {[$master getHeight] / double($dbu)}]]
}
if {$found != [dict size $macros]} {
  error "floorplan: $found macros in the netlist, [dict size $macros] in the table"
}

proc row_height {row} {
  set height 0.0
  dict for {label macro} $::macros {
    if {[dict get $macro row] eq $row} {
      set height [expr {max($height, [dict get $macro height])}]
    }
  }
  return $height
}

proc macro_area_with_halo {} {
  set area 0.0
  dict for {label macro} $::macros {
    set area [expr {$area + ([dict get $macro width] + 2 * $::halo) * ([dict get $macro height] + 2 * $::halo)}]
  }
  return $area
}

# outline: frozen at RTL freeze, or sized for a target starting utilization
set aspect 1.4
if {[info exists ::env(TARGET_UTILIZATION)] && $::env(TARGET_UTILIZATION) ne ""} {
  set core_area [expr {$cell_area / ($::env(TARGET_UTILIZATION) / 100.0) + [macro_area_with_halo]}]
  set die_height [expr {sqrt($core_area / $aspect)}]
  set die_width [expr {$aspect * $die_height}]
} else {
  set die_width 2658.3
  set die_height 1898.6
}
set site_width 0.46
set row_pitch 2.72
set die_width [expr {round($die_width / $site_width) * $site_width}]
set die_height [expr {round($die_height / $row_pitch) * $row_pitch}]
set margin [expr {2 * $row_pitch}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list [expr {4 * $site_width}] $margin [expr {$die_width - 4 * $site_width}] [expr {$die_height - $margin}]] \
  -site unithd
source $platform/make_tracks.tcl
set_routing_layers -signal met1-met5 -clock met3-met5
utl::report [format "floorplan: die %.2f x %.2f um, standard cells %.0f um2 with scan flops" $die_width $die_height $cell_area]

# macro tops sit 0.8 um above a multiple of 6.9 um, which the router reaches cleanly
proc snap_top {bottom height direction} {
  set top [expr {$bottom + $height}]
  set lines [expr {$direction > 0 ? ceil(($top - 0.8) / 6.9) : floor(($top - 0.8) / 6.9)}]
  return [expr {round(($lines * 6.9 + 0.8 - $height) * 200) / 200.0}]
}

# row A along the south edge and row C along the north edge
set row_a_bottom [snap_top $edge [row_height A] 1]
set row_c_bottom [snap_top [expr {$die_height - $edge - [row_height C]}] [row_height C] -1]

# row B starts further east than the others, because band 1 and band 2
# trade most of their wires at their west ends
set row_start [dict create A $edge B 40.0 C $edge]
set core_left [expr {4 * $site_width}]
set core_right [expr {$die_width - 4 * $site_width}]
set core_top [expr {$die_height - $margin}]
set core_bottom $margin

# west edges of the macros, row by row
foreach row {A B C} {
  set x [dict get $row_start $row]
  dict for {label macro} $macros {
    if {[dict get $macro row] ne $row} continue
    if {$x eq "east"} {
      set x [expr {floor(($die_width - $edge - [dict get $macro width]) / $site_width) * $site_width}]
    } else {
      set x [expr {ceil($x / $site_width) * $site_width}]
    }
    dict set macros $label x $x
    if {[dict get $macro gap] eq "east"} {
      set x east
    } else {
      set x [expr {$x + [dict get $macro width] + [dict get $macro gap]}]
    }
  }
}

# east ends of the rows, for the zones
proc row_end {row} {
  set x 0.0
  dict for {label macro} $::macros {
    if {[dict get $macro row] eq $row} {
      set x [expr {max($x, [dict get $macro x] + [dict get $macro width])}]
    }
  }
  return $x
}

# the opening of row B: the widest space between two of its macros
set opening_left 0.0
set opening_right 0.0
set previous ""
dict for {label macro} $macros {
  if {[dict get $macro row] ne "B"} continue
  if {$previous ne ""} {
    set left [expr {[dict get $previous x] + [dict get $previous width] + $halo}]
    set right [expr {[dict get $macro x] - $halo}]
    if {$right - $left > $opening_right - $opening_left} {
      set opening_left $left
      set opening_right $right
    }
  }
  set previous $macro
}

# Band 2 is sized for what its regions need: the replica side at 49.5%, the
# lanes at 66.5% and the host strip at 60%, less the host strip in the north-east
# zone and the opening of row B, with one 16 um strip across it for the
# wrappers' registers. Band 1 takes the rest.
set lane_total 0.0
dict for {lane area} $lane_area {
  set lane_total [expr {$lane_total + $area}]
}
set lane_start 0.665

# The host strip along the north pins starts at 59.5% with its clusters, a
# little below the limit because a few cells of its neighbours are
# legalized into it. It is made taller until its clusters fit.
set host_width [expr {$core_right - [row_end C] - $halo}]
set host_height 20.0
set host_spares 0.0
while {1} {
  set host_height [expr {max(20.0, ([area_of u_host] + $host_spares) / (0.595 * $host_width))}]
  set clusters [spare_grid_area 0 0 $host_width $host_height [dict get $spare_region_pitch host]]
  if {$clusters <= $host_spares} break
  set host_spares $clusters
}

# Band 2 takes the spare clusters of its regions too, at each region's share
# of cluster area for its pitch; otherwise the last lane group would not fit
# below the host strip.
proc spare_share {region} {
  set pitch [dict get $::spare_region_pitch $region]
  return [expr {[spare_cluster_area] / ($pitch * $pitch)}]
}
set band_two_need [expr {[area_of {u_extend u_replica}] / (0.495 - [spare_share beside_replica]) \
  + $lane_total / ($lane_start - [spare_share lanes_0]) + [area_of u_host] / 0.6 + 16.0 * ($core_right - $core_left)}]

set band_width [expr {$core_right - $core_left}]
set row_a_top [expr {$row_a_bottom + [row_height A]}]
set between [expr {$row_c_bottom - $row_a_top - 4 * $face_halo - [row_height B]}]
set north_east [expr {($core_right - [row_end C] - $halo) * ($core_top - $row_c_bottom + $face_halo)}]
set south_east [expr {($core_right - [row_end A] - $halo) * ($row_a_top + $face_halo - $core_bottom)}]
set opening [expr {($opening_right - $opening_left) * ([row_height B] + 2 * $face_halo)}]
set free [expr {$band_width * $between + $north_east + $south_east + $opening}]
set share [expr {$cell_area / $free}]
set host_room [expr {[area_of u_host] / 0.6}]
set band_two_height [expr {($band_two_need - $host_room - $opening) / $band_width}]
set band_two_height [expr {min(max($band_two_height, 0.2 * $between), 0.8 * $between)}]
set row_b_top [expr {$row_c_bottom - 2 * $face_halo - $band_two_height}]
set row_b_bottom [snap_top [expr {$row_b_top - [row_height B]}] [row_height B] -1]
set row_b_top [expr {$row_b_bottom + [row_height B]}]
utl::report [format "floorplan: band 2 %.1f um high, band 1 %.1f um, opening of row B %.1f um wide, starting utilization %.1f%%" \
  [expr {$row_c_bottom - $row_b_top - 2 * $face_halo}] [expr {$row_b_bottom - $row_a_top - 2 * $face_halo}] \
  [expr {$opening_right - $opening_left}] [expr {100 * $share}]]

# place each row; row C hangs from its top edge
set row_bottom [dict create A $row_a_bottom B $row_b_bottom C $row_c_bottom]
dict for {label macro} $macros {
  set row [dict get $macro row]
  set inst [dict get $macro inst]
  set y [dict get $row_bottom $row]
  if {$row eq "C"} {
    set y [expr {$y + [row_height C] - [dict get $macro height]}]
  }
  place_macro -macro_name [$inst getName] -location [list [dict get $macro x] $y] -orientation [dict get $macro orientation] -exact
  $inst setPlacementStatus FIRM
  dict set macros $label y $y
}

# keep-outs: each macro's halo, which also blocks the strip to the die edge
dict for {label macro} $macros {
  set x0 [expr {max(0.0, [dict get $macro x] - $halo)}]
  set y0 [expr {[dict get $macro y] - $face_halo}]
  set x1 [expr {min($die_width, [dict get $macro x] + [dict get $macro width] + $halo)}]
  set y1 [expr {[dict get $macro y] + [dict get $macro height] + $face_halo}]
  if {$y0 < 2 * $edge} {
    set y0 0.0
  }
  if {$y1 > $die_height - 2 * $edge} {
    set y1 $die_height
  }
  odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]
}

# scan twins go in before the constraints are read, so that these name the final cells
swap_scan_flops
read_constraints

# rows are cut around the halos, and taps follow
cut_rows -halo_width_x $halo -halo_width_y $face_halo
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo -halo_width_y $face_halo

# narrow channels that the halos leave open get a soft keep-out
foreach row {A B C} {
  set previous ""
  dict for {label macro} $macros {
    if {[dict get $macro row] ne $row} continue
    if {$previous ne ""} {
      set x0 [expr {[dict get $previous x] + [dict get $previous width] + $halo}]
      set x1 [expr {[dict get $macro x] - $halo}]
      if {$x1 > $x0 && $x1 - $x0 < 120.0} {
        set y0 [expr {min([dict get $previous y], [dict get $macro y])}]
        set y1 [expr {max([dict get $previous y] + [dict get $previous height], [dict get $macro y] + [dict get $macro height])}]
        set blockage [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
        $blockage setSoft
      }
    }
    set previous $macro
  }
}

# regions
set row_c_low [expr {$row_c_bottom - $face_halo}]
set row_b_high [expr {$row_b_top + $face_halo}]
set row_b_low [expr {$row_b_bottom - $face_halo}]
set row_a_high [expr {$row_a_top + $face_halo}]
set band_two_height [expr {$row_c_low - $row_b_high}]
set north_east_left [expr {[row_end C] + $halo}]

proc make_region {name boxes members} {
  set region [odb::dbRegion_create $::block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst $members {
    $group addInst $inst
    incr count
  }
  return $count
}

proc members {test} {
  set found {}
  dict for {name unit} $::owner {
    set inst [$::block findInst $name]
    if {[[$inst getMaster] isBlock]} continue
    if {[{*}$test $unit]} {
      lappend found $inst
    }
  }
  return $found
}
proc in_units {units unit} {
  return [expr {[lindex $unit 0] in $units}]
}
proc in_lanes {first last unit} {
  return [expr {[lindex $unit 0] eq "lane" && [lindex $unit 1] >= $first && [lindex $unit 1] <= $last}]
}

# each SRAM wrapper's registers take a strip in front of the edge of the
# macro's read port (port 1 of the sample buffer, else port 0), since read
# data have only the half period after the falling edge. The strip starts at
# 35%, because the buffers that repair puts on the macro's outputs join it
# and the regions beside it are closed to them.
proc in_wrapper {prefix unit} {
  return [expr {[lindex $unit 0] eq "wrapper" && [lindex $unit 1] eq $prefix}]
}
set strip 16.0
set strips_east_end 0.0
dict for {label macro} $macros {
  set name [[dict get $macro inst] getName]
  set prefix [string range $name 0 [expr {[string last . $name] - 1}]]
  if {![dict exists $wrapper_area $prefix]} continue
  set read_port [expr {[string match *32x512* [[[dict get $macro inst] getMaster] getName]] && [dict get $macro row] eq "B" ? "dout1" : "dout0"}]
  set x0 [expr {[dict get $macro x] + [dict get $macro width]}]
  set x1 [dict get $macro x]
  foreach iterm [[dict get $macro inst] getITerms] {
    if {![string match "${read_port}*" [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
    set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
  }
  set x0 [expr {max([dict get $macro x], $x0 - 20.0)}]
  set x1 [expr {min([dict get $macro x] + [dict get $macro width], $x1 + 20.0)}]
  set depth [expr {max($strip, [dict get $wrapper_area $prefix] / (0.35 * ($x1 - $x0)))}]
  switch [dict get $macro row] {
    C {
      # a shorter macro hangs from the top edge, so its strip sits higher
      set top [expr {[dict get $macro y] - $face_halo}]
      set boxes [list [list $x0 [expr {$top - $depth}] $x1 $top]]
      if {$top - $depth < $row_c_low} {
        set strips_east_end [expr {max($strips_east_end, $x1)}]
      }
    }
    B {
      if {[string match *32x512* [[[dict get $macro inst] getMaster] getName]]} {
        set boxes [list [list $x0 $row_b_high $x1 [expr {$row_b_high + $depth}]]]
      } else {
        set boxes [list [list $x0 [expr {$row_b_low - $depth}] $x1 $row_b_low]]
      }
    }
    A { set boxes [list [list $x0 $row_a_high $x1 [expr {$row_a_high + $depth}]]] }
  }
  set strip [expr {max($strip, $depth)}]
  make_region wrapper_$label $boxes [members [list in_wrapper $prefix]]
}
set row_c_low [expr {$row_c_low - $strip}]
set row_b_high [expr {$row_b_high + $strip}]
set band_two_height [expr {$row_c_low - $row_b_high}]

# the extension correlator and the replica control beside the replica banks
# start at 49.5% with their spare clusters, within the 50% that the change in
# that region needs
set beside_replica_units {u_extend u_replica}
set beside_replica_width [expr {[area_of $beside_replica_units] / (0.495 * $band_two_height)}]
for {set round 0} {$round < 4} {incr round} {
  set beside_replica_spares [spare_grid_area 0 0 $beside_replica_width $band_two_height [dict get $spare_region_pitch beside_replica]]
  set beside_replica_width [expr {([area_of $beside_replica_units] + $beside_replica_spares) / (0.495 * $band_two_height)}]
}
set beside_replica_right [expr {$core_left + $beside_replica_width}]
make_region beside_replica [list [list $core_left $row_b_high $beside_replica_right $row_c_low]] \
  [members [list in_units $beside_replica_units]]

# the host interface takes a strip along the north pins
set host_bottom [expr {$core_top - $host_height}]
make_region host [list [list $north_east_left $host_bottom $core_right $core_top]] [members [list in_units u_host]]

# Lane groups in chain order, each starting at 66.5%, fill the band from the
# replica side east to the end of row B's opening, then the opening from its
# top down, then the rest of the band and the north-east zone below the host
# strip. What is left stays open for the bank's common registers, the tree
# and repair buffers, which no region takes.
set band_two_floor [expr {$row_b_top + $face_halo}]
set band_two_ceiling [expr {$row_c_bottom - $face_halo}]
proc band_slots {from to} {
  set cuts [lsort -real -unique [list $from $to $::opening_left $::opening_right $::strips_east_end]]
  set pieces {}
  foreach a [lrange $cuts 0 end-1] b [lrange $cuts 1 end] {
    if {$a < $from || $b > $to || $b - $a < 1.0} continue
    set bottom [expr {$b <= $::opening_left ? $::row_b_high : $::band_two_floor}]
    set top [expr {$a >= $::strips_east_end ? $::band_two_ceiling : $::row_c_low}]
    lappend pieces [list $a $bottom $b $top x]
  }
  return $pieces
}
set slots [concat [band_slots $beside_replica_right $opening_right] \
  [list [list $opening_left [expr {$row_b_bottom - $face_halo}] $opening_right $band_two_floor y]] \
  [band_slots $opening_right $core_right] \
  [list [list $north_east_left $band_two_ceiling $core_right $host_bottom y]]]
# Each group is sized for its lanes and its spare clusters at 66.5%. The
# clusters depend on the boxes, so the boxes are laid out again with the
# clusters of the last layout until they stay the same.
proc lane_boxes {spares} {
  set slot 0
  set used 0.0
  set lanes [llength [dict keys $::lane_area]]
  set layout [dict create]
  for {set group 0} {$group < 4 && $lanes > 0} {incr group} {
    set first [expr {$group * $lanes / 4}]
    set last [expr {($group + 1) * $lanes / 4 - 1}]
    set need [expr {[dict get $spares $group] / $::lane_start}]
    for {set lane $first} {$lane <= $last} {incr lane} {
      set need [expr {$need + [dict get $::lane_area $lane] / $::lane_start}]
    }
    set boxes {}
    while {$need > 1.0} {
      lassign [lindex $::slots $slot] x0 y0 x1 y1 direction
      set across [expr {$direction eq "x" ? $y1 - $y0 : $x1 - $x0}]
      set length [expr {$direction eq "x" ? $x1 - $x0 : $y1 - $y0}]
      set take [expr {min($need / $across, $length - $used)}]
      if {$slot == [llength $::slots] - 1} {
        set take [expr {$need / $across}]
      }
      if {$direction eq "x"} {
        lappend boxes [list [expr {$x0 + $used}] $y0 [expr {$x0 + $used + $take}] $y1]
      } else {
        if {$y1 - $used - $take < $y0 - 0.5} {
          error "floorplan: lanes $first to $last need [format %.0f [expr {($y0 - $y1 + $used + $take) * $across}]] um2 more than the last slot holds"
        }
        lappend boxes [list $x0 [expr {max($y0, $y1 - $used - $take)}] $x1 [expr {$y1 - $used}]]
      }
      set need [expr {$need - $take * $across}]
      set used [expr {$used + $take}]
      if {$used >= $length - 1.0 && $slot < [llength $::slots] - 1} {
        incr slot
        set used 0.0
      }
    }
    dict set layout $group [list $first $last $boxes]
  }
  return $layout
}

proc lane_spares {layout} {
  set spares [dict create]
  dict for {group item} $layout {
    set area 0.0
    foreach box [lindex $item 2] {
      set area [expr {$area + [spare_grid_area {*}$box [dict get $::spare_region_pitch lanes_$group]]}]
    }
    dict set spares $group $area
  }
  return $spares
}

set lane_groups [lane_boxes [dict create 0 0.0 1 0.0 2 0.0 3 0.0]]
for {set round 0} {$round < 4} {incr round} {
  set lane_groups [lane_boxes [lane_spares $lane_groups]]
}
dict for {group item} $lane_groups {
  lassign $item first last boxes
  make_region lanes_$group $boxes [members [list in_lanes $first $last]]
  foreach box $boxes {
    utl::report [format "floorplan: lanes %d to %d in %.0f %.0f %.0f %.0f" $first $last {*}$box]
  }
}

# pins: samples and descriptors west, measurements east, host and test north, none south
proc ports {patterns} {
  set names {}
  foreach port [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        lappend names [$port getName]
        break
      }
    }
  }
  return $names
}
set west_pins [ports {clk_sample rst_sample_n s_axis_* desc_*}]
set east_pins [ports {meas_*}]
set north_pins [ports {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata* hrdata* hreadyout hresp scan_* test_mode}]
set_io_pin_constraint -pin_names $west_pins -region left:[format %.2f-%.2f $row_a_top [expr {$row_b_bottom}]]
set_io_pin_constraint -pin_names $east_pins -region right:[format %.2f-%.2f $core_bottom $row_b_bottom]
set_io_pin_constraint -pin_names $north_pins -region top:[format %.2f-%.2f $north_east_left $core_right]
place_pins -hor_layers met3 -ver_layers met2 -exclude bottom:* -corner_avoidance 30

source flow/pdn.tcl
save_stage 2_floorplan

# settings that the floorplan check reads
set settings [open $::env(RESULTS)/2_floorplan.settings w]
puts $settings "routing_layers met1 met5"
puts $settings "edge_um $edge"
puts $settings "halo_um $halo"
puts $settings "face_halo_um $face_halo"
puts $settings "synth_cell_area_um2 $cell_area"
dict for {label macro} $macros {
  puts $settings "macro $label [dict get $macro row] [[dict get $macro inst] getName]"
}
puts $settings [format "opening %.3f %.3f %.3f %.3f" $opening_left [expr {$row_b_bottom - $face_halo}] $opening_right [expr {$row_b_top + $face_halo}]]
foreach name {beside_replica host lanes_0 lanes_1 lanes_2 lanes_3} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} continue
  foreach box [$region getBoundaries] {
    puts $settings [format "region %s %.3f %.3f %.3f %.3f" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $settings

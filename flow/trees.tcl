proc tile_of {x y x0 y0 width height columns rows} {
  set column [expr {min($columns - 1, max(0, int(($x - $x0) * $columns / $width)))}]
  set row [expr {min($rows - 1, max(0, int(($y - $y0) * $rows / $height)))}]
  return [list $column $row]
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# one level of the tree: the loads in each tile get a buffer at their centroid
proc buffer_level {net loads master columns rows prefix} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set groups [dict create]
  foreach load $loads {
    lassign [pin_location $load] x y
    dict lappend groups [tile_of $x $y [$core xMin] [$core yMin] [$core dx] [$core dy] $columns $rows] $load
  }
  set inputs {}
  set index 0
  dict for {tile members} $groups {
    set sum_x 0
    set sum_y 0
    foreach load $members {
      lassign [pin_location $load] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set name "${prefix}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    foreach load $members {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm X] connect $output
    set input [$buffer findITerm A]
    $input connect $net
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    lappend inputs $input
    incr index
  }
  return $inputs
}

# flops that drive a cell's inputs directly, and the flops before them, up to a depth
proc flops_feeding {inst depth} {
  set found {}
  if {$depth == 0} {
    return $found
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B}} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || ![is_flop [$driver getInst]]} continue
    lappend found [$driver getInst]
    set found [concat $found [flops_feeding [$driver getInst] [expr {$depth - 1}]]]
  }
  return $found
}

# a cell beside the pin that drives one of its inputs (the test ports are held
# constant and do not count), else at the median place of its input drivers
proc place_beside_inputs {output} {
  if {$output eq ""} {
    return
  }
  set inst [$output getInst]
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    return
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach port [[$iterm getNet] getBTerms] {
      if {[$port getName] in {test_mode scan_en}} continue
      set box [[lindex [$port getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      # the synchronizer's flops that feed the cell come along
      set stages [flops_feeding $inst 3]
      foreach flop $stages {
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
      }
      return
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver ne ""} {
      lassign [[$driver getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return
  }
  set middle [expr {[llength $xs] / 2}]
  $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  $inst setPlacementStatus PLACED
}

# The driver stands beside its pins and the root at the middle of the loads,
# often the die's width apart. Repair buffers such a wire in short steps of
# small buffers (14 of them, 4.4 ns, on the reset's release); this run takes
# buf_16 repeaters about 300 um apart on the straight line between them.
proc buffer_run {output root prefix} {
  if {$output eq "" || $root eq "NULL"} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
  lassign [[$output getInst] getLocation] x0 y0
  lassign [$root getLocation] x1 y1
  set steps [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / (300.0 * $dbu))}]
  set input [$root findITerm A]
  for {set step $steps} {$step >= 1} {incr step -1} {
    set name "${prefix}_run_$step"
    set repeater [odb::dbInst_create $block $master $name]
    set wire [odb::dbNet_create $block "${name}_net"]
    set net [$input getNet]
    $input disconnect
    $input connect $wire
    [$repeater findITerm X] connect $wire
    [$repeater findITerm A] connect $net
    set fraction [expr {double($step) / ($steps + 1)}]
    $repeater setLocation [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]
    $repeater setPlacementStatus PLACED
    $wire setDoNotTouch 1
    set input [$repeater findITerm A]
  }
  utl::report "trees: ${prefix} root reached over $steps repeaters"
}

proc build_fanout_tree {net prefix} {
  set db [ord::get_db]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set sinks [llength $loads]
  set leaf [$db findMaster sky130_fd_sc_hd__buf_4]
  set branch [$db findMaster sky130_fd_sc_hd__buf_16]
  set loads [buffer_level $net $loads $leaf 32 16 ${prefix}_leaf]
  set leaves [llength $loads]
  set loads [buffer_level $net $loads $branch 8 4 ${prefix}_branch]
  set loads [buffer_level $net $loads $branch 2 2 ${prefix}_trunk]
  set loads [buffer_level $net $loads $branch 1 1 ${prefix}_root]

  # The net's driver goes beside what drives it, so that the wire from the
  # pins to the root is one buffered run: placed by its fanout, the reset
  # mux stood at the far corner and the path passed 15 repair buffers twice.
  place_beside_inputs [driver_of $net]
  buffer_run [driver_of $net] [[ord::get_db_block] findInst ${prefix}_root_0] $prefix

  # repair keeps the tree's upper nets; the leaf nets stay open to it
  foreach iterm $loads {
    [[[$iterm getInst] findITerm X] getNet] setDoNotTouch 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}_branch_* [$inst getName]] || [string match ${prefix}_trunk_* [$inst getName]]} {
      [[$inst findITerm X] getNet] setDoNotTouch 1
    }
    if {[string match ${prefix}_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  utl::report "trees: [$net getName] to $sinks pins through $leaves leaf buffers"
}

# Nets whose loads are mostly flop clears or scan enables reach most flops.
# Repair would buffer them as long chains, so they get a tree over tiles of
# the core that keeps each sink within a few buffers of the driver.
proc build_fanout_trees {least} {
  set block [ord::get_db_block]
  set chosen {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set clears 0
    set enables 0
    set total 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr total
      set pin [[$iterm getMTerm] getName]
      if {$pin in {RESET_B SET_B}} {
        incr clears
      } elseif {$pin eq "SCE"} {
        incr enables
      }
    }
    if {$total >= $least && ($clears * 2 > $total || $enables * 2 > $total)} {
      lappend chosen $net
    }
  }
  set index 0
  foreach net $chosen {
    build_fanout_tree $net fanout_tree_$index
    incr index
  }
}

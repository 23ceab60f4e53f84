# clk_sample's trunk by script, from the port down to the gates' copies
#
# The tree builder's own top level wandered across the die before it reached
# the gates (12 levels above the leaves). Here the leaf drivers (the gates'
# copies and the buffers of ungated registers, clock_gates.tcl) are halved
# at the median of the longer side, the same number of times on every
# branch; each part gets an inverter at its centre, and each node of the
# halving an inverter between its parts. An inverter passes an edge in about
# half the time of a clock buffer of the same drive. A clock buffer at the
# pin and a few repeaters carry the clock from the port to the root, with as
# many inverters in all as keep the edge's sense.

set trunk_node_cell sky130_fd_sc_hd__clkinv_16
set trunk_leaf_cell sky130_fd_sc_hd__clkinv_8
set port_cell sky130_fd_sc_hd__clkbuf_16
# leaf drivers on each leaf inverter, halvings of one part each at the top
set trunk_leaf_size [expr {[info exists ::env(TRUNK_LEAF_SIZE)] ? $::env(TRUNK_LEAF_SIZE) : 3}]
set trunk_binary_levels [expr {[info exists ::env(TRUNK_BINARY_LEVELS)] ? $::env(TRUNK_BINARY_LEVELS) : 2}]
set trunk_early_levels [expr {[info exists ::env(TRUNK_EARLY_LEVELS)] ? $::env(TRUNK_EARLY_LEVELS) : 4}]
set trunk_band_share [expr {[info exists ::env(TRUNK_BAND_SHARE)] ? $::env(TRUNK_BAND_SHARE) : 4}]
set trunk_band_um [expr {[info exists ::env(TRUNK_BAND_UM)] ? $::env(TRUNK_BAND_UM) : 60}]
set trunk_repeat_um [expr {[info exists ::env(TRUNK_REPEAT_UM)] ? $::env(TRUNK_REPEAT_UM) : 800}]

proc trunk_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  place_at $inst $x $y
  lappend ::trunk_cells $inst
  return $inst
}

# Halves a list of {iterm x y} at the median of its longer side, or, where
# the list has a wide empty band across either side (a row of SRAMs) with at
# least a given share of it on each side, in that band, so that no branch
# spans it.
proc halve {sinks} {
  set count [llength $sinks]
  if {$count < 2} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set cut [expr {$count / 2}]
  set widest [expr {$::trunk_band_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach side {1 2} {
    set sorted [lsort -real -index $side $sinks]
    for {set index [expr {max(1, $count / $::trunk_band_share)}]} {$index <= $count - max(1, $count / $::trunk_band_share)} {incr index} {
      set gap [expr {[lindex $sorted $index $side] - [lindex $sorted [expr {$index - 1}] $side]}]
      if {$gap > $widest} {
        set widest $gap
        set axis $side
        set cut $index
      }
    }
  }
  set sorted [lsort -real -index $axis $sinks]
  return [list [lrange $sorted 0 [expr {max(1, $cut) - 1}]] [lrange $sorted [expr {max(1, $cut)}] end]]
}

# one node over a list of {iterm x y} with a given number of halvings left;
# the long upper branches are halved, the shorter ones below quartered
proc trunk_node {sinks halvings name level} {
  if {$halvings == 0} {
    lassign [centre_of $sinks] x y
    set leaf [trunk_cell $::trunk_leaf_cell $name $x $y]
    foreach sink $sinks {
      [lindex $sink 0] connect [[$leaf findITerm Y] getNet]
    }
    lappend ::trunk_leaves $leaf
    return [list $leaf $x $y]
  }
  set step [expr {$level < $::trunk_binary_levels || $halvings == 1 ? 1 : 2}]
  set parts [list $sinks]
  for {set split 0} {$split < $step} {incr split} {
    set parts [concat {*}[lmap part $parts {halve $part}]]
  }
  set children {}
  set index 0
  foreach part $parts {
    lappend children [trunk_node $part [expr {$halvings - $step}] $name$index [expr {$level + 1}]]
    incr index
  }
  lassign [centre_of $children] x y
  set node [trunk_cell $::trunk_node_cell $name $x $y]
  foreach child $children {
    [[lindex $child 0] findITerm A] connect [[$node findITerm Y] getNet]
  }
  return [list $node $x $y]
}

# inverters between a pin and the clock port
proc inversions {iterm} {
  set count 0
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return -1
    }
    set inst [$driver getInst]
    if {[$inst findITerm Y] ne "NULL"} {
      incr count
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return -1
    }
    set net [$input getNet]
  }
  return $count
}

proc clock_input {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
}

proc build_trunk {port drivers} {
  set block [ord::get_db_block]
  set ::trunk_cells {}
  set ::trunk_leaves {}
  set port_net [[$block findBTerm $port] getNet]

  set sinks {}
  foreach driver $drivers {
    set iterm [clock_input $driver]
    $iterm disconnect
    lassign [pin_centre $iterm] x y
    lappend sinks [list $iterm $x $y]
  }
  set halvings [expr {max(0, int(ceil(log(double([llength $sinks]) / $::trunk_leaf_size) / log(2))))}]
  lassign [trunk_node $sinks $halvings trunk_ 0] root root_x root_y

  # a clock buffer at the pin takes the port's long wire off its driver
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  set inset [expr {10 * [$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  set bx [expr {max([$die xMin] + $inset, min([$die xMax] - $inset, $px))}]
  set by [expr {max([$die yMin] + $inset, min([$die yMax] - $inset, $py))}]
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_cell] trunk_port]
  set port_buffer_net [odb::dbNet_create $block trunk_port_clock]
  $port_buffer_net setSigType CLOCK
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm X] connect $port_buffer_net
  place_at $port_buffer $bx $by
  lappend ::trunk_cells $port_buffer

  # repeaters from there to the root, on an L, their count keeping the sense
  set length [expr {abs($root_x - $bx) + abs($root_y - $by)}]
  set step [expr {$::trunk_repeat_um * [$block getDbUnitsPerMicron]}]
  set count [expr {max(0, int(ceil($length / $step)) - 1)}]
  set depth [inversions [clock_input [lindex $drivers 0]]]
  if {($count + $depth) % 2 == 1} {
    incr count
  }
  set driven $root
  for {set index $count} {$index >= 1} {incr index -1} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= abs($root_x - $bx)} {
      set x [expr {$bx + ($root_x > $bx ? $along : -$along)}]
      set y $by
    } else {
      set x $root_x
      set rest [expr {$along - abs($root_x - $bx)}]
      set y [expr {$by + ($root_y > $by ? $rest : -$rest)}]
    }
    set repeater [trunk_cell $::trunk_node_cell trunk_repeater_$index $x $y]
    [$driven findITerm A] connect [[$repeater findITerm Y] getNet]
    set driven $repeater
  }
  [$driven findITerm A] connect $port_buffer_net

  # a copy that drives only gates hangs some inverters higher, an even
  # number, for the delay of the gates below it
  set early 0
  foreach driver $drivers {
    if {[$driver findITerm GCLK] eq "NULL"} continue
    set loads [net_sinks [[$driver findITerm GCLK] getNet] drives_gate]
    if {[llength $loads] == 0 || [llength [net_sinks [[$driver findITerm GCLK] getNet] drives_register]] > 0} continue
    set iterm [clock_input $driver]
    set nets [list [$iterm getNet]]
    while {[llength $nets] <= $::trunk_early_levels} {
      set above [[[driver_of [lindex $nets end]] getInst] findITerm A]
      if {$above eq "NULL" || [[$above getInst] findITerm Y] eq "NULL" || [driver_of [$above getNet]] eq ""} break
      lappend nets [$above getNet]
    }
    $iterm disconnect
    $iterm connect [lindex $nets [expr {(([llength $nets] - 1) / 2) * 2}]]
    incr early
  }

  # every leaf driver must see the port's edge unchanged
  foreach driver $drivers {
    set count_here [inversions [clock_input $driver]]
    if {$count_here < 0 || $count_here % 2 == 1} {
      error "clock_trunk: [$driver getName] is $count_here inverters from $port"
    }
  }
  utl::report "clock_trunk: $port through $count repeaters and $depth levels of inverters to [llength $::trunk_leaves] leaf inverters, over [llength $drivers] leaf drivers; $early copies that drive gates hung higher"
}

# Clock gates where clk_sample's tree fans out
#
# A root-level gate drove thousands of registers across a unit, so the tree
# builder gave it a deep subtree of its own and balanced the whole tree to
# that depth. Here each gate is copied once for every group of about a
# hundred registers below it; each copy keeps the gate's enable, test enable
# and clock, and drives its group through a level of clock buffers. The tree
# above the copies is then one ungated trunk of even depth (clock_trunk.tcl).

# registers a copy drives, and their span in microns
set gate_group_size [expr {[info exists ::env(GATE_GROUP_SIZE)] ? $::env(GATE_GROUP_SIZE) : 256}]
set gate_group_span [expr {[info exists ::env(GATE_GROUP_SPAN)] ? $::env(GATE_GROUP_SPAN) : 400}]
# registers a leaf buffer drives, and their span in microns
set leaf_group_size [expr {[info exists ::env(LEAF_GROUP_SIZE)] ? $::env(LEAF_GROUP_SIZE) : 32}]
set leaf_group_span [expr {[info exists ::env(LEAF_GROUP_SPAN)] ? $::env(LEAF_GROUP_SPAN) : 80}]
set leaf_buffer_cell sky130_fd_sc_hd__clkbuf_8
# leaf buffers a middle buffer drives, and their span in microns
set mid_group_size [expr {[info exists ::env(MID_GROUP_SIZE)] ? $::env(MID_GROUP_SIZE) : 4}]
set mid_group_span [expr {[info exists ::env(MID_GROUP_SPAN)] ? $::env(MID_GROUP_SPAN) : 200}]
set mid_buffer_cell sky130_fd_sc_hd__clkbuf_16
set free_driver_cell sky130_fd_sc_hd__clkbuf_4

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 1]}]
    set sum_y [expr {$sum_y + [lindex $point 2]}]
  }
  return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}

proc is_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc is_macro_pin {iterm} {
  return [[[$iterm getInst] getMaster] isBlock]
}

# halves a list of {iterm x y} at the median of its longer side until each
# part is small and narrow enough; places and span in database units
proc split_sinks {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $width <= $span && $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_sinks [lrange $sorted $half end] $size $span]]
}

# the input pins on a net, as {iterm x y}, chosen by a test on the pin
proc net_sinks {net test} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![{*}$test $iterm]} continue
    lassign [pin_centre $iterm] x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

proc drives_register {iterm} {
  set inst [$iterm getInst]
  return [expr {![is_gate $inst] && ![is_macro_pin $iterm]}]
}

proc drives_gate {iterm} {
  return [is_gate [$iterm getInst]]
}

proc drives_macro {iterm} {
  return [is_macro_pin $iterm]
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# a cell whose output drives the given pins on a new net
proc drive_pins {master name input sinks} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
  return $inst
}

proc copy_gate {gate name sinks} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$copy findITerm GCLK] connect $net
  foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
  return $copy
}

# gates in the tree of a clock port, those nearer the port first
proc domain_gates {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_gate $inst] || [[$iterm getMTerm] getName] ne "CLK"} continue
        lappend found $inst
        lappend next [[$inst findITerm GCLK] getNet]
      }
    }
    set nets $next
  }
  return $found
}

# Copies of one gate: one for each group of its registers, one for each
# group of the gates below it, and one beside each SRAM clock pin. The gate
# itself keeps the first group.
proc copy_one_gate {gate} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach sink [net_sinks $net drives_macro] {
    lappend groups [list $sink]
  }
  set registers [net_sinks $net drives_register]
  if {[llength $registers] > 0} {
    lappend groups {*}[split_sinks $registers $::gate_group_size [expr {$::gate_group_span * $dbu}]]
  }
  set gates [net_sinks $net drives_gate]
  if {[llength $gates] > 0} {
    lappend groups {*}[split_sinks $gates $::gate_group_size [expr {$::gate_group_span * $dbu}]]
  }
  set copies {}
  set index 0
  foreach group $groups {
    if {[is_macro_pin [lindex $group 0 0]]} {
      lassign [outside_point [[lindex $group 0 0] getInst] [lindex $group 0 0] [expr {round(23 * $dbu)}]] x y
    } else {
      lassign [centre_of $group] x y
    }
    if {$index == 0} {
      # the gate keeps this group: the others leave its net
      set copy $gate
      set others [lmap sink [concat {*}[lrange $groups 1 end]] {lindex $sink 0}]
      foreach iterm $others {
        $iterm disconnect
      }
    } else {
      set copy [copy_gate $gate "clock_gate_[$gate getId]_$index" $group]
    }
    place_at $copy $x $y
    lappend copies $copy
    incr index
  }
  return $copies
}

# Below each copy, and below each buffer of ungated registers, clock buffers
# drive its registers in small groups; an SRAM clock pin gets a buffer
# beside it. Gates below a copy hang on it directly.
proc add_leaf_buffers {net name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffers {}
  set index 0
  foreach sink [net_sinks $net drives_macro] {
    lassign [outside_point [[lindex $sink 0] getInst] [lindex $sink 0] [expr {round(12 * $dbu)}]] x y
    set buffer [drive_pins $::leaf_buffer_cell ${name}_leaf_$index $net [list $sink]]
    place_at $buffer $x $y
    lappend buffers $buffer
    incr index
  }
  set registers [net_sinks $net drives_register]
  if {[llength $registers] > 0} {
    foreach group [split_sinks $registers $::leaf_group_size [expr {$::leaf_group_span * $dbu}]] {
      lassign [centre_of $group] x y
      set buffer [drive_pins $::leaf_buffer_cell ${name}_leaf_$index $net $group]
      place_at $buffer $x $y
      lappend buffers $buffer
      incr index
    }
  }

  # the leaf buffers in turn hang on a level of larger buffers
  set leaves [net_sinks $net drives_register]
  set groups [expr {[llength $leaves] > 0 ? [split_sinks $leaves $::mid_group_size [expr {$::mid_group_span * $dbu}]] : {}}]
  set index 0
  foreach group $groups {
    lassign [centre_of $group] x y
    set buffer [drive_pins $::mid_buffer_cell ${name}_mid_$index $net $group]
    place_at $buffer $x $y
    lappend buffers $buffer
    incr index
  }
  return $buffers
}

# every gate of a clock copied, ungated registers behind buffers of their
# own, and leaf buffers below both; returns the leaf drivers, whose inputs
# the trunk then drives
proc clone_clock_gates {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm $port] getNet]
  set ::clock_leaf_cells {}
  set copies {}
  foreach gate [domain_gates $port] {
    set made [copy_one_gate $gate]
    lappend copies {*}$made
    if {[llength $made] > 1} {
      utl::report "clock_gates: [$gate getName] in [llength $made] copies"
    }
  }

  # ungated registers and SRAM pins on the port get buffers as the gates' copies
  set drivers {}
  set index 0
  foreach sink [net_sinks $port_net drives_macro] {
    lassign [outside_point [[lindex $sink 0] getInst] [lindex $sink 0] [expr {round(23 * $dbu)}]] x y
    set driver [drive_pins $::free_driver_cell clock_free_$index $port_net [list $sink]]
    place_at $driver $x $y
    lappend drivers $driver
    incr index
  }
  set registers [net_sinks $port_net drives_register]
  if {[llength $registers] > 0} {
    foreach group [split_sinks $registers $::gate_group_size [expr {$::gate_group_span * $dbu}]] {
      lassign [centre_of $group] x y
      set driver [drive_pins $::free_driver_cell clock_free_$index $port_net $group]
      place_at $driver $x $y
      lappend drivers $driver
      incr index
    }
  }

  set leaves 0
  foreach copy $copies {
    set buffers [add_leaf_buffers [[$copy findITerm GCLK] getNet] clock_gate_[$copy getId]]
    incr leaves [llength $buffers]
    lappend ::clock_leaf_cells {*}$buffers
  }
  foreach driver $drivers {
    set buffers [add_leaf_buffers [[$driver findITerm X] getNet] [$driver getName]]
    incr leaves [llength $buffers]
    lappend ::clock_leaf_cells {*}$buffers
  }
  lappend ::clock_leaf_cells {*}$drivers
  utl::report "clock_gates: $port has [llength $copies] gates and [llength $drivers] buffers of ungated registers over $leaves leaf buffers"

  # the trunk drives the copies on the port and the buffers of ungated registers
  set roots {}
  foreach copy $copies {
    if {[[$copy findITerm CLK] getNet] eq $port_net} {
      lappend roots $copy
    }
  }
  return [concat $roots $drivers]
}

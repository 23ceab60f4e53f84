# Evening out clk_sample's leaves by cell size
#
# Below the trunk, a gate's copy drives from one to a few leaf buffers and a
# leaf buffer from one to two dozen registers, so the last two stages take
# from 0.4 to 1.5 ns. Each round times the tree on placement wires, takes a
# low quantile of the leaf buffers' arrivals as the aim, and moves the cells
# of one level one size towards it: the trunk's leaf inverters, then the
# copies and buffers of ungated registers, each by the mean of the leaf
# buffers below it, then the leaf buffers.

# sizes by role, slowest first: leaf buffers keep a drive that holds the
# registers' clock slew; the buffers of ungated registers can take delay cells
set balance_ladders [dict create \
  leaf {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  mid {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  free {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  gate {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4} \
  inverter {sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}]

proc balance_role {inst} {
  if {[$inst findITerm GCLK] ne "NULL"} {
    return gate
  } elseif {[$inst findITerm Y] ne "NULL"} {
    return inverter
  } elseif {[string match *_leaf_* [$inst getName]]} {
    return leaf
  } elseif {[string match *_mid_* [$inst getName]]} {
    return mid
  }
  return free
}
set balance_quantile [expr {[info exists ::env(BALANCE_QUANTILE)] ? $::env(BALANCE_QUANTILE) : 0.35}]
set balance_rounds [expr {[info exists ::env(BALANCE_ROUNDS)] ? $::env(BALANCE_ROUNDS) : 9}]

# the arrival of a clock's rising edge at a pin, early and late averaged
proc rise_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# one size up (step 1) or down (step -1); returns 1 if the cell changed
proc resize_step {inst step} {
  set master [[$inst getMaster] getName]
  set sizes [dict get $::balance_ladders [balance_role $inst]]
  if {$master ni $sizes} {
    return 0
  }
  set index [expr {[lsearch $sizes $master] + $step}]
  if {$index < 0 || $index >= [llength $sizes]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
  return 1
}

proc output_pin {inst} {
  foreach name {X GCLK Y} {
    if {[$inst findITerm $name] ne "NULL"} {
      return "[$inst getName]/$name"
    }
  }
}

proc balance_leaves {leaf_buffers scene tolerance} {
  # the drivers of the leaf buffers, and the trunk's leaf inverters above them
  set below [dict create]
  foreach buffer $leaf_buffers {
    set driver [[driver_of [[$buffer findITerm A] getNet]] getInst]
    dict lappend below $driver $buffer
    set input [expr {[$driver findITerm CLK] ne "NULL" ? [$driver findITerm CLK] : [$driver findITerm A]}]
    set inverter [[driver_of [$input getNet]] getInst]
    if {[$inverter findITerm Y] ne "NULL" && [string match trunk_* [$inverter getName]]} {
      dict lappend below $inverter $buffer
    }
  }
  for {set round 1} {$round <= $::balance_rounds} {incr round} {
    estimate_parasitics -placement
    set times [dict create]
    foreach buffer $leaf_buffers {
      set time [rise_arrival [get_pins [output_pin $buffer]] clk_sample $scene]
      if {$time ne ""} {
        dict set times $buffer $time
      }
    }
    set sorted [lsort -real [dict values $times]]
    set aim [lindex $sorted [expr {int([llength $sorted] * $::balance_quantile)}]]
    set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]

    # each leaf inverter and driver by the mean of the leaf buffers below it,
    # then each leaf buffer
    set moved 0
    set level [expr {$round % 3}]
    dict for {driver buffers} $below {
      set inverter [expr {[$driver findITerm Y] ne "NULL"}]
      if {$level == 0 || ($level == 1) != $inverter} continue
      set mine {}
      foreach buffer [lsort -unique $buffers] {
        if {[dict exists $times $buffer]} {
          lappend mine [dict get $times $buffer]
        }
      }
      if {[llength $mine] == 0} continue
      set error [expr {[tcl::mathop::+ {*}$mine] / [llength $mine] - $aim}]
      if {abs($error) > 2 * $tolerance} {
        incr moved [resize_step $driver [expr {$error > 0 ? 1 : -1}]]
      }
    }
    foreach buffer [dict keys $times] {
      if {$level != 0} continue
      set error [expr {[dict get $times $buffer] - $aim}]
      if {abs($error) > $tolerance} {
        incr moved [resize_step $buffer [expr {$error > 0 ? 1 : -1}]]
      }
    }
    utl::report [format "clock_balance: round %d, leaf buffers from %.3f to %.3f ns, aim %.3f ns, %d cells resized" \
      $round [lindex $sorted 0] [lindex $sorted end] $aim $moved]
  }
}

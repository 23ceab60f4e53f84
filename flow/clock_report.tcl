source flow/setup.tcl
source flow/corners.tcl
source flow/clock_nets.tcl
set ::clock_tree_built 1
read_netlist
read_modes

# the mean of the early and late arrival of the clock's rising edge at a pin
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc summary {times} {
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

set block [ord::get_db_block]
set report [open $::env(RESULTS)/$::env(CLOCK_REPORT) w]
proc say {line} {
  puts $::report $line
  puts $line
}

# Insertion delay at the registers of each clock, gates and macros left
# out. The skew is the spread of the arrivals, which bounds the skew between
# any two registers; the timer's own skew report also counts the enables of
# the root gates, which sit early in the tree. The slow corner is read on the
# largest RC, the fast one on the least, from the route check's extraction.
# Without an extraction, as on the tree stage's database, both corners are
# read on wires estimated from the placement.
set registers [dict create]
foreach clock {clk_sample hclk} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[is_flop [$block findInst [get_full_name [$pin instance]]]]} {
      dict lappend registers $clock $pin
    }
  }
}
set srams {}
foreach entry [sram_clock_pins] {
  lassign $entry sram iterm net
  set flops [read_registers $sram [string index [[$iterm getMTerm] getName] end]]
  if {[llength $flops] > 0} {
    lappend srams [list "[$sram getName]/[[$iterm getMTerm] getName]" $flops]
  }
}

set tree_lines {}
set sram_lines {}
foreach {scene extreme} {func_ss_100C_1v60 max func_ff_n40C_1v95 min} {
  if {[info exists ::env(SPEF_DIR)]} {
    read_spef $::env(SPEF_DIR)/rc_$extreme.spef
  } else {
    estimate_parasitics -placement
  }
  dict for {clock pins} $registers {
    set times {}
    foreach pin $pins {
      set time [clock_arrival $pin $clock $scene]
      if {$time ne ""} {
        lappend times $time
      }
    }
    lassign [summary $times] least mean most
    lappend tree_lines [format "%-12s %-20s %9d %8.3f %8.3f %8.3f %8.3f" $clock $scene [llength $times] $least $mean $most [expr {$most - $least}]]
  }

  # each SRAM clock pin against the registers that take its read data
  foreach entry $srams {
    lassign $entry name flops
    set pin_time [clock_arrival [get_pins $name] clk_sample $scene]
    set times {}
    foreach flop $flops {
      set time [clock_arrival [get_pins "[$flop getName]/CLK"] clk_sample $scene]
      if {$time ne ""} {
        lappend times $time
      }
    }
    lassign [summary $times] least mean most
    lappend sram_lines [format "%-48s %-20s %8.3f %8.3f %8.3f" $name $scene $pin_time $mean [expr {$pin_time - $mean}]]
  }
}

say [format "%-12s %-20s %9s %8s %8s %8s %8s" clock corner registers least mean most skew]
foreach line $tree_lines {
  say $line
}
say ""
say [format "%-48s %-20s %8s %8s %8s" "SRAM clock pin" corner pin registers "pin-reg"]
foreach line [lsort $sram_lines] {
  say $line
}
close $report

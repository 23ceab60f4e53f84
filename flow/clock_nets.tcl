proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return $inputs
}

proc is_buffer {inst} {
  return [expr {[signal_inputs $inst] == 1 && [$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL"}]
}

# the net above a chain of buffers
proc tree_root {net} {
  while {[set driver [driver_of $net]] ne "" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}

# SRAM clock pins that a clock port or a clock gate drives, with that net
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![string match clk* [[$iterm getMTerm] getName]]} continue
      if {[$iterm getNet] eq "NULL"} continue
      set root [tree_root [$iterm getNet]]
      set driver [driver_of $root]
      if {[llength [$root getBTerms]] > 0 || ($driver ne "" && [[$driver getInst] findITerm GCLK] ne "NULL")} {
        lappend pins [list $inst $iterm $root]
      }
    }
  }
  return $pins
}

# registers that take a port's read data, through buffers and inverters
proc read_registers {sram port} {
  set found {}
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[string match dout${port}* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
          lappend found $inst
        } elseif {[signal_inputs $inst] == 1 && ![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

# a point on the pin's line, the given distance outside the macro's nearest edge
proc outside_point {sram iterm distance} {
  set macro [$sram getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gaps [dict create \
    west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}] \
    south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  switch $side {
    west { set x [expr {[$macro xMin] - $distance}] }
    east { set x [expr {[$macro xMax] + $distance}] }
    south { set y [expr {[$macro yMin] - $distance}] }
    north { set y [expr {[$macro yMax] + $distance}] }
  }
  return [list $x $y]
}

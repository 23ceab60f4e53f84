# Clock trees with clk_sample's tree built by script (make cts CLOCK_TREE=trunk):
# its gates copied near their registers (clock_gates.tcl), an inverter trunk
# from the port (clock_trunk.tcl) and sizing rounds on the leaves
# (clock_balance.tcl); hclk's tree, the repairs and the rest as in cts.tcl.
# Not the release's tree: see runs/014-clock-structure.rst.
source flow/setup.tcl
source flow/corners.tcl
source flow/clock_nets.tcl
source flow/clock_gates.tcl
source flow/clock_trunk.tcl
source flow/clock_balance.tcl
read_netlist
read_modes
source $::env(LAYOUT_OPTIONS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The regions have served placement. Tree and repair buffers join no group,
# so a closed region would push them out of the band whose cells they drive.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

proc port_location {port_name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port_name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each clock gate stands at the centre of the registers below it, so that
# its subtree stays within its unit and the tree reaches the gates with a
# balanced trunk; while idle only that trunk and the free registers run.
proc registers_below {gate} {
  set found {}
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set found [concat $found [registers_below $inst]]
    } elseif {[is_flop $inst]} {
      lappend found $inst
    }
  }
  return $found
}

set gates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] ne "NULL"} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set registers [registers_below $gate]
  if {[llength $registers] == 0} continue
  set sum_x 0
  set sum_y 0
  foreach register $registers {
    lassign [$register getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $gate setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  $gate setPlacementStatus PLACED
}
utl::report "cts: [llength $gates] clock gates at the centres of their registers"

# clk_sample: its gates copied for each cluster of their registers, and the
# tree from the port down to them and to buffers for the ungated registers
set leaf_drivers [clone_clock_gates clk_sample]
set gates [lsort -unique [concat $gates $leaf_drivers]]
build_trunk clk_sample $leaf_drivers

# A buffer at each port that reaches logic: buffer_ports leaves out the
# clocks, which the tree buffers, and the inputs held by case analysis.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getIoType] ne "INPUT" || [$port getName] in {clk_sample hclk}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0 || ([llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]])} continue
  lassign [port_location [$port getName]] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$port getName] -buffer_name port_buffer -net_name port_buffer \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  utl::report "cts: [$port getName] buffered at the port"
}

# conb_1, and2_0 and o21ai_0 beside some cells break the npc spacing rule
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__o21ai_0} -left 1 -right 1
detailed_placement
foreach gate $gates {
  $gate setPlacementStatus FIRM
}

# leaf nets of a clock's tree that drive registers, with their buffers' places
proc register_leaves {root} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]] || [tree_root $net] ne $root} continue
    dict set leaves [$net getName] [[$driver getInst] getLocation]
  }
  return $leaves
}

# each pin goes to the nearest register leaf of its own clock, so that it
# is clocked with the registers beside the macro and no gate stops it
proc nearest_leaf {iterm leaves} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set shortest inf
  dict for {name location} $leaves {
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $shortest} {
      set best $name
      set shortest $distance
    }
  }
  return $best
}

# The tree builder gives macros a shallow tree of their own, which clocked
# the SRAMs about 3 ns ahead of the registers that take their read data. Their
# clock pins leave the tree while it is built and join its leaves afterwards.
set sram_clocks {}
foreach entry [sram_clock_pins] {
  if {[llength [[lindex $entry 2] getBTerms]] > 0} {
    lappend sram_clocks $entry
  }
}
foreach entry $sram_clocks {
  [lindex $entry 1] disconnect
}

# The tree builder builds hclk's tree. clk_sample's stands as built: its
# port is cut off from the tree while the builder runs.
set trunk_input [[$block findInst trunk_port] findITerm A]
set clock_port_net [$trunk_input getNet]
$trunk_input disconnect
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -max_skew 0.15 -no_gate_clones -sink_clustering_max_diameter 200
$trunk_input connect $clock_port_net
report_cts -out_file $::env(RESULTS)/4_cts_tree.rpt

# Each SRAM clock pin gets a twin of the leaf buffer that clocks the registers
# nearest to it, fed from the same branch and placed beside the pin, so that
# it is clocked with those registers and adds no load to their leaf.
set leaves [dict create]
foreach entry $sram_clocks {
  lassign $entry sram iterm root
  if {![dict exists $leaves [$root getName]]} {
    dict set leaves [$root getName] [register_leaves $root]
  }
  set pin_name "[$sram getName]/[[$iterm getMTerm] getName]"
  set leaf [nearest_leaf $iterm [dict get $leaves [$root getName]]]
  if {$leaf eq ""} {
    $iterm connect $root
    utl::warn FLW 1 "$pin_name: no leaf of [$root getName] drives registers, so the pin stays on it"
    continue
  }
  set leaf_buffer [[driver_of [$block findNet $leaf]] getInst]
  # buffer and net get different names: a netlist reader refuses a cell named like a wire
  set name "sram_clock_[$sram getId]_[[$iterm getMTerm] getName]"
  set twin [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  [$twin findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$twin findITerm X] connect $net
  $iterm connect $net
  lassign [outside_point $sram $iterm [expr {round(23 * $dbu)}]] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  utl::report "cts: $pin_name on a twin of [$leaf_buffer getName]"
}
detailed_placement

# clk_sample's leaves evened out by cell size at the slow corner
read_modes_again
set leaf_buffers {}
foreach inst $clock_leaf_cells {
  if {[string match *_leaf_* [$inst getName]]} {
    lappend leaf_buffers $inst
  }
}
balance_leaves $leaf_buffers func_ss_100C_1v60 0.04
foreach gate $gates {
  $gate setPlacementStatus PLACED
}
detailed_placement

# repairs keep clk_sample's tree as built
foreach inst [concat $trunk_cells $clock_leaf_cells] {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# port budgets follow the tree
read_modes_again
estimate_parasitics -placement
report_scenes 4_1_tree

repair_design_with_test_nets -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.15 -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
save_stage 4_cts

estimate_parasitics -placement
report_scenes 4_cts
report_clock_skew -digits 3 > $::env(RESULTS)/4_cts_skew.rpt
report_clock_latency -digits 3 >> $::env(RESULTS)/4_cts_skew.rpt
report_design_area > $::env(RESULTS)/4_cts_area.rpt

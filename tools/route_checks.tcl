# figures of a routed database for scripts/check_route.py, one "name value" a line
source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_netlist

set results $::env(RESULTS)/route_checks
set block [ord::get_db_block]
proc figure {name value} {
  puts $::figures "$name $value"
  utl::report "check: $name $value"
}

# CHECK_SCENE names a mode, a corner and its parasitics, which are timed
# alone in this session; without it the session checks the layout
if {[info exists ::env(CHECK_SCENE)]} {
  lassign $::env(CHECK_SCENE) mode corner spef
  set figures [open $results/${mode}_$corner.txt w]
  read_scene $mode $corner $spef
  figure slack_setup_${mode}_$corner [format %.3f [worst_slack -max]]
  figure slack_hold_${mode}_$corner [format %.3f [worst_slack -min]]
  figure slew_violations_${mode}_$corner [sta::max_slew_violation_count]
  figure capacitance_violations_${mode}_$corner [sta::max_capacitance_violation_count]
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $results/${mode}_${corner}_electrical.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $results/${mode}_${corner}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $results/${mode}_${corner}_hold.rpt
  close $figures
  exit
}
read_modes
source $::env(LAYOUT_OPTIONS)
set figures [open $results/layout.txt w]

# router rules, checked afresh
detailed_route -check_only -output_drc $results/drc.rpt
set markers 0
if {[file exists $results/drc.rpt]} {
  set file [open $results/drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
}
figure router_violations $markers

# signal nets with two or more pins and no wire, and faults of the wiring itself
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
figure unrouted_nets $unrouted
figure wiring_faults [check_wiring]
figure antenna_violations [check_antennas -report_file $results/antenna.rpt]

# every supply pin on its net, and each supply net in one piece
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      incr loose
    }
  }
}
figure unconnected_supply_pins $loose
foreach net {VDD VSS} {
  figure grid_faults_$net [expr {[catch {check_power_grid -net $net -error_file $results/grid_$net.rpt}] ? 1 : 0}]
}
figure placement_faults [expr {[catch {check_placement -report_file_name $results/placement.rpt}] ? 1 : 0}]

close $figures

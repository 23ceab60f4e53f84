# figures of a routed database for scripts/check_route.py, one "name value" a line
source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_netlist
read_modes

set results $::env(RESULTS)
set block [ord::get_db_block]
set figures [open $results/route_checks.txt w]
proc figure {name value} {
  puts $::figures "$name $value"
  utl::report "check: $name $value"
}

# router rules, checked afresh
detailed_route -check_only -output_drc $results/route_checks_drc.rpt
set markers 0
if {[file exists $results/route_checks_drc.rpt]} {
  set file [open $results/route_checks_drc.rpt]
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
figure antenna_violations [check_antennas -report_file $results/route_checks_antenna.rpt]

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
  figure grid_faults_$net [expr {[catch {check_power_grid -net $net -error_file $results/route_checks_$net.rpt}] ? 1 : 0}]
}
figure placement_faults [expr {[catch {check_placement -report_file_name $results/route_checks_placement.rpt}] ? 1 : 0}]

# worst slack of each mode: setup on the largest RC, hold on the least
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {extreme side} {max setup min hold} {
  extract_parasitics -for_timing -ext_model_file $rules.$extreme.calibre
  foreach mode {func shift} {
    dict for {corner library} $cell_libraries {
      figure slack_${side}_${mode}_$corner [format %.3f [worst_slack -[expr {$side eq "setup" ? "max" : "min"}] -scene ${mode}_$corner]]
    }
  }
}
close $figures

# setup slack at ss on the largest RC of every register's data pin, with its place
source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_netlist
read_scene func ss_100C_1v60 $::env(SPEF)

set file [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm D] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  set name [$inst getName]
  set pin [get_pins -quiet "[string map {\\ \\\\} $name]/D"]
  if {$pin eq ""} {
    error "unit_slack: no data pin found for $name"
  }
  lassign [$inst getLocation] x y
  puts $file "$name $x $y [get_property $pin slack_max]"
}
close $file

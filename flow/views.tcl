source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_netlist

set corner $::env(VIEW_CORNER)
set out $::env(OUT)
set libraries [concat [dict get $cell_libraries $corner] $sram_libraries]

# The timing view is written from a copy of the functional constraints
# without set_driving_cell: the model would count the clock port's driver
# into every arc, and the chip's own driver comes on top of it.
proc without_drivers {source target replaced} {
  set file [open $source]
  set text [read $file]
  close $file
  set lines {}
  foreach line [split $text "\n"] {
    if {[string match "set_driving_cell *" [string trim $line]]} continue
    dict for {old new} $replaced {
      set line [string map [list $old $new] $line]
    }
    lappend lines $line
  }
  set file [open $target w]
  puts -nonewline $file [join $lines "\n"]
  close $file
}
set electrical $out/view_electrical.sdc
without_drivers constraints/etrk_electrical.sdc $electrical {}
without_drivers $::env(FUNC_SDC) $out/view_func.sdc [list constraints/etrk_electrical.sdc $electrical]

foreach mode {func shift view} {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $libraries
}
foreach {mode file} [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC) view $out/view_func.sdc] {
  read_sdc -mode $mode $file
}
set_mode view
source $platform/setRC.tcl

# parasitics of this corner: the largest RC at the slow corner, the least at the fast one
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set extremes [dict create ss_100C_1v60 max ff_n40C_1v95 min]
extract_parasitics -ext_model_file $rules.[dict get $extremes $corner].calibre
write_spef $out/etrk_$corner.spef
read_spef $out/etrk_$corner.spef
write_timing_model -scene view_$corner -library_name etrk_$corner $out/etrk_$corner.lib

# views that do not depend on the corner, once
if {$corner eq "ss_100C_1v60"} {
  write_abstract_lef -bloat_occupied_layers $out/etrk.lef
  write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8} $out/etrk.v
  write_sdc -mode func $out/etrk_func.sdc
  write_sdc -mode shift $out/etrk_shift.sdc
}
file delete $out/view_func.sdc $electrical

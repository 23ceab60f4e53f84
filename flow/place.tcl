source flow/setup.tcl
source flow/scan.tcl
source flow/trees.tcl
source flow/clock_nets.tcl
source flow/spares.tcl
read_design

# Regions are closed to cells outside their groups, so a buffer that repair
# puts on a net inside a region would be legalized outside it, often far away.
# New cells join the group of the cell that drives their input, and those on
# an SRAM's outputs the group of the wrapper's registers that the SRAM feeds;
# the wrappers' narrow strips take no others.
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc group_of_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {![$other isOutputSignal]} continue
      set driver [$other getInst]
      set group [$driver getGroup]
      if {$group ne "NULL" && ![string match wrapper_* [$group getName]]} {
        return $group
      }
      if {[[$driver getMaster] isBlock]} {
        foreach load [[$iterm getNet] getITerms] {
          if {[[$load getInst] getGroup] ne "NULL"} {
            return [[$load getInst] getGroup]
          }
        }
      }
    }
  }
  return "NULL"
}

# a chain of buffers from an SRAM output joins its registers' group from the far end
proc group_of_load {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return "NULL"
  }
  set source [driver_source $inst]
  if {$source eq "NULL" || ![[$source getMaster] isBlock]} {
    return "NULL"
  }
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && [[$load getInst] getGroup] ne "NULL"} {
      return [[$load getInst] getGroup]
    }
  }
  return "NULL"
}

# the cell at the start of a buffer chain
proc driver_source {inst} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "NULL"
    }
    set next "NULL"
    foreach other [[$input getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set next [$other getInst]
      }
    }
    if {$next eq "NULL" || [$next findITerm A] eq "NULL" || [$next findITerm X] eq "NULL"} {
      return $next
    }
    set inst $next
  }
}

proc join_regions {before} {
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $before [$inst getName]] || [$inst getGroup] ne "NULL"} continue
      set group [group_of_driver $inst]
      if {$group eq "NULL"} {
        set group [group_of_load $inst]
      }
      if {$group eq "NULL"} continue
      $group addInst $inst
      incr joined
      set changed 1
    }
  }
  utl::report "place: $joined new cells joined the regions of their drivers"
}

# conb_1, and2_0 and o21ai_0 beside some cells break the npc spacing rule
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__o21ai_0} -left 1 -right 1

# The sequencer, the predictor, the registers and ingest share the part of
# band 1 that the macros of rows A and B close above and below, and their
# wiring fills its tracks. Their cells, and the cells that drive them, take
# two sites of padding on each side in placement, so they spread over the
# band's height.
set padded {}
set band_one_units {u_sequencer u_predictor u_regs u_ingest}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set names [list [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      lappend names [[$load getInst] getName]
    }
  }
  foreach name $names {
    if {[lindex [split $name .] 0] in $band_one_units} {
      lappend padded $inst
      break
    }
  }
}
set_placement_padding -instances $padded -left 2 -right 2
utl::report "place: [llength $padded] cells of band 1's west units padded"
global_placement -timing_driven -density $::env(PLACE_DENSITY) -skip_io
insert_spare_clusters $::env(RESULTS)/spare_cells.txt

# legalizing brings region members that global placement left outside into
# their boxes, so that chains and trees are built on the final places
detailed_placement
save_stage 3_1_global

# chain 0 takes the hclk flops, chains 1 to 15 the clk_sample flops
stitch_scan_chains 15 $::env(RESULTS)/scan_chains.txt

# reset and scan enable trees over the placed flops
build_fanout_trees 400

# electrical and timing repair at ideal clocks
set before_repair [instance_names]
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
join_regions $before_repair

# repair again once the new cells are in their rows
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
join_regions $before_repair
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 3_place

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $::env(RESULTS)/3_place_wns.rpt
report_tns -digits 3 >> $::env(RESULTS)/3_place_wns.rpt
report_checks -path_delay max -group_path_count 10 -format end > $::env(RESULTS)/3_place_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $::env(RESULTS)/3_place_paths.rpt
report_design_area > $::env(RESULTS)/3_place_area.rpt

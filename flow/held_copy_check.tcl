# The held route of an earlier revision C stage copied every other net's
# wiring into special wires. This session makes that copy of a routed DEF
# with no edit at all and has the router check the result, so that markers
# which the copy itself makes show apart from those of any edit.
source flow/setup.tcl
read_def $::env(DEF)
source $::env(LAYOUT_OPTIONS)
source $::env(METAL_OPTIONS)
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out

lassign [check_routed_design $out/before.rpt] before -
utl::report "held_copy: $before router markers on the DEF as read"

set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
lassign [check_routed_design $out/after.rpt] after -
utl::report "held_copy: $held nets copied into special wires, $after router markers after the copy"

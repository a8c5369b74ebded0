# Tie nets routed with every 1.2 wire held. The router moves neighbouring wires of ordinary
# nets, whatever their wire type, so this scratch session reads the placed DEF, turns every
# routed net into a special net whose shapes are special wires, and routes what is left: the
# tie nets. Only their wiring goes on (flow/eco3/final.tcl).
source flow/common.tcl
source flow/eco3/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $eco3_rvt_lef]] { read_lef $lef }
foreach master $macro_masters { read_lef $lef_dir/$master.lef }
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

proc hold {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  set count 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set geometry [$shape cget -shape]
      if {[$geometry isVia]} {
        set via [$geometry getTechVia]
        if {$via eq "NULL"} { set via [$geometry getVia] }
        set box [$geometry getBox]
        set via_box [$via getBBox]
        set x [expr {[$box xMin] - [$via_box xMin]}]
        set y [expr {[$box yMin] - [$via_box yMin]}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$geometry getBox]
        odb::dbSBox_create $swire [$geometry getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr count
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

set held 0
set shapes 0
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[string match spare_* [$net getName]]} {
    lappend open [$net getName]
    continue
  }
  if {[$net getWire] eq "NULL"} continue
  incr shapes [hold $net]
  incr held
}
puts "eco3 route: $held nets held as special wiring ($shapes shapes), [llength $open] tie nets to route"

set_routing_layers -signal [join $eco3_tie_layers -]
global_route -verbose
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1 -droute_end_iter $::env(END_ITER)
write_def $stage_dir/routed_scratch.def
puts "stage time: [expr {[clock seconds] - $stage_start}] s"

# Release 1.4: the fix's nets routed with every other 1.3 wire held. As for 1.3's tie nets
# (flow/eco3/route.tcl), this scratch session reads the patched DEF, turns every routed net into
# a special net whose shapes are special wires, and routes what is left: the nets that
# flow/eco4/patch.tcl stripped of their wires. Only their wiring goes on (flow/eco4/final.tcl).
source flow/common.tcl
source flow/eco4/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $eco4_rvt_lef]] { read_lef $lef }
foreach master $macro_masters { read_lef $lef_dir/$master.lef }
read_def $::env(PATCHED_DEF)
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
        odb::dbSBox_create $swire $via [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}] NONE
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

# the nets to route, from flow/eco4/patch.tcl
set open {}
set file [open $::env(TOUCHED)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  dict set open [lindex [split $line "\t"] 0] 1
}
close $file

set held 0
set shapes 0
set to_route 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [string map {"\\\[" "\[" "\\\]" "\]"} [$net getName]]
  if {[dict exists $open $name]} {
    if {[$net getWire] ne "NULL"} { fail "$name, a net to route, still has wires" }
    incr to_route
    continue
  }
  if {[$net getWire] eq "NULL"} continue
  incr shapes [hold $net]
  incr held
}
if {$to_route != [dict size $open]} { fail "$to_route of the [dict size $open] nets to route are in the DEF" }
puts "eco4 route: $held nets held as special wiring ($shapes shapes), $to_route nets to route"

# Boxes that an earlier round's rule checker found against a routed net (flow/eco4/drc_new.py):
# the scratch router does not apply every rule to the held wiring (LEF58 corner spacing among
# them), so the routed nets keep out of these boxes on their layer.
set dbu [$block getDefUnits]
set avoided 0
if {[file exists $::env(AVOID)]} {
  set file [open $::env(AVOID)]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign [split $line "\t"] layer x0 y0 x1 y1
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} { fail "$::env(AVOID): no layer $layer" }
    odb::dbObstruction_create $block $tech_layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    incr avoided
  }
  close $file
}
puts "eco4 route: $avoided boxes avoided"

set_routing_layers -signal [join $eco4_route_layers -]
global_route -verbose
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1 -droute_end_iter $::env(END_ITER)
write_def $stage_dir/routed_scratch.def
puts "stage time: [expr {[clock seconds] - $stage_start}] s"

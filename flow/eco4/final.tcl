# Release 1.4 final files: the patched database with the fix's nets wired as the scratch session
# routed them, checked and written with its netlist and parasitics, and the slack table at SS and
# FF. The wiring is encoded path by path as 1.3's final stage does (flow/eco3/final.tcl).
source flow/common.tcl
source flow/eco4/common.tcl
set final $stage_dir/final
file mkdir $final

source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [concat [cell_libs [string toupper $corner] $eco4_vts] $macro_libs] { read_liberty -corner $corner $lib }
}
read_db $stage_dir/1_patch.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# read_def -incremental reads no wiring into an existing block.
proc encode_wiring {net text} {
  global tech
  set tokens [string map {( " ( " ) " ) "} $text]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set index 0
  set count [llength $tokens]
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$token in {ROUTED NEW}} {
      set layer [$tech findLayer [lindex $tokens [incr index]]]
      if {$layer eq "NULL"} { fail "[$net getName]: no layer [lindex $tokens $index]" }
      $encoder newPath $layer ROUTED
      set x ""
      set y ""
      incr index
    } elseif {$token eq "("} {
      set end [lsearch -start $index $tokens ")"]
      set values [lrange $tokens [expr {$index + 1}] [expr {$end - 1}]]
      lassign $values px py ext
      if {$px ne "*"} { set x $px }
      if {$py ne "*"} { set y $py }
      if {[llength $values] == 3} {
        $encoder addPoint $x $y $ext
      } else {
        $encoder addPoint $x $y
      }
      set index [expr {$end + 1}]
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x0 y0 x1 y1
      $encoder addRect $x0 $y0 $x1 $y1
      incr index 7
    } else {
      set via [$tech findVia $token]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [[$net getBlock] findVia $token]
        if {$via eq "NULL"} { fail "[$net getName]: token $token not understood" }
        $encoder addVia $via
      }
      incr index
    }
  }
  $encoder end
}

# the nets that flow/eco4/patch.tcl stripped, and their wiring from the scratch session
set names {}
set file [open $::env(TOUCHED)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  dict set names [lindex [split $line "\t"] 0] 1
}
close $file
set file [open $::env(WIRES_DEF)]
set text [read $file]
close $file
set wired 0
foreach {match name wiring} [regexp -all -inline {\n\s*- (\S+)[^;]*?\+ ROUTED ([^;]*);} $text] {
  if {![dict exists $names [sta_name $name]]} { fail "$name of $::env(WIRES_DEF) is no net to route" }
  set net [find_net [sta_name $name]]
  if {$net eq ""} { fail "no net $name in the patched database" }
  if {[$net getWire] ne "NULL"} { fail "$name is wired already" }
  encode_wiring $net "ROUTED $wiring"
  incr wired
}
if {$wired != [dict size $names]} { fail "$wired of [dict size $names] nets have wiring in $::env(WIRES_DEF)" }
puts "eco4 final: wiring of $wired nets from $::env(WIRES_DEF)"

# every routed net on the fix's layers only
set layers {}
foreach name [dict keys $names] {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [[find_net $name] getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set geometry [$shape cget -shape]
      if {[$geometry isVia]} {
        set via [$geometry getTechVia]
        if {$via eq "NULL"} { set via [$geometry getVia] }
        foreach box [$via getBoxes] { dict incr layers [[$box getTechLayer] getName] }
      } else {
        dict incr layers [[$geometry getTechLayer] getName]
      }
    }
  }
}
puts "eco4 final: shapes of the routed nets by layer: $layers"
foreach layer [dict keys $layers] {
  if {$layer ni $eco4_wire_layers} { fail "the routed nets use $layer" }
}

check_supplies
check_placement -verbose
write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v

set ::clock_tree_built 1
read_constraints
set_parasitics
extract_routed $final/$design.spef

set out [open $stage_dir/final_report.txt w]
puts $out [slack_table]
puts $out ""
puts $out [clock_spread max]
puts $out [clock_spread min]
close $out
puts [read [open $stage_dir/final_report.txt]]
report_design_area
puts "stage time: [expr {[clock seconds] - $stage_start}] s"

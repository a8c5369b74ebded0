# Release 1.3 final files: the placed database with the routed tie nets' wiring from the scratch
# session, checked and written with its netlist and parasitics, and the slack table at SS and FF.
source flow/common.tcl
source flow/eco3/settings.tcl
set final $stage_dir/final
file mkdir $final

source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [concat [cell_libs [string toupper $corner] $eco3_vts] $macro_libs] { read_liberty -corner $corner $lib }
}
read_db $stage_dir/placed.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The tie nets' wiring, path by path as the DEF reader builds it. read_def -incremental reads
# no wiring into an existing block.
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

set file [open $::env(TIE_DEF)]
set text [read $file]
close $file
set entries [regexp -all -inline {\n\s*- (spare_\S+)[^;]*?\+ ROUTED ([^;]*);} $text]
set wired 0
foreach {match name wiring} $entries {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "no net $name in the placed database" }
  if {[$net getWire] ne "NULL"} { fail "$name is wired already" }
  encode_wiring $net "ROUTED $wiring"
  incr wired
}
puts "eco3 final: wiring of $wired tie nets from $::env(TIE_DEF)"

# A Verilog netlist cannot hold a net and a cell of one name, so each tie net, named after its
# tie cell until now, takes the suffix _net. The scratch session keeps the earlier names, so
# that the rounds route as before.
foreach {match name wiring} $entries {
  [$block findNet $name] rename ${name}_net
}

# every tie net routed, and on the tie layers only
set layers {}
set unrouted {}
foreach net [$block getNets] {
  if {![string match spare_* [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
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
if {[llength $unrouted]} { fail "[llength $unrouted] tie nets without wires, first [lindex $unrouted 0]" }
puts "eco3 final: tie net shapes by layer: $layers"
foreach layer [dict keys $layers] {
  if {$layer ni {M1 V1 M2 V2 M3}} { fail "tie nets use $layer" }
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

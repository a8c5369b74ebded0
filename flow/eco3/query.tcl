# Function cells by unit, rows and occupied sites of the 1.2 database, for flow/eco3/plan.py
source flow/common.tcl
source flow/eco2/common.tcl
source flow/eco3/settings.tcl
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set clock_network {}
dict for {name reason} [kept_cells] {
  if {$reason eq "clock network"} { dict set clock_network [odb_name $name] 1 }
}

proc unit_of {name} {
  if {[regexp {^u_core\.u_([a-z0-9_]+)} $name -> unit]} { return $unit }
  if {[regexp {^u_([a-z0-9_]+)} $name -> unit]} { return $unit }
  return ""
}

# function cells: not fill, tap, macro or clock network
set unit {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
  if {[dict exists $clock_network $name]} continue
  lappend cells $inst
  set own [unit_of [sta_name $name]]
  if {$own ne ""} { dict set unit $name $own }
}

# Cells that synthesis and repair named take the unit of the nearest named cell in their
# fanout (breadth first, backwards from every named cell), else of the nearest in their fanin.
proc spread {queue direction} {
  global unit clock_network
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      set own [dict get $unit [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {$direction eq "back" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          if {$direction eq "back" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          set cell [$other getInst]
          set name [$cell getName]
          if {[dict exists $unit $name] || [dict exists $clock_network $name]} continue
          if {[[$cell getMaster] isBlock] || [string match FILLER* [[$cell getMaster] getName]]} continue
          dict set unit $name $own
          lappend next $cell
        }
      }
    }
    set queue $next
  }
}
set named {}
foreach inst $cells { if {[dict exists $unit [$inst getName]]} { lappend named $inst } }
spread $named back
set reached {}
foreach inst $cells { if {[dict exists $unit [$inst getName]]} { lappend reached $inst } }
spread $reached forward

set out [open $::env(STAGE_DIR)/cells.tsv w]
puts $out "# function cell\tunit\tx um\ty um\tarea um2 (flow/eco3/query.tcl on $::env(ECO_IN))"
set units {}
foreach inst $cells {
  set name [$inst getName]
  set own [expr {[dict exists $unit $name] ? [dict get $unit $name] : "top"}]
  dict incr units $own
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  puts $out [format "%s\t%s\t%.4f\t%.4f\t%.6f" [sta_name $name] $own $x $y $area]
}
close $out
dict for {name count} $units { puts "eco3 query: unit $name, $count cells" }

# rows, and every placed cell but fill as occupied sites
set out [open $::env(STAGE_DIR)/rows.tsv w]
puts $out "# row\tx0\tx1\ty0\ty1\torient\tsite width (dbu)"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out [join [list [$row getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] [[$row getSite] getWidth]] \t]
}
close $out
set out [open $::env(STAGE_DIR)/occupied.tsv w]
puts $out "# instance\tx0\ty0\tx1\ty1 (dbu), every cell but fill"
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  puts $out [join [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out [join [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}
close $out

# M1 and M2 wires and vias of the routed nets, and the M2 tracks. Every 1.2 wire is held when
# the tie nets are routed, so a spare may not sit under an M1 wire or a V1 via of a 1.2 net, and
# its tie net needs free M2 tracks over its group.
set m1 [[ord::get_db_tech] findLayer M1]
set m2 [[ord::get_db_tech] findLayer M2]
set out_m1 [open $::env(STAGE_DIR)/m1.tsv w]
set out_m2 [open $::env(STAGE_DIR)/m2.tsv w]
puts $out_m1 "# x0\ty0\tx1\ty1 (dbu) of M1 shapes of routed nets"
puts $out_m2 "# x0\ty0\tx1\ty1 (dbu) of M2 shapes of routed nets"
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set geometry [$shape cget -shape]
      set box [$geometry getBox]
      set layers {}
      if {[$geometry isVia]} {
        set via [$geometry getTechVia]
        if {$via eq "NULL"} { set via [$geometry getVia] }
        set layers [list [$via getTopLayer] [$via getBottomLayer]]
      } else {
        set layers [list [$geometry getTechLayer]]
      }
      set text [join [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
      if {$m1 in $layers} { puts $out_m1 $text }
      if {$m2 in $layers} { puts $out_m2 $text }
    }
  }
}
close $out_m1
close $out_m2
set grid [$block findTrackGrid $m2]
set out [open $::env(STAGE_DIR)/m2_tracks.tsv w]
puts $out "# y of each M2 track (dbu)"
foreach y [$grid getGridY] { puts $out $y }
close $out

# masters of the module
set out [open $::env(STAGE_DIR)/masters.tsv w]
set file [open $eco3_module_file]
set masters [list [lindex $eco3_tie 0]]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || $line eq ""} continue
  lappend masters [lindex [split $line \t] 1]
}
close $file
foreach name [lsort -unique $masters] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { fail "no master $name" }
  puts $out "$name\t[$master getWidth]\t[$master getHeight]"
}
close $out

# M2 inside the masters: the scan flop's pins run on M2, so a 1.2 wire over them would short
set out [open $::env(STAGE_DIR)/masters_m2.tsv w]
puts $out "# master\tx0\ty0\tx1\ty1 (dbu, unrotated) of M2 in pins and obstructions"
foreach name [lsort -unique $masters] {
  set master [[ord::get_db] findMaster $name]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne $m2} continue
    puts $out [join [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
  }
}
close $out
puts "stage time: [expr {[clock seconds] - $stage_start}] s"

# Incremental routing of the nets that the patch or a timing round touched
source flow/common.tcl
load_checkpoint $::env(ECO_IN)
set_parasitics
set block [ord::get_db_block]

proc read_names {path} {
  if {![file exists $path]} { return {} }
  set file [open $path]
  set names [lsort -unique [split [string trim [read $file]] \n]]
  close $file
  return [lsearch -all -inline -not -exact $names ""]
}
set names [read_names $::env(TOUCHED)]

# Pins without access point in an earlier attempt (DRT-1231): their nets are routed again too,
# since their old wires block every access.
foreach pin [read_names $stage_dir/eco1_blocked_pins.txt] {
  set iterm [$block findITerm $pin]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
}
set names [lsort -unique $names]
if {![llength $names]} {
  puts "eco1 route: no net touched"
  save_checkpoint $::env(ECO_OUT)
  exit
}

# The incremental router reroutes a dirty net only if its pins stand elsewhere than when the
# window opened (runs/r14_eco_routing_cause.rst), and taking a pin off and putting it back moves
# nothing. So every touched net is created again inside the window, with its type, rule and
# pins: a net that the router has not seen is always routed.
global_route -start_incremental
set routed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set type [$net getSigType]
  set rule [$net getNonDefaultRule]
  set terms [concat [$net getITerms] [$net getBTerms]]
  foreach term $terms { $term disconnect }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  if {$rule ne "NULL"} { $net setNonDefaultRule $rule }
  foreach term $terms { $term connect $net }
  incr routed
}
puts "eco1 route: $routed nets"
global_route -end_incremental -verbose -congestion_report_file $stage_dir/congestion_eco1.rpt
global_connect
check_supplies

# A touched net that had wires keeps its old guides, and a pin that the patch added can lie
# outside them. They are counted here; the check after detailed routing fails on any pin that
# is left unreached.
proc covered {net} {
  set boxes [lmap guide [$net getGuides] { $guide getBox }]
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set found 0
    foreach box $boxes {
      if {[$box xMin] <= [$pin xMax] && [$pin xMin] <= [$box xMax] && [$box yMin] <= [$pin yMax] && [$pin yMin] <= [$box yMax]} {
        set found 1
        break
      }
    }
    if {!$found} { return 0 }
  }
  return 1
}
set short {}
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![covered $net]} { lappend short $name }
}
puts "eco1 route: [llength $short] touched nets with a pin outside their guides [lrange $short 0 9]"

set failed [catch {
  tee -file $stage_dir/eco1_route_drt.log "detailed_route -output_drc $stage_dir/route_drc_eco1.rpt -verbose 1"
} message]
if {$failed} {
  set file [open $stage_dir/eco1_route_drt.log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  if {![llength $pins]} { fail "detailed routing of the ECO: $message" }
  set list [open $stage_dir/eco1_blocked_pins.txt a]
  foreach {line pin} $pins { puts $list $pin }
  close $list
  puts "eco1 route: [expr {[llength $pins] / 2}] pins without access point, listed for the next attempt"
  exit 2
}
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations} { fail "$violations routing violations after the ECO, see route_drc_eco1.rpt" }

# The database is written before the checks and renamed if one fails, so that the routing is
# kept to look at but the next stage finds no input.
save_checkpoint $::env(ECO_OUT)

# Every touched net with two pins or more carries wires again, and they reach each of its
# instance pins.
proc reaches_pins {net} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set rect [$shape cget -shape]
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set found 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= [$pin xMax] && [$pin xMin] <= $x1 && $y0 <= [$pin yMax] && [$pin yMin] <= $y1} {
        set found 1
        break
      }
    }
    if {!$found} { return 0 }
  }
  return 1
}
set open {}
set apart {}
set failed [catch {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend open $name
    } elseif {![reaches_pins $net]} {
      lappend apart $name
    }
  }
} message]
if {$failed || [llength $open] || [llength $apart]} {
  file rename -force $stage_dir/$::env(ECO_OUT) $stage_dir/$::env(ECO_OUT).failed
  if {$failed} { fail "wire check of the touched nets: $message" }
  if {[llength $open]} { fail "[llength $open] touched nets left unrouted: [lrange $open 0 9]" }
  fail "[llength $apart] touched nets whose wires miss a pin: [lrange $apart 0 9]"
}
puts "eco1 route: every touched net reaches its pins"

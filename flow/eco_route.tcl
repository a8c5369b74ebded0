# Routes again the nets that the ECO rounds touched, on the routed database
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
set names [read_names $stage_dir/eco_touched.txt]

# Pins that found no access point in an earlier attempt (DRT-1231): their nets are routed
# again as well, since their old wires block every access.
foreach pin [read_names $stage_dir/eco_blocked_pins.txt] {
  set iterm [$block findITerm $pin]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
}
if {![llength $names]} {
  puts "eco route: no net touched"
  save_checkpoint $::env(ECO_OUT)
  exit
}

# The global router's incremental mode sees only changes made inside it, and it skips a net
# whose pins stand where it last routed them. A net that the rounds created has no route yet,
# so it is created again here, as repair does for a new buffer; otherwise those nets stayed
# open. Every other touched net is taken off one of its pins and put back after its wires are
# gone.
global_route -start_incremental
set routed 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  } elseif {![llength [$net getBTerms]]} {
    set iterms [$net getITerms]
    foreach iterm $iterms { $iterm disconnect }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    foreach iterm $iterms { $iterm connect $net }
  }
  incr routed
}
puts "eco route: $routed nets"
global_route -end_incremental -congestion_report_file $stage_dir/congestion_eco.rpt
global_connect
check_supplies

# tee takes the command as one word and substitutes nothing in it
set failed [catch {
  tee -file $stage_dir/eco_route_drt.log "detailed_route -output_drc $stage_dir/route_drc_eco.rpt -verbose 1"
} message]
if {$failed} {
  set file [open $stage_dir/eco_route_drt.log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  if {![llength $pins]} { fail "detailed routing of the ECO: $message" }
  set list [open $stage_dir/eco_blocked_pins.txt a]
  foreach {line pin} $pins { puts $list $pin }
  close $list
  puts "eco route: [expr {[llength $pins] / 2}] pins without access point, listed for the next attempt"
  exit 2
}
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations} { fail "$violations routing violations after the ECO, see route_drc_eco.rpt" }

# every touched net with two pins or more carries wires again
set open {}
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend open $name }
}
if {[llength $open]} { fail "[llength $open] touched nets left unrouted: [lrange $open 0 9]" }
save_checkpoint $::env(ECO_OUT)

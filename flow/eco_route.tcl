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

# The global router's incremental mode sees only changes made inside it, so each net is
# taken off one of its pins and put back after its wires are gone.
global_route -start_incremental
set routed 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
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
save_checkpoint $::env(ECO_OUT)

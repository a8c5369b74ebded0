# Which register a mode's core_clk port budgets count from, in one sign-off timing session.
#
# The SDC sets the port delays with `at_mean_arrival core_clk`: the budget counts from the
# register whose clock latency lies nearest the mean latency of all the clock's registers. This
# script opens the database, libraries, parasitics and SDC of one session that sign-off ran (it
# reads their names from that session's sta.tcl and changes nothing there) and writes:
#   $OUT.tsv  every register clock pin of $CLOCK with its latency (ps), midway between early and late
#   $OUT.txt  the mean latency, the register chosen, and the worst setup path to $PORT
# Usage: SESSION=build/signoff/<design>/timing/func/SS OUT=... [CLOCK=core_clk] [PORT=...] \
#        openroad -no_init -exit -threads 1 scripts/clock_reference.tcl

foreach var {SESSION OUT} {
  if {![info exists ::env($var)]} { puts stderr "clock_reference: $var is not set"; exit 1 }
}
set clock [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "core_clk"}]
set port [expr {[info exists ::env(PORT)] ? $::env(PORT) : "tmg_corr_awv\[2\]"}]
set session_tcl $::env(SESSION)/sta.tcl
if {![file exists $session_tcl]} { puts stderr "clock_reference: $session_tcl not found"; exit 1 }

# The session's inputs: the `set ::so::...` lines at the head of sign-off's own script.
namespace eval ::so {}
set names {libs odb spef sdc vars root helper}
set fh [open $session_tcl]
while {[gets $fh line] >= 0} {
  if {[regexp {^set ::so::(\w+) } $line -> name] && $name in $names} { eval $line }
}
close $fh
foreach name $names {
  if {![info exists ::so::$name]} { puts stderr "clock_reference: $session_tcl sets no ::so::$name"; exit 1 }
}

suppress_message STA 1212
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
if {$::so::spef eq ""} { puts stderr "clock_reference: the session has no parasitics"; exit 1 }
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
cd $::so::root
dict for {name value} $::so::vars { set ::$name $value; set ::env($name) $value }
source $::so::helper
set ::clock_tree_built 1
foreach file $::so::sdc { read_sdc $file }

lassign [::clock_arrival::measure $clock] name pins means
if {[dict size $means] != 1} { puts stderr "clock_reference: expected one corner, found [dict keys $means]"; exit 1 }
set mean [expr {[lindex [dict values $means] 0] * 1e12}]
set rows 0
set tsv [open $::env(OUT).tsv w]
dict for {pin corners} $pins {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising $name]} continue
  puts $tsv "[sta::get_full_name $pin]\t[format %.6f [expr {[lindex [dict values [dict get $rising $name]] 0] * 1e12}]]"
  incr rows
}
close $tsv
if {$rows == 0} { puts stderr "clock_reference: no register of $clock"; exit 1 }

set chosen {}
foreach key [array names ::clock_arrival::chosen "$name,*"] { lappend chosen [string range $key [string length "$name,"] end] }
if {[llength $chosen] != 1} { puts stderr "clock_reference: the SDC chose [llength $chosen] registers for $clock"; exit 1 }
set path [lindex [sta::find_timing_paths -path_delay max -to [get_ports $port] -group_path_count 1] 0]
if {$path eq ""} { puts stderr "clock_reference: no setup path to $port"; exit 1 }

set slack [format %.3f [expr {[$path slack] * 1e12}]]
set required [format %.3f [expr {[$path data_required_time] * 1e12}]]
set txt [open $::env(OUT).txt w]
puts $txt "clock\t$name"
puts $txt "registers\t$rows"
puts $txt "mean_ps\t[format %.6f $mean]"
puts $txt "chosen\t[lindex $chosen 0]"
puts $txt "port\t$port"
puts $txt "slack_ps\t$slack"
puts $txt "required_ps\t$required"
close $txt
report_checks -path_delay max -to [get_ports $port] -format full_clock_expanded -digits 3

# Release 1.2: one mode at one corner (setup at SS, hold at FF), timed from a fresh start on the
# 1.1 database. With SWAPS empty it times 1.1 and writes its endpoint slacks (OUT). With a swap
# list it makes the swaps first and then reads the constraints, so that the port budgets count
# from the swapped database's clock arrivals as sign-off's do, writes the endpoint slacks, and
# appends to REVERTS the swaps to undo on each endpoint that ends below its floor (BASE, the 1.1
# slacks of the same mode and corner):
# - setup: below the floor (or below its 1.1 slack, where 1.1 left it under the floor), the
#   slower swaps on the path;
# - hold: below the guard band (or below its 1.1 slack, where 1.1 left it under), the faster
#   swaps on the path and a swapped register at either end.
# An endpoint below its floor with no swap on its path is listed; its cells are 1.1's.
source flow/common.tcl
source flow/eco2/common.tcl
set dir $stage_dir
set mode $::env(MODE)
set corner $::env(CORNER)
set check [expr {$corner eq "ss" ? "max" : "min"}]
set side [expr {$check eq "max" ? "setup" : "hold"}]
eco2_load $::env(ECO_IN) $corner "" $::env(SPEF)
set floor [expr {$check eq "max" ? $eco2_floor + $eco2_guard : $eco2_guard}]

set swaps [read_swaps $::env(SWAPS)]
apply_swaps $swaps
eco2_constraints $mode
endpoint_slacks $check $::env(OUT)
set worst [tcl::mathfunc::min {*}[lmap line [split [string trim [read [open $::env(OUT)]]] \n] { lindex [split $line \t] 1 }]]
if {![dict size $swaps]} {
  puts [format "eco2 check %s %s: 1.1 worst %s %.3f ps" $mode $corner $side $worst]
  exit
}
puts [slack_table $corner]

set base {}
set f [open $::env(BASE)]
while {[gets $f line] >= 0} {
  lassign [split $line \t] name slack
  dict set base $name $slack
}
close $f
if {![dict size $base]} { fail "no 1.1 endpoint slacks in $::env(BASE)" }

set undo {}
set below 0
set unmovable 0
foreach end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max $floor] {
  set name [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  set bar [expr {[dict exists $base $name] ? min($floor, [dict get $base $name] - 0.0005) : $floor}]
  if {$slack >= $bar} continue
  incr below
  puts [format "below its floor: %s %.3f ps (1.1: %s)" $name $slack [expr {[dict exists $base $name] ? [dict get $base $name] : "none"}]]
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_full_name [get_property $point pin]]
    if {[regexp {^(.*)/[^/]+$} $pin -> cell] && [lindex $cells end] ne $cell} { lappend cells $cell }
  }
  set found 0
  foreach cell $cells {
    if {![dict exists $swaps $cell]} continue
    lassign [dict get $swaps $cell] old new pass
    set faster [expr {$pass eq "cone"}]
    set register [is_sequential $old]
    if {($check eq "max" && !$faster) || ($check eq "min" && ($faster || $register))} {
      dict set undo $cell "$mode $corner [expr {$check eq "max" ? "setup" : "hold"}] at $name"
      incr found
    }
  }
  if {!$found} {
    incr unmovable
    puts "  no swap on this path to undo"
  }
}
set f [open $::env(REVERTS) a]
dict for {cell reason} $undo { puts $f "$cell\t$reason" }
close $f

# electrical limits at this corner
sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set electrical [regexp -all {\(VIOLATED\)} $text]
if {$electrical} { puts $text }
puts [format "eco2 check %s %s: worst %s %.3f ps, %d endpoints below their floor (%d with no swap on the path), %d swaps to undo, %d electrical violations" \
  $mode $corner $side $worst $below $unmovable [dict size $undo] $electrical]
if {$electrical} { fail "$electrical slew, capacitance or fanout violations at $corner in $mode" }
puts "stage time: [expr {[clock seconds] - $stage_start}] s"

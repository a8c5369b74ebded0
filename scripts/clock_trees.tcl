# Clock trees: insertion delay and skew from each clock port to every register and macro clock pin
source scripts/timing_session.tcl

set limit_insertion [expr {[info exists ::env(LIMIT_INSERTION)] ? $::env(LIMIT_INSERTION) : 350.0}]
set limit_skew [expr {[info exists ::env(LIMIT_SKEW)] ? $::env(LIMIT_SKEW) : 80.0}]

puts "Clock trees on $database"
puts "parasitics: $parasitics"
puts "limits: insertion delay $limit_insertion ps, skew $limit_skew ps within each clock"

set failures 0
proc failure {message} {
  incr ::failures
  puts "FAIL: $message"
}

# Without a tree the figures below are those of the bare clock nets, so the check fails.
foreach port $clock_ports {
  set buffers [clock_buffers $port]
  if {$buffers < 2} { failure "no clock tree on $port in this database ($buffers buffers)" }
}
set_propagated_clock [all_clocks]

# leaves: register clock pins and every macro clock pin; clock gates are part of the tree
set leaves {}
set spares 0
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [[[$pin instance] cell] name]]} continue
  # the spare flops of release 1.3 have their clock pins tied low on purpose
  set net [$pin net]
  if {[string match spare_* [get_full_name [$pin instance]]] && $net ne "NULL" && [string match spare_*_tie*_net [get_full_name $net]]} {
    incr spares
    continue
  }
  dict set leaves [get_full_name $pin] $pin
}
if {$spares} { puts "spare flops with tied clock pins, left out: $spares" }
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} { dict set leaves [get_full_name $pin] $pin }
  }
}
set macro_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_pins [llength [lsearch -all -glob [dict keys $leaves] "[$inst getName]/*"]] }
}
puts "leaves: [dict size $leaves] clock pins, $macro_pins of them on macros"

# Latest rising clock edge at a pin, ps after the edge at the port. The pin's tags give
# one arrival per corner and clock.
proc latencies {pin side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
    if {![dict exists $found $corner $clock] || $time > [dict get $found $corner $clock]} {
      dict set found $corner $clock $time
    }
  }
  $paths finish
  return $found
}
sta::worst_slack_cmd max

set arrivals {}
set unclocked {}
dict for {name pin} $leaves {
  set found [latencies $pin max]
  if {![dict size $found]} { lappend unclocked $name; continue }
  dict for {corner times} $found {
    dict for {clock time} $times { dict lappend arrivals "$corner $clock" [list $time $name] }
  }
}
if {[llength $unclocked]} { failure "[llength $unclocked] leaves reached by no clock, first [lrange $unclocked 0 4]" }

foreach corner {ss ff} {
  puts ""
  puts "corner $corner"
  puts [format "%-10s %7s %12s %12s %9s  %s" clock leaves "latency min" "latency max" skew "latest leaf"]
  foreach clock $clock_ports {
    if {![dict exists $arrivals "$corner $clock"]} { failure "$clock reaches no leaf at $corner"; continue }
    set sorted [lsort -real -index 0 [dict get $arrivals "$corner $clock"]]
    lassign [lindex $sorted 0] earliest earliest_leaf
    lassign [lindex $sorted end] latest latest_leaf
    set skew [expr {$latest - $earliest}]
    puts [format "%-10s %7d %12.1f %12.1f %9.1f  %s" $clock [llength $sorted] $earliest $latest $skew $latest_leaf]
    if {$latest > $limit_insertion} { failure [format "%s at %s: insertion delay %.1f ps" $clock $corner $latest] }
    if {$skew > $limit_skew} { failure [format "%s at %s: skew %.1f ps, earliest leaf %s" $clock $corner $skew $earliest_leaf] }
  }
}

# clock pin slew, only where the constraints limit it
puts ""
set slew_limits {}
foreach file {constraints/func.sdc constraints/common.sdc} {
  set channel [open $file]
  foreach text [split [read $channel] \n] {
    if {[regexp {^\s*set_max_transition\s+(.*)$} $text -> arguments] && [string match *-clock_path* $arguments]} {
      lappend slew_limits $arguments
    }
  }
  close $channel
}
if {![llength $slew_limits]} {
  puts "clock pin slew: not measured, the constraints set no set_max_transition -clock_path"
} else {
  foreach arguments $slew_limits {
    if {![regexp {([0-9.]+)\s.*get_clocks\s+\{?([^\]\}]+)} $arguments -> limit names]} {
      failure "set_max_transition $arguments: can't read the limit"
      continue
    }
    set over 0
    dict for {name pin} $leaves {
      set clock [lindex [latencies $pin max] 1 0]
      if {$clock ni $names} continue
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        incr over
        if {$over <= 5} { puts [format "clock pin slew %.1f ps at %s" $slew $name] }
      }
    }
    puts "clock pin slew, limit $limit ps on $names: $over over"
    if {$over} { failure "$over clock pins over the slew limit of $names" }
  }
}

puts ""
if {$parasitics eq "estimated"} { puts "note: wires are estimated from placement, not extracted" }
if {$failures} {
  puts "clock-tree: FAIL ($failures)"
  exit 1
}
puts "clock-tree: PASS"

# Gray pointer buses: bit delay and arrival spread from the source flops to the first synchronizer stage
source scripts/timing_session.tcl

set limit_delay [expr {[info exists ::env(LIMIT_DELAY)] ? $::env(LIMIT_DELAY) : 940.0}]
set limit_spread [expr {[info exists ::env(LIMIT_SPREAD)] ? $::env(LIMIT_SPREAD) : 400.0}]
puts "Gray pointer buses on $database"
puts "parasitics: $parasitics, clocks: [expr {$clock_tree_found ? "propagated" : "ideal"}]"
puts "limits: bit delay $limit_delay ps, arrival spread $limit_spread ps"

# flops of every bus, by bit
set buses {}
for {set lane 0} {$lane < 4} {incr lane} {
  dict set buses "lane$lane write" [list u_eb$lane.wr_gray_q u_eb$lane.u_wr_sync.stage1_q]
  dict set buses "lane$lane read" [list u_eb$lane.rd_gray_q u_eb$lane.u_rd_sync.stage1_q]
}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_eb[0-3]\.(?:wr_gray_q|rd_gray_q|u_wr_sync\.stage1_q|u_rd_sync\.stage1_q))\\\[([0-9]+)\\\]} [$inst getName] -> base bit]} {
    dict lappend flops $base [list $bit $inst]
  }
}

set failures 0
proc failure {message} {
  incr ::failures
  puts "FAIL: $message"
}

# pin pairs, checked before any timing
set pairs {}
dict for {bus ends} $buses {
  lassign $ends source target
  foreach end $ends {
    if {![dict exists $flops $end]} { fail "no flops named $end\[*\] in $database" }
  }
  set source_bits [lsort -integer -index 0 [dict get $flops $source]]
  set target_bits [lsort -integer -index 0 [dict get $flops $target]]
  if {[llength $source_bits] != 6 || [llength $target_bits] != 6} {
    fail "$bus: [llength $source_bits] source and [llength $target_bits] synchronizer flops, not 6 each"
  }
  foreach source_bit $source_bits target_bit $target_bits {
    lassign $source_bit bit source_inst
    if {[lindex $target_bit 0] != $bit} { fail "$bus: bit $bit has no synchronizer flop" }
    set clock_pin [get_pins -of_objects [get_cells [$source_inst getName]] -filter "direction == input && is_clock"]
    set d_pin [get_pins [[lindex $target_bit 1] getName]/D]
    if {[llength $clock_pin] != 1 || [llength $d_pin] != 1} { fail "$bus bit $bit: pins not found" }
    dict lappend pairs $bus [list $bit $clock_pin $d_pin]
  }
}

file mkdir build/checks
set json_file build/checks/gray_path.json
proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

foreach corner {ss ff} {
  puts ""
  puts "corner $corner"
  puts [format "%-12s %-10s %-10s %10s %10s %12s %12s %7s" bus launch capture "delay min" "delay max" "arrival min" "arrival max" spread]
  dict for {bus bits} $pairs {
    set delays {}
    set arrivals {}
    foreach pair $bits {
      lassign $pair bit clock_pin d_pin
      report_checks -from $clock_pin -to $d_pin -path_delay max -corner $corner -format json > $json_file
      set report [read_file $json_file]
      if {![regexp {"source_clock": "([^"]+)"} $report -> launch_clock] ||
          ![regexp {"target_clock": "([^"]+)"} $report -> capture_clock] ||
          ![regexp {"source_path": \[(.*?)\n  \]} $report -> source_path] ||
          ![regexp {"data_arrival_time": ([-+.0-9eE]+)} $report -> data_arrival]} {
        fail "$bus bit $bit at $corner: no timed path to the synchronizer, or a report that can't be read"
      }
      set arrival_values [regexp -all -inline {"arrival": ([-+.0-9eE]+)} $source_path]
      if {![llength $arrival_values]} { fail "$bus bit $bit at $corner: no arrival in the report" }
      # data_arrival_time leaves out the launching clock's latency, as -ignore_clock_latency does
      set delay [expr {$data_arrival * 1e12}]
      set arrival [expr {[lindex $arrival_values end] * 1e12}]
      lappend delays $delay
      lappend arrivals $arrival
      if {$delay > $limit_delay} { failure [format "%s bit %d at %s: delay %.1f ps" $bus $bit $corner $delay] }
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "%-12s %-10s %-10s %10.1f %10.1f %12.1f %12.1f %7.1f" $bus $launch_clock $capture_clock \
      [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $spread]
    if {$spread > $limit_spread} { failure [format "%s at %s: arrival spread %.1f ps" $bus $corner $spread] }
  }
}

puts ""
if {$parasitics eq "estimated"} { puts "note: wires are estimated from placement, not extracted" }
if {!$clock_tree_found} { puts "note: ideal clocks, so the arrival spread carries no clock latency" }
if {$failures} {
  puts "gray: FAIL ($failures over a limit)"
  exit 1
}
puts "gray: PASS"

# Release 1.2 threshold swap, setup side: func mode at SS on the 1.1 final database and its
# extracted parasitics, with sign-off's uncertainty and OCV (the locked SDC). It writes the
# swap list; flow/eco2/check.tcl then times the list in every mode at SS and FF, and
# flow/eco2/apply.tcl writes the database. Passes:
#  1. cone: the cells on the worst paths from the core reset synchronizer, which lost 23 ps in
#     1.1, go LVT to SLVT one at a time while that raises the worst slack of those endpoints,
#     up to the floor below;
#  2. leakage: LVT cells go to RVT and data-path SLVT cells to LVT, in batches ranked by leakage
#     saved per ps of delay added; after each batch every endpoint is timed again, and the
#     least valuable swaps on each path below its floor are undone;
#  3. electrical: swaps that drive a slew or capacitance past its limit are undone.
source flow/common.tcl
source flow/eco2/common.tcl
set dir $stage_dir
eco2_load $::env(ECO_IN) ss func $::env(SPEF)
set leak [eco2_leakage $::env(LEAKAGE)]
set kept [kept_cells]
set reasons {}
dict for {name reason} $kept { dict incr reasons $reason }
dict for {reason count} $reasons { puts [format "eco2 kept: %5d %s" $count $reason] }

# Floor: no swap takes an endpoint below the 1.0 release's worst slack plus the guard band.
# An endpoint that 1.1 left below it must not get worse than it was.
set floor [expr {$eco2_floor + $eco2_guard}]
proc worst_setup {} {
  set worst 1e9
  foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}
puts [format "eco2 start: worst setup %.3f ps, floor %.3f ps" [worst_setup] $floor]

proc pin_worst {pin prop} {
  set value -1e9
  foreach edge {rise fall} {
    if {[catch {get_property $pin ${prop}_$edge} v] || $v eq "" || abs($v) > 1e20} continue
    set value [expr {max($value, $v)}]
  }
  return $value
}

# slack of the worst path through a cell: its signal pins, clock pins left out
proc cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} continue
    if {[catch {get_property $pin slack_max} s] || $s eq "" || abs($s) > 1e20} continue
    set worst [expr {min($worst, $s)}]
  }
  return $worst
}

# delay through a cell on its latest arrivals: output against the latest data input, or a
# register's output against its clock pin
proc cell_delay {inst} {
  set out -1e9
  set in -1e9
  set seq [is_sequential [get_property $inst ref_name]]
  foreach pin [get_pins -of_objects $inst] {
    set dir [get_property $pin direction]
    set arrival [pin_worst $pin arrival_max]
    if {$dir eq "output"} {
      set out [expr {max($out, $arrival)}]
    } elseif {$dir eq "input" && ($seq == [get_property $pin is_clock])} {
      set in [expr {max($in, $arrival)}]
    }
  }
  if {$out < -1e8 || $in < -1e8} { return 0.0 }
  return [expr {$out - $in}]
}

# endpoints and their floors
set base {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  dict set base [get_full_name [get_property $end endpoint]] [get_property $end slack]
}
proc end_floor {name} {
  global base floor
  return [expr {[dict exists $base $name] ? min($floor, [dict get $base $name] - 0.0005) : $floor}]
}

# cells on a path, data part only, as instance names in path order
proc path_cells {end} {
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set inst [get_property $pin full_name]
    if {[regexp {^(.*)/[^/]+$} $inst -> cell]} {
      if {[lindex $cells end] ne $cell} { lappend cells $cell }
    }
  }
  return $cells
}

set swaps {}

# ---- pass 1: the reset cone, to SLVT ------------------------------------------------------
set lost {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $floor] {
  set start [get_full_name [get_property $end startpoint]]
  if {[string match u_rst_core.stage2_q* $start]} { lappend lost [get_full_name [get_property $end endpoint]] }
}
puts "eco2 cone: [llength $lost] endpoints from the core reset synchronizer below the floor"
# worst slack of those endpoints, and the endpoint (a path object lives only until the next
# search, so the caller searches again for its path)
proc lost_worst {} {
  global lost
  set worst 1e9
  set worst_name ""
  foreach name $lost {
    foreach end [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1 -endpoint_path_count 1] {
      if {[get_property $end slack] < $worst} { set worst [get_property $end slack]; set worst_name $name }
    }
  }
  return [list $worst $worst_name]
}
set tried {}
while {[llength $lost]} {
  lassign [lost_worst] worst name
  if {$worst >= $floor} break
  set improved 0
  set end [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1 -endpoint_path_count 1]
  foreach cell [path_cells $end] {
    if {[dict exists $kept $cell] || [dict exists $tried $cell]} continue
    dict set tried $cell 1
    set master [get_property [get_cells $cell] ref_name]
    if {[flavour $master] ne "L"} continue
    set faster [with_flavour $master SL]
    replace_cell [get_cells $cell] $faster
    lassign [lost_worst] after
    if {$after > $worst + 0.05} {
      dict set swaps $cell [list $master $faster cone]
      puts [format "eco2 cone: %s %s -> %s, worst %.2f -> %.2f ps" $cell $master $faster $worst $after]
      set improved 1
      break
    }
    replace_cell [get_cells $cell] $master
  }
  if {!$improved} break
}
lassign [lost_worst] worst
puts [format "eco2 cone: %d cells to SLVT, worst of the reset endpoints %.2f ps" [dict size $swaps] $worst]
# the cone's endpoints keep what the pass won
foreach name $lost {
  foreach end [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1 -endpoint_path_count 1] {
    dict set base $name [get_property $end slack]
  }
}

# ---- pass 2: leakage ----------------------------------------------------------------------
set candidates {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[dict exists $kept $name] || [dict exists $swaps $name]} continue
  set master [get_property $inst ref_name]
  set vt [flavour $master]
  if {$vt eq "" || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  set target [dict get {L R SL L R ""} $vt]
  if {$target eq ""} continue
  set new [with_flavour $master $target]
  if {![dict exists $leak $master] || ![dict exists $leak $new]} continue
  if {[llength [get_lib_cells -quiet */$new]] == 0} continue
  dict set candidates $name [list $master $new [expr {[dict get $leak $master] - [dict get $leak $new]}]]
}
puts "eco2 leakage: [dict size $candidates] candidates"

# delay added by each swap, measured with every candidate swapped at once
set before {}
dict for {name entry} $candidates { dict set before $name [cell_delay [get_cells $name]] }
dict for {name entry} $candidates { replace_cell [get_cells $name] [lindex $entry 1] }
set ranked {}
dict for {name entry} $candidates {
  set delta [expr {max(0.1, [cell_delay [get_cells $name]] - [dict get $before $name])}]
  dict set candidates $name [concat [lrange $entry 0 2] $delta]
  lappend ranked [list $name [expr {[lindex $entry 2] / $delta}]]
}
dict for {name entry} $candidates { replace_cell [get_cells $name] [lindex $entry 0] }
set ranked [lsort -real -decreasing -index 1 $ranked]
set rank {}
foreach item $ranked { dict set rank [lindex $item 0] [lindex $item 1] }
puts [format "eco2 leakage: worst setup %.3f ps with every candidate back on its 1.1 master" [worst_setup]]

# undo the least valuable swaps on every path below its floor, until none is
proc repair {label} {
  global swaps rank candidates
  for {set round 1} {$round <= 100} {incr round} {
    set undo {}
    set paths 0
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max [expr {$::floor}]] {
      set name [get_full_name [get_property $end endpoint]]
      set need [expr {[end_floor $name] - [get_property $end slack]}]
      if {$need <= 0} continue
      incr paths
      # swapped cells on the path, and then those loading its nets
      set on {}
      set cells [path_cells $end]
      foreach cell $cells {
        if {[dict exists $swaps $cell] && [lindex [dict get $swaps $cell] 2] eq "leakage"} { lappend on [list $cell [dict get $rank $cell]] }
      }
      if {![llength $on]} {
        foreach cell $cells {
          foreach pin [get_pins -quiet -of_objects [get_cells $cell] -filter "direction==output"] {
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"] {
              set other [regsub {/[^/]+$} [get_full_name $load] ""]
              if {[dict exists $swaps $other] && [lindex [dict get $swaps $other] 2] eq "leakage"} { lappend on [list $other [dict get $rank $other]] }
            }
          }
        }
      }
      set got 0.0
      foreach item [lsort -real -increasing -index 1 [lsort -unique -index 0 $on]] {
        set cell [lindex $item 0]
        set got [expr {$got + [lindex [dict get $candidates $cell] 3]}]
        dict set undo $cell 1
        if {$got >= $need} break
      }
    }
    if {![dict size $undo]} {
      puts "eco2 $label: round $round, $paths paths below their floor with nothing left to undo"
      return $paths
    }
    foreach cell [dict keys $undo] {
      replace_cell [get_cells $cell] [lindex [dict get $swaps $cell] 0]
      dict unset swaps $cell
    }
    puts "eco2 $label: round $round, $paths paths below their floor, [dict size $undo] swaps undone"
  }
  fail "$label: paths still below their floor after 100 rounds"
}

set batch 0
for {set first 0} {$first < [llength $ranked]} {incr first $eco2_batch} {
  incr batch
  # the batch's slacks first, all on one timing, then its swaps
  set picks {}
  foreach item [lrange $ranked $first [expr {$first + $eco2_batch - 1}]] {
    set name [lindex $item 0]
    lassign [dict get $candidates $name] old new saved delta
    if {[cell_slack [get_cells $name]] - $delta >= $floor} { lappend picks $name }
  }
  foreach name $picks {
    lassign [dict get $candidates $name] old new
    replace_cell [get_cells $name] $new
    dict set swaps $name [list $old $new leakage]
  }
  puts "eco2 batch $batch: [llength $picks] swaps made"
  repair "batch $batch"
  puts [format "eco2 batch %d: %d swaps in all, worst setup %.3f ps" $batch [dict size $swaps] [worst_setup]]
}

# ---- pass 3: electrical limits --------------------------------------------------------------
for {set round 1} {$round <= 20} {incr round} {
  sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set undo {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} continue
    # the driver of the pin's net, and the pin's own cell
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    set drivers [concat [list [regsub {/[^/]+$} $pin ""]] \
      [lmap d [get_pins -quiet -of_objects $net -filter "direction==output"] { regsub {/[^/]+$} [get_full_name $d] "" }]]
    foreach cell $drivers {
      if {[dict exists $swaps $cell] && [lindex [dict get $swaps $cell] 2] eq "leakage"} { dict set undo $cell 1 }
    }
  }
  if {![dict size $undo]} break
  foreach cell [dict keys $undo] {
    replace_cell [get_cells $cell] [lindex [dict get $swaps $cell] 0]
    dict unset swaps $cell
  }
  puts "eco2 electrical: round $round, [dict size $undo] swaps undone"
}
report_check_types -max_slew -max_capacitance -violators
repair "electrical"

set counts {}
dict for {name entry} $swaps { dict incr counts "[flavour [lindex $entry 0]] to [flavour [lindex $entry 1]]" }
dict for {kind count} $counts { puts "eco2 swaps: $count $kind" }
puts [format "eco2 end: worst setup %.3f ps, %d swaps" [worst_setup] [dict size $swaps]]
endpoint_slacks max $dir/endpoints_swap_func_ss.tsv
write_swaps $::env(SWAPS) $swaps
puts "stage time: [expr {[clock seconds] - $stage_start}] s"

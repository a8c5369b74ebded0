# Release 1.2 record: the swaps by flavour, clock domain and unit, on the final database at SS
# in func. A cell's domain is the clock of the data arriving at its output; its unit is the
# first part of its name (u_core's second part too), or for a cell the flow named (_123_,
# holdN, wireN, ...) the unit of the nearest named cell in its fanout, breadth first.
source flow/common.tcl
source flow/eco2/common.tcl
set dir $stage_dir
eco2_load $dir/final/$design.odb ss func $dir/final/$design.spef
set swaps [read_swaps $::env(SWAPS)]
# the cells that kept their flavour by rule, for the record's leakage table
set kept [kept_cells]
set f [open $dir/kept.tsv w]
dict for {name reason} $kept { puts $f "$name\t$reason" }
close $f

proc unit_of {name} {
  if {[regexp {^(u_core\.u_[a-z0-9_]+|u_[a-z0-9_]+)} $name -> unit]} { return $unit }
  return ""
}
set block [ord::get_db_block]
proc unit_by_fanout {name} {
  global block
  set queue [list [$block findInst $name]]
  set seen [dict create $name 1]
  while {[llength $queue] && [dict size $seen] < 500} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} { return "ports" }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set other [$load getInst]
        set other_name [$other getName]
        if {[dict exists $seen $other_name]} continue
        dict set seen $other_name 1
        set unit [unit_of [sta_name $other_name]]
        if {$unit ne ""} { return $unit }
        lappend queue $other
      }
    }
  }
  return "unresolved"
}
set by_domain {}
set by_unit {}
set by_pass {}
dict for {name entry} $swaps {
  lassign $entry old new pass
  set kind "[flavour $old] to [flavour $new]"
  dict incr by_pass "$kind ($pass)"
  set inst [get_cells $name]
  set domains {}
  set unit [unit_of $name]
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    foreach clock [get_property $pin clock_domains] { lappend domains [get_name $clock] }
  }
  if {$unit eq ""} { set unit [unit_by_fanout [odb_name $name]] }
  if {$unit eq ""} { set unit "unconstrained" }
  set domains [lsort -unique $domains]
  set domain [expr {[llength $domains] == 0 ? "none" : [llength $domains] == 1 ? [lindex $domains 0] : "several"}]
  dict incr by_domain "$domain|$kind"
  dict incr by_unit "$unit|$kind"
}

set out [open $dir/swap_report.txt w]
puts $out "Swaps of release 1.2 ($::env(SWAPS)), by flow/eco2/report.tcl"
puts $out "\nby flavour and pass"
dict for {key count} $by_pass { puts $out [format "  %-24s %7d" $key $count] }
foreach {title table} [list "by clock domain of the output" $by_domain "by unit" $by_unit] {
  puts $out "\n$title"
  set rows {}
  set kinds {}
  dict for {key count} $table {
    lassign [split $key |] row kind
    dict set rows $row $kind $count
    dict set kinds $kind 1
  }
  set kinds [lsort [dict keys $kinds]]
  puts $out [format "  %-16s %s" "" [join [lmap k $kinds { format %10s $k }] ""]]
  foreach row [lsort [dict keys $rows]] {
    puts $out [format "  %-16s %s" $row [join [lmap k $kinds { format %10d [expr {[dict exists $rows $row $k] ? [dict get $rows $row $k] : 0}] }] ""]]
  }
}
close $out
puts [read [open $dir/swap_report.txt]]
puts "stage time: [expr {[clock seconds] - $stage_start}] s"

# Release 1.2 record: the swaps by flavour, clock domain and unit, on the final database at SS
# in func. A cell's domain is the clock of the data arriving at its output; its unit is the
# first part of its name (u_core's second part too), or for a cell the flow named (_123_,
# holdN, wireN, ...) the unit of the endpoint of the worst path through it.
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
    if {$unit eq ""} {
      foreach end [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $end endpoint]]
        set unit [unit_of $endpoint]
        if {$unit eq ""} { set unit "ports" }
      }
    }
  }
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

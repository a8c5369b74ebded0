# Release 1.4: the worst setup and hold paths through each net of the fix, one corner and mode a
# session as sign-off times them, on a final database with the sign-off session's parasitics.
# Run on 1.3 and on 1.4 (make eco4-paths) for the slacks before and after.
source flow/common.tcl
source flow/eco2/common.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
eco2_load $::env(DB) $corner $mode $::env(SPEF)

set out [open $::env(OUT) w]
puts $out "net\tmode\tcorner\tsetup_ps\tsetup_endpoint\thold_ps\thold_endpoint"
foreach name [split $::env(NETS) " "] {
  set nets [get_nets -quiet $name]
  if {![llength $nets]} {
    puts $out "$name\t$mode\t$corner\t-\tno such net\t-\tno such net"
    continue
  }
  set row [list $name $mode $corner]
  foreach side {max min} {
    set paths [find_timing_paths -through $nets -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      lappend row "-" "unconstrained"
      continue
    }
    set path [lindex $paths 0]
    lappend row [format %.1f [get_property $path slack]] \
      [get_full_name [get_property $path endpoint]]
  }
  puts $out [join $row "\t"]
}
close $out
puts [read [open $::env(OUT)]]

# Every endpoint's worst slack of each check, and whether that path passes a pin of a fix net,
# for the comparison of untouched paths (flow/eco4/paths.py)
set fix_pins {}
foreach name [split $::env(NETS) " "] {
  set nets [get_nets -quiet $name]
  if {![llength $nets]} continue
  foreach pin [get_pins -of_objects $nets] { dict set fix_pins [get_full_name $pin] 1 }
}
set out [open $::env(OUT).endpoints w]
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set touched 0
    foreach point [get_property $path points] {
      if {[dict exists $fix_pins [get_full_name [get_property $point pin]]]} {
        set touched 1
        break
      }
    }
    puts $out [format "%s\t%s\t%.3f\t%d" [get_full_name [get_property $path endpoint]] $side [get_property $path slack] $touched]
  }
}
close $out
puts "stage time: [expr {[clock seconds] - $stage_start}] s"

# ECO on the routed database: time one mode on extracted parasitics, repair what misses and
# route the touched nets again. The next stage extracts once more.
source flow/common.tcl
set mode $::env(MODE)
set input $::env(ECO_IN)
set output $::env(ECO_OUT)

# Hold at the fast corner alone. With both corners loaded, the port budgets count from a
# register chosen for both, which at FF arrives up to 16 ps later than the mean and so hides
# hold misses on input ports.
load_checkpoint $input ff
set_parasitics
read_corner_spef $::env(SPEF) ff
set ::clock_tree_built 1
read_constraints $mode
set block [ord::get_db_block]
set before [slack_table ff]
puts $before

# placement and connections before the repair
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set old_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set old_nets [$net getName] [net_pins $net]
}
global_route -start_incremental

set hold_worst 1e9
foreach end [find_timing_paths -path_delay min -corner ff -group_path_count 1 -endpoint_path_count 1] {
  set hold_worst [expr {min($hold_worst, [get_property $end slack])}]
}
puts [format "eco %s: worst hold %.1f ps at ff" $mode $hold_worst]
if {$hold_worst >= $eco_hold_floor} {
  puts "eco $mode: nothing to repair"
  save_checkpoint $output
  exit
}
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_repair_utilization

# Only new and resized cells move in legalization.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [lindex [dict get $old_cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires go on every net whose pins changed or whose cells moved.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]} { dict set touched $name $net }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco $mode: [expr {[llength [$block getInsts]] - [dict size $old_cells]}] cells added, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $stage_dir/congestion_eco_$mode.rpt
global_connect
check_supplies

detailed_route -output_drc $stage_dir/route_drc_eco_$mode.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations} { fail "$violations routing violations after the $mode ECO, see route_drc_eco_$mode.rpt" }

save_checkpoint $output
puts "before the ECO:\n$before"
puts "after the ECO, with the touched nets unextracted:\n[slack_table ff]"

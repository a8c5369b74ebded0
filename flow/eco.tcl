# ECO on the routed database, one mode at one corner: time it on the extracted parasitics and
# repair what misses (setup at SS, hold at FF). New and resized cells are legalized and the
# nets they touch are listed for eco_route.tcl, which routes them once for every round.
source flow/common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)

# One corner a session. With both loaded, the port budgets count from a register chosen for
# both, which at FF arrived 16 ps after the mean and hid hold misses on input ports.
load_checkpoint $::env(ECO_IN) $corner
set_parasitics
read_corner_spef $::env(SPEF) $corner
set ::clock_tree_built 1
read_constraints $mode
set block [ord::get_db_block]
set check [expr {$corner eq "ss" ? "max" : "min"}]
set before [slack_table $corner]
puts $before

set worst 1e9
foreach end [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 -endpoint_path_count 1] {
  set worst [expr {min($worst, [get_property $end slack])}]
}
set floor [expr {$check eq "max" ? 0 : $eco_hold_floor}]
puts [format "eco %s %s: worst %s slack %.1f ps" $mode $corner [expr {$check eq "max" ? "setup" : "hold"}] $worst]
if {$worst >= $floor} {
  puts "eco $mode $corner: nothing to repair"
  save_checkpoint $::env(ECO_OUT)
  exit
}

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

if {$check eq "max"} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap \
    -max_utilization $max_repair_utilization
} else {
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_repair_utilization
}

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

# nets whose pins changed or whose cells moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]} { dict set touched $name 1 }
}
set list [open $stage_dir/eco_touched.txt a]
foreach name [dict keys $touched] { puts $list $name }
close $list
puts "eco $mode $corner: [expr {[llength [$block getInsts]] - [dict size $old_cells]}] cells added, [dict size $touched] nets to route again"
puts "after the repair, with the touched nets on their old wires:\n[slack_table $corner]"
save_checkpoint $::env(ECO_OUT)

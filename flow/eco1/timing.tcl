# Timing round on the routed ECO database, one mode at one corner (setup at SS, hold at FF).
# The repair only adds buffers and sizes or moves the patch's own cells.
source flow/common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)

# One corner a session, so that port budgets count from that corner's mean clock arrival
load_checkpoint $::env(ECO_IN) $corner
set_parasitics
read_corner_spef $::env(SPEF) $corner
set ::clock_tree_built 1
read_constraints $mode
set block [ord::get_db_block]
set check [expr {$corner eq "ss" ? "max" : "min"}]
puts [slack_table $corner]

set worst 1e9
foreach end [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 -endpoint_path_count 1] {
  set worst [expr {min($worst, [get_property $end slack])}]
}
set floor [expr {$check eq "max" ? 0 : $eco_hold_floor}]
puts [format "eco1 %s %s: worst %s slack %.1f ps" $mode $corner [expr {$check eq "max" ? "setup" : "hold"}] $worst]
if {$worst >= $floor} {
  puts "eco1 $mode $corner: nothing to repair"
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
  if {![$net isSpecial]} { dict set old_nets [$net getName] [net_pins $net] }
}

# Start cells are locked, and for setup also kept from sizing. Hold repair only adds buffers,
# and with dont_touch on the start cells it stops with RSZ-3009 on the first net whose loads
# are all start cells, since it may not buffer in front of them. So hold rounds lock them only,
# and the check after the repair holds every start cell to its master and place either way.
set file [open $stage_dir/start_cells.txt]
set start_names [split [string trim [read $file]] \n]
close $file
set held {}
set kept {}
foreach name $start_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "start cell $name is missing" }
  if {$check eq "max"} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "start cells: [llength $start_names], [llength $held] locked, [llength $kept] kept from sizing"

# After an earlier round the touched nets have no wires, so repair_timing no longer takes the
# database as routed and would time the nets it creates with no wire at all (EST-0027,
# runs/r14_eco_routing_cause.rst). We set the parasitics source of a routed database, under
# which it routes each new net globally and estimates it from that route.
est::set_parasitics_src "detailed_routing"

# Setup repair stopped with a segmentation fault inside the global router, which holds no routes
# of the loaded database (rebuffering asked it for pin grid positions, sizing marked nets dirty).
# So the setup round routes globally first, and it sizes only, as rebuffering was not tried with
# the router loaded.
if {$check eq "max"} {
  global_route -allow_congestion
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap \
    -max_utilization $max_repair_utilization
} else {
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_repair_utilization
}

# new and resized patch cells are legalized around the locked start cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [lindex [dict get $old_cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst [concat $locked $held] { $inst setPlacementStatus PLACED }
foreach inst $kept { $inst setDoNotTouch 0 }
check_placement -verbose

set changed 0
foreach name $start_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict get $old_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
    puts "start cell changed: $name"
  }
}
if {$changed} { fail "$changed start cells were removed, resized or moved" }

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
set list [open $stage_dir/eco1_touched.txt a]
foreach name [dict keys $touched] { puts $list $name }
close $list
puts "eco1 $mode $corner: [expr {[llength [$block getInsts]] - [dict size $old_cells]}] cells added, [dict size $touched] nets to route again"
puts "after the repair, with the touched nets on their old wires:\n[slack_table $corner]"
save_checkpoint $::env(ECO_OUT)

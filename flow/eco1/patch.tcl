# Functional ECO, step 2: copy the changed cones of the new netlist into the routed 1.0 database
source flow/common.tcl
set start_dir $::env(START_DIR)
read_libraries
read_db $start_dir/final/$design.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Names from the netlist reach the database with their brackets escaped, ports excepted.
proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}

proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# start state
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set start_nets [$net getName] [net_pins $net] }
}

# patch description
set file [open $stage_dir/eco_patch.txt]
set edges {}
set cells {}
set endpoints {}
set new_registers {}
foreach line [split [string trim [read $file]] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    edge { dict set edges [lindex $fields 1] [lrange $fields 2 end] }
    cell { lappend cells [lrange $fields 1 end] }
    endpoint { lappend endpoints [lrange $fields 1 end] }
    new_register { lappend new_registers [lrange $fields 1 end] }
  }
}
close $file
puts "patch: [llength $cells] cells, [dict size $edges] boundary signals, [llength $endpoints] endpoints, [llength $new_registers] new registers"

# boundary signals on the nets that carry them in the database
set nets {}
dict for {name edge} $edges {
  lassign $edge kind object pin
  switch $kind {
    register {
      set inst [$block findInst [db_name $object]]
      if {$inst eq "NULL"} { fail "register $object is not in the database" }
      dict set nets $name [[$inst findITerm QN] getNet]
    }
    port {
      set net [[$block findBTerm $object] getNet]
      set loads [lsearch -all -inline -not -exact [$net getITerms] [driver $net]]
      if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      dict set nets $name $net
    }
    pin {
      set inst [$block findInst [db_name $object]]
      if {$inst eq "NULL"} { fail "instance $object is not in the database" }
      dict set nets $name [[$inst findITerm $pin] getNet]
    }
    new_register { }
    const { }
    default { fail "boundary signal $name of kind $kind" }
  }
}
set list [open $stage_dir/boundary_map.txt w]
dict for {name net} $nets { puts $list "$name\t[join [dict get $edges $name] \t]\t[$net getName]" }
close $list

# New nets carry the prefix. A constant gets a tie cell of its own at every load.
set ties 0
proc patch_net {name} {
  global nets block
  if {[dict exists $nets $name]} { return [dict get $nets $name] }
  set net [odb::dbNet_create $block eco1_[db_name $name]]
  if {$net eq "NULL"} { fail "net eco1_$name exists already" }
  dict set nets $name $net
  return $net
}

proc connect_pin {iterm name} {
  global edges block db tie_hi tie_lo ties added
  if {[dict exists $edges $name] && [lindex [dict get $edges $name] 0] eq "const"} {
    set tie [expr {[lindex [dict get $edges $name] 1] ? $tie_hi : $tie_lo}]
    incr ties
    set inst [odb::dbInst_create $block [$db findMaster [lindex $tie 0]] eco1_tie_$ties]
    set net [odb::dbNet_create $block eco1_tie_$ties]
    [$inst findITerm [lindex $tie 1]] connect $net
    lappend added $inst
    $iterm connect $net
    return
  }
  $iterm connect [patch_net $name]
}

# copied cells
set added {}
foreach cell $cells {
  set pins [lassign $cell name master]
  set inst [odb::dbInst_create $block [$db findMaster $master] eco1_[db_name $name]]
  if {$inst eq "NULL"} { fail "could not create $name ($master)" }
  lappend added $inst
  foreach {pin net} $pins { connect_pin [$inst findITerm $pin] $net }
}

# New registers are scan flops from the start, named as in the new netlist.
set new_flops {}
foreach register $new_registers {
  set neighbours [lassign $register name master d qn]
  regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} $master -> base suffix
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $base]$suffix] [db_name $name]]
  lappend added $inst
  connect_pin [$inst findITerm D] $d
  [$inst findITerm QN] connect [patch_net $qn]
  lappend new_flops $inst $neighbours
}

# A start net that gains five loads or more feeds them through a buffer of its own. Without
# it the eight new loads on the core reset slowed the clock-gate enables behind that net by
# 40 ps, and setup repair can neither size start cells nor buffer in front of them.
set boundary_buffers 0
dict for {name edge} $edges {
  if {[lindex $edge 0] ni {register port pin}} continue
  set net [dict get $nets $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $added [$iterm getInst]] >= 0 && [$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] < 5} continue
  incr boundary_buffers
  set buffered [odb::dbNet_create $block eco1_buffered_[$net getName]]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco1_boundary_$boundary_buffers]
  lappend added $buffer
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
}
puts "patch: $boundary_buffers boundary nets buffered for their new loads"

# Changed endpoints: the old driver nets are kept for the sweep that follows.
set released {}
foreach endpoint $endpoints {
  lassign $endpoint kind object pin net
  if {$kind eq "register"} {
    set iterm [[$block findInst [db_name $object]] findITerm D]
  } else {
    set buffer [[driver [[$block findBTerm $object] getNet]] getInst]
    if {![is_buffer $buffer]} { fail "output $object has no port buffer" }
    set iterm [$buffer findITerm A]
  }
  lappend released [[$iterm getNet] getName]
  $iterm disconnect
  connect_pin $iterm $net
}
global_connect

# Gates left without loads are removed, and then their drivers in turn. Registers, macros,
# taps, ties at ports and everything on a clock net stay.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|TAPCELL|ICG|FILLER)} [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} { return 0 }
  }
  return 1
}
set removed {}
set work $released
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  set driver [driver $net]
  if {$driver eq "NULL" || [llength [$net getITerms]] > 1} continue
  set inst [$driver getInst]
  if {![removable $inst]} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$input isSpecial] && $input ne $net} { lappend work [$input getName] }
  }
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set list [open $stage_dir/removed_cells.txt w]
puts $list [join $removed \n]
close $list

# Placement: each new cell at the centroid of what it connects to. A new cell counts once it
# has a place, and a start net only by its driver, so that a boundary signal with many loads
# does not pull the cone away. Passes go on until every cell has a place, and five more.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed {}
set settle 0
for {set pass 0} {$pass < 200 && $settle < 5} {incr pass} {
  if {[dict size $placed] == [llength $added]} { incr settle }
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      if {[string match eco1_* [$net getName]]} {
        set others [$net getITerms]
      } else {
        set others [list [driver $net]]
      }
      foreach other $others {
        if {$other eq "NULL"} continue
        set peer [$other getInst]
        if {$peer eq $inst || ([lsearch -exact $added $peer] >= 0 && ![dict exists $placed [$peer getName]])} continue
        lassign [centre $peer] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} { fail "no place found for [$inst getName]" }
}

# Scan chains, traced from scan_in through the link buffers
proc link_end {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
      if {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getBTerms]] && [string match scan_out* [[lindex [$output getBTerms] 0] getName]]} { return $iterm }
        lappend queue $output
      }
    }
  }
  return NULL
}
proc trace_chain {chain} {
  global block
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set end [link_end $net]
    if {$end eq "NULL"} { fail "scan chain $chain breaks after [llength $members] flops" }
    if {[[$end getMTerm] getName] ne "SI"} { return $members }
    lappend members [$end getInst]
    set net [[[$end getInst] findITerm QN] getNet]
  }
}
set chains {}
set chain_of {}
for {set chain 0} {$chain < 16} {incr chain} {
  set members [trace_chain $chain]
  foreach flop $members { dict set chain_of [$flop getName] $chain }
  lappend chains $members
}

# Each new register joins the clock leaf and the chain of its nearest neighbour on the same
# clock net in the new netlist, right after that neighbour.
foreach {inst neighbours} $new_flops {
  lassign [centre $inst] x y
  set best NULL
  foreach name $neighbours {
    set other [$block findInst [db_name $name]]
    if {$other eq "NULL" || [regexp {(^|\.)stage1_q} $name]} continue
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { fail "no neighbour for [$inst getName]" }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set end [link_end [[$best findITerm QN] getNet]]
  [$inst findITerm SI] connect [$end getNet]
  $end disconnect
  $end connect [[$inst findITerm QN] getNet]
  set chain [dict get $chain_of [$best getName]]
  set members [lindex $chains $chain]
  set position [lsearch -exact $members $best]
  lset chains $chain [linsert $members [expr {$position + 1}] $inst]
  dict set chain_of [$inst getName] $chain
  puts [format "new register %s: clock %s, chain %d after %s (%.1f um away)" [$inst getName] \
    [[[$inst findITerm CLK] getNet] getName] $chain [$best getName] [expr {$best_distance / double($dbu)}]]
}

# the chains as stitched now, traced again from their ports
for {set chain 0} {$chain < 16} {incr chain} {
  if {[trace_chain $chain] ne [lindex $chains $chain]} { fail "scan chain $chain does not trace as planned" }
}

set start_chains [open $start_dir/scan_chains.txt]
set clocks [lmap line [lrange [split [string trim [read $start_chains]] \n] 1 end] { lindex $line 1 }]
close $start_chains
set report [open $stage_dir/scan_chains.txt w]
puts $report [format "%-6s %-10s %6s %11s  %s" chain clock length inversions "first flop, last flop"]
set chain 0
foreach members $chains {
  set length [llength $members]
  puts $report [format "%-6d %-10s %6d %11d  %s %s" $chain [lindex $clocks $chain] $length $length \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr chain
}
close $report

# Legalize with every start cell locked, fill removed first
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
check_supplies

# no start cell moved or changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master location
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
    incr moved
    if {$moved <= 10} { puts "start cell changed: $name" }
  }
}
if {$moved} { fail "$moved start cells moved or changed" }
puts "start cells unchanged: every one in place with its master"

# start cells, which the timing rounds hold in place
set list [open $stage_dir/start_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { puts $list [$inst getName] }
}
close $list

# nets to route: new ones and those whose pins changed
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} { lappend touched $name }
}
set list [open $stage_dir/patch_touched.txt w]
puts $list [join [lsort $touched] \n]
close $list

set fills 0
dict for {name cell} $start_cells { if {[string match FILLER* [lindex $cell 0]]} { incr fills } }
puts "eco1 patch: registers changed [llength [lsearch -all -index 0 $endpoints register]],\
 registers added [llength $new_registers], cells added [expr {[llength $added] + $ties}],\
 cells removed [llength $removed] (and $fills fill cells), nets to route [llength $touched]"

write_verilog $stage_dir/1_patch.v
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $stage_dir/placed.png
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $stage_dir/placed_small.png
save_checkpoint 1_patch.odb

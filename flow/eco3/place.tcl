# Spare modules into the free sites of the 1.2 database: fill leaves the windows that
# flow/eco3/plan.py chose, the spares and their ties take them, and the rest of each window
# is filled again. No 1.2 cell moves. Tie nets are connected here and routed later.
source flow/common.tcl
source flow/eco3/settings.tcl
read_db $::env(ECO_IN)
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} { read_lef $eco3_rvt_lef }
set block [ord::get_db_block]

set placements {}
set file [open $::env(PLACEMENTS)]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || $line eq ""} continue
  lappend placements [split $line \t]
}
close $file

# cells by row, fill apart
set fill_by_row {}
set cells_by_row {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box xMax] $inst]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    dict lappend fill_by_row [$box yMin] $entry
  } elseif {[$box getDY] == 270} {
    dict lappend cells_by_row [$box yMin] $entry
  }
}

# fill leaves each window; any other cell there stops the stage
set gone {}
foreach entry $placements {
  lassign $entry name master_name x y orient module group kind
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { fail "no master $master_name" }
  set x1 [expr {$x + [$master getWidth]}]
  if {[dict exists $cells_by_row $y]} {
    foreach cell [dict get $cells_by_row $y] {
      lassign $cell a b inst
      if {$a < $x1 && $b > $x} { fail "$name overlaps [$inst getName]" }
    }
  }
  if {[dict exists $fill_by_row $y]} {
    foreach cell [dict get $fill_by_row $y] {
      lassign $cell a b inst
      if {$a < $x1 && $b > $x} { dict set gone [$inst getName] $inst }
    }
  }
}
dict for {name inst} $gone { odb::dbInst_destroy $inst }
puts "eco3 place: [dict size $gone] fill cells leave the windows"

# spares and ties
set inputs {}
foreach entry $placements {
  lassign $entry name master_name x y orient module group kind
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  if {$inst eq "NULL"} { fail "could not create $name" }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set tie_net ${module}_tie$group
  if {[string match tie* $kind]} {
    set net [odb::dbNet_create $block $tie_net]
    $net setSigType SIGNAL
    [$inst findITerm [lindex $eco3_tie 1]] connect $net
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { dict lappend inputs $tie_net $iterm }
    }
  }
}
dict for {tie_net iterms} $inputs {
  set net [$block findNet $tie_net]
  if {$net eq "NULL"} { fail "no tie cell for $tie_net" }
  foreach iterm $iterms { $iterm connect $net }
}
puts "eco3 place: [llength $placements] cells, [dict size $inputs] tie nets"

# the rest of each window, next to RVT cells with RVT fill
filler_placement -prefix FILLER_ECO3_ [concat $filler_cells FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R]
global_connect

# so that no later repair takes a spare or its tie
foreach entry $placements {
  set inst [$block findInst [lindex $entry 0]]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { [$iterm getNet] setDoNotTouch 1 }
  }
}
check_supplies
check_placement -verbose

write_db $stage_dir/placed.odb
write_def $stage_dir/placed.def
puts "stage time: [expr {[clock seconds] - $stage_start}] s"

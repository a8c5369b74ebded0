# Scan chains by location, port buffers
source flow/common.tcl
load_checkpoint 7_repair.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [lindex [clock_source [[$inst findITerm CLK] getNet]] 0]
  if {$clock eq ""} { fail "no clock port behind [$inst getName]" }
  dict lappend flops $clock $inst
}
dict for {clock members} $flops { puts "$clock: [llength $members] scan flops" }

# Chains 0 to 3 take the lanes, 4 hclk and 5 to 15 core_clk.
set chain_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk}
lappend chain_clocks {*}[lrepeat $core_chains core_clk]
if {[llength $chain_clocks] != 16} { fail "[llength $chain_clocks] chains planned, the block has 16 scan ports" }
foreach clock [dict keys $flops] {
  if {$clock ni $chain_clocks} { fail "scan flops on $clock, which has no chain" }
}

# Order each domain's flops along a snake of vertical strips, west to east, and cut it
# into equal pieces, so that every chain covers one compact area.
proc snake {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $strip)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}

# A chain must not end on a synchronizer's first stage or a reset synchronizer: scan_out
# would then be a second load on it.
proc sync_stage {inst} {
  regexp {(^|\.)stage1_q|^u_rst_[a-z0-9]+\.stage[12]_q} [$inst getName]
}

set strip [expr {round($scan_strip * $dbu)}]
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set count [llength [lsearch -all $chain_clocks $clock]]
  set ordered [snake [dict get $flops $clock] $strip]
  set total [llength $ordered]
  for {set piece 0} {$piece < $count} {incr piece} {
    set first [expr {$piece * $total / $count}]
    set last [expr {($piece + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [sync_stage [lindex $members $end]]} { incr end -1 }
    if {$end < [llength $members] - 1} {
      set moved [lindex $members $end]
      set members [linsert [lreplace $members $end $end] end $moved]
    }
    lappend chains $clock $members
  }
}

# Stitch: scan_in[i] into the first SI, each QN into the next SI, the last QN into the
# buffer that synthesis left on scan_out[i] (its input was tied low).
set report [open $stage_dir/scan_chains.txt w]
puts $report [format "%-6s %-10s %6s %11s  %s" chain clock length inversions "first flop, last flop"]
set chain 0
set tied {}
foreach clock $chain_clocks {
  set index [lsearch -exact $chains $clock]
  set members [lindex $chains [expr {$index + 1}]]
  set chains [lreplace $chains $index [expr {$index + 1}]]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }

  set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer NULL
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "NULL"} { fail "scan_out\[$chain\] has no driver" }
  set input [$buffer findITerm A]
  lappend tied [$input getNet]
  $input disconnect
  $input connect $net

  # every flop inverts, since SDFH has only QN
  set length [llength $members]
  puts $report [format "%-6d %-10s %6d %11d  %s %s" $chain $clock $length $length \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr chain
}
close $report

# tie cells left without loads
foreach net [lsort -unique $tied] {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr loads }
  }
  if {!$loads} {
    foreach tie $ties { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
  }
}

# One tie cell for each load, next to it. Synthesis left a single tie low whose net
# crossed the die once the chains took scan_out from it.
repair_tie_fanout [join $tie_lo /]
repair_tie_fanout [join $tie_hi /]

# a buffer at every port, lane port buffers in their lane region
read_constraints
set_parasitics
buffer_ports -inputs -outputs
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[regexp {^lane_[a-z_]+?([0-3])(\[|$)} [$bterm getName] -> lane]} {
        [$block findGroup lane_cluster$lane] addInst $inst
      }
    }
  }
}

detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constrained

report_design_area
save_checkpoint 9_stitch.odb

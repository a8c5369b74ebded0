# Clock trees, then setup and hold repair with the trees propagated
source flow/common.tcl
load_checkpoint 9_stitch.odb
read_constraints
set_parasitics
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]

# Clock gates in SLVT. A gate in front of a macro drives its clock pin (25 fF) with no
# buffer between, so it gets a stronger cell to keep that pin's slew and delay near the
# registers'.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set cell $clock_gate_cell
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set cell $macro_clock_gate_cell }
  }
  $inst swapMaster [$db findMaster $cell]
}

# One tree per clock port. The core tree fans out to its clock gates, and each gate's
# own net gets a tree below it.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets
report_cts

# The tree builder puts each root buffer at the middle of its sinks, which leaves the
# port's driver a long wire (72 ps at SS on core_clk). Root buffers go next to their port.
set core [$block getCoreArea]
foreach clock [all_clocks] {
  set port [$block findBTerm [get_name [lindex [get_property $clock sources] 0]]]
  set pin [$port getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { $inst setLocation $x $y }
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [clock_spread max]

# The tree builder balances the gated branches only roughly: the deepest ones (up to 2,050
# registers behind one gate) start about 90 ps before the latest macro pins. A buffer goes in
# front of each gate whose earliest register is more than the skew budget ahead of the
# latest sink, as long as its latest one stays behind that sink.
proc gate_sinks {} {
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "core_clk"} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gate ""
    while {$gate eq ""} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} { set gate $inst; break }
      set net [[$inst findITerm A] getNet]
    }
    dict lappend groups $gate $pin
  }
  return $groups
}

proc late_range {pins} {
  set arrivals {}
  foreach pin $pins { lappend arrivals [get_property $pin arrival_max_rise] }
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

set groups [gate_sinks]
lassign [late_range [concat {*}[dict values $groups]]] earliest latest
set limit [expr {$latest - $clock_skew_budget}]
set delayed 0
dict for {gate pins} $groups {
  if {$gate eq ""} continue
  lassign [late_range $pins] low high
  set step 0.0
  while {$low < $limit && $high + $step < $latest} {
    insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell $clock_delay_cell \
      -buffer_name clock_delay_$delayed -net_name clock_delay_net_$delayed
    incr delayed
    estimate_parasitics -placement
    lassign [late_range $pins] next high
    set step [expr {$next - $low}]
    set low $next
  }
}
puts "clock gates delayed: $delayed buffers, late limit [format %.1f $limit] ps"
puts [clock_spread max]
report_clock_skew -setup -scenes ss

# Port budgets now count from the trees' mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization
repair_timing -hold -hold_margin $tree_hold_margin -max_utilization $max_repair_utilization

detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area
save_checkpoint 10_cts.odb

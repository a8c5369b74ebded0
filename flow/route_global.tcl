# Global routing and antenna check
source flow/common.tcl
load_checkpoint 11_shift_hold.odb
set ::clock_tree_built 1
read_constraints
set_parasitics

foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $stage_dir/congestion.rpt -verbose

# Repair with the routes' parasitics, then route again what legalization moved
estimate_parasitics -global_routing
puts [slack_table]
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization
repair_timing -hold -hold_margin $tree_hold_margin -max_utilization $max_repair_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
puts [slack_table]
puts [clock_spread max]
puts [clock_spread min]

# ASAP7's technology LEF has no antenna rules and the kit no diode, so this only confirms
# that nothing needs repair.
check_antennas -report_file $stage_dir/antenna.rpt
if {[ant::antenna_violation_count] > 0} { fail "antenna violations, see antenna.rpt" }

save_checkpoint 12_global_route.odb

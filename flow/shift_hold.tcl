# Hold in scan shift, where one clock drives every tree and the crossings become timed paths
source flow/common.tcl
load_checkpoint 10_cts.odb
set ::clock_tree_built 1
read_constraints shift
set_parasitics
estimate_parasitics -placement
puts [slack_table]

repair_timing -hold -hold_margin $tree_hold_margin -max_utilization $max_repair_utilization

detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
puts [slack_table]
report_design_area
save_checkpoint 11_shift_hold.odb

# Timing repair at placement, slow and fast corners loaded together
source flow/common.tcl
load_checkpoint 6_detail_place.odb
read_constraints
set_parasitics
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization

detailed_placement
check_placement -verbose
global_connect
check_supplies

report_design_area
save_checkpoint 7_repair.odb

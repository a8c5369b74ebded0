# Global placement, timing driven, with the lane clusters held in their regions
source flow/common.tcl
load_checkpoint 4_scan.odb
read_constraints
set_parasitics

check_constrained
check_macros
check_supplies

global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding

report_design_area
save_checkpoint 5_global_place.odb

# Detailed routing
source flow/common.tcl
load_checkpoint 12_global_route.odb
set_parasitics

detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations} { fail "$violations routing violations, see route_drc.rpt" }

save_checkpoint 13_detail_route.odb

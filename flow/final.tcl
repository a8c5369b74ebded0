# Fill, final database and netlist, extracted timing, layout picture
source flow/common.tcl
load_checkpoint 14_eco.odb

filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies

# The database and DEF are written before extraction, which drops the router's patches.
set final $stage_dir/final
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v

set ::clock_tree_built 1
read_constraints
set_parasitics
extract_routed $final/$design.spef

set out [open $stage_dir/final_report.txt w]
puts $out [slack_table]
puts $out ""
puts $out [clock_spread max]
puts $out [clock_spread min]
close $out
puts [read [open $stage_dir/final_report.txt]]
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_design_area

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $stage_dir/routed.png
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $stage_dir/routed_small.png
puts "stage time: [expr {[clock seconds] - $stage_start}] s"

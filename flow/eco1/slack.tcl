# Setup and hold of one mode at SS and FF on extracted parasitics, as the final report reads them
source flow/common.tcl
set mode $::env(MODE)
load_checkpoint $::env(ECO_IN)
set_parasitics
read_corner_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $mode
set table [slack_table]
puts $table
set out [open $::env(OUT) w]
puts $out $table
close $out

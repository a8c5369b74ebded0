# Constraints of one mode on the scan netlist: every query matches, every endpoint is timed
source flow/common.tcl
load_checkpoint 4_scan.odb
read_constraints $::env(MODE)
check_constrained
puts "constraints/$::env(MODE).sdc: clean"

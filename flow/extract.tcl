# Parasitics of a routed checkpoint, for the ECO that follows
source flow/common.tcl
load_checkpoint $::env(ECO_IN)
set_parasitics
extract_routed $::env(SPEF)
puts "stage time: [expr {[clock seconds] - $stage_start}] s"

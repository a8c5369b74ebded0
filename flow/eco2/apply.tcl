# Release 1.2: the checked swap list made on the 1.1 final database. Each listed cell gets the
# master of its new flavour, which has the same footprint and pin shapes, in place; no cell
# moves and no wire, via or fill changes. Writes the final database, DEF, netlist and
# parasitics, and the final report.
source flow/common.tcl
source flow/eco2/common.tcl
set final $stage_dir/final
file mkdir $final

# both corners, every flavour; then the 1.1 database with the RVT masters added
source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [concat [cell_libs [string toupper $corner] $eco2_vts] $macro_libs] { read_liberty -corner $corner $lib }
}
read_db $::env(ECO_IN)
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} { read_lef $eco2_rvt_lef }
set block [ord::get_db_block]

set swaps [read_swaps $::env(SWAPS)]
set counts {}
dict for {name entry} $swaps {
  lassign $entry old new pass
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL"} { fail "swap list names $name, which is not in the database" }
  set master [$inst getMaster]
  if {[$master getName] ne $old} { fail "$name is [$master getName], the swap list expects $old" }
  set target [[ord::get_db] findMaster $new]
  if {$target eq "NULL"} { fail "no master $new" }
  if {[$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} {
    fail "$new is not the footprint of $old"
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  if {![$inst swapMaster $target]} { fail "swapMaster refused $name: $old to $new" }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { fail "$name moved in the swap" }
  dict incr counts "[flavour $old] to [flavour $new]"
}
dict for {kind count} $counts { puts "eco2 apply: $count $kind" }
global_connect
check_supplies
check_placement -verbose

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
puts "stage time: [expr {[clock seconds] - $stage_start}] s"

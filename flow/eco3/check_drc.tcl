# The router's rule checker on the final database, where the tie nets and the 1.2 nets are
# ordinary wiring again: the scratch session sees the held nets as special wiring, to which it
# does not apply every rule (LEF58 corner spacing on M2 among them).
source flow/common.tcl
read_db $stage_dir/final/$design.odb
set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} { fail "the final database has no gcell grid" }
set core [$block getCoreArea]
drt::check_drc -box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
  -output_file $stage_dir/check_drc.rpt -marker_name eco3
puts "eco3 check_drc: [[$block findMarkerCategory eco3] getMarkerCount] markers"
puts "stage time: [expr {[clock seconds] - $stage_start}] s"

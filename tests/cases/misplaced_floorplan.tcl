# A floorplan that check_floorplan must reject: bank 3 turned away from its channel and
# pushed into it, and a timing port pin moved to the north edge.
read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {bank[^0-9]*3[^0-9]} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation [expr {$x - 4 * $dbu}] $y
    $inst setPlacementStatus FIRM
  }
}

set bterm [$block findBTerm tmg_corr_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]

write_db $::env(OUT)

# A die that check_floorplan must reject: 2 um wider than 3:2 on the east side, core unchanged.
read_db $::env(IN)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 2 * [$block getDbUnitsPerMicron]}] [$die yMax]]
write_db $::env(OUT)

# Cells that the slvt check must reject: every third standard cell takes its SLVT twin, and
# every scan flop its x4 size, which lifts the starting utilization by about two points.
read_db $::env(IN)
set db [ord::get_db]
set block [ord::get_db_block]

set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[regsub {^SDFHx[1-3]_} $name SDFHx4_ bigger]} {
    $inst swapMaster [$db findMaster $bigger]
    set name $bigger
  }
  if {[incr count] % 3 == 0 && [regsub {_L$} $name _SL twin] && [$db findMaster $twin] ne "NULL"} {
    $inst swapMaster [$db findMaster $twin]
  }
}
write_db $::env(OUT)

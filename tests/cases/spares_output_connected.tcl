# A spare output that the spares check must reject: the inverter of the first spare module by
# name drives the input net of the nearest function cell.
read_db $::env(IN)
set block [ord::get_db_block]

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z0-9]+_[0-9]{2}_inv1$} [$inst getName]]} { dict set spares [$inst getName] $inst }
}
if {![dict size $spares]} { error "no spare inverter in $::env(IN)" }
set spare [dict get $spares [lindex [lsort [dict keys $spares]] 0]]
lassign [$spare getLocation] x y

set best ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
  set input [$inst getFirstInput]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "SIGNAL"} continue
  lassign [$inst getLocation] cell_x cell_y
  set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set net [$input getNet]
  }
}

# dont_touch forbids the connection, so it is cleared around it
$spare setDoNotTouch 0
[$spare findITerm Y] connect $net
$spare setDoNotTouch 1
puts "[$spare getName]/Y now drives [$net getName]"
write_db $::env(OUT)

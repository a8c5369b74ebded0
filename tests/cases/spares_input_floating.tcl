# A floating spare input that the spares check must reject: pin B of the NAND2 of the first
# spare module by name is taken off its tie net.
read_db $::env(IN)
set block [ord::get_db_block]

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z0-9]+_[0-9]{2}_nand2$} [$inst getName]]} { dict set spares [$inst getName] $inst }
}
if {![dict size $spares]} { error "no spare NAND2 in $::env(IN)" }
set spare [dict get $spares [lindex [lsort [dict keys $spares]] 0]]

# dont_touch forbids the change, so it is cleared around it
set pin [$spare findITerm B]
set net [$pin getNet]
if {$net eq "NULL"} { error "[$spare getName]/B is already floating" }
set net_kept [$net isDoNotTouch]
$net setDoNotTouch 0
$spare setDoNotTouch 0
$pin disconnect
$spare setDoNotTouch 1
$net setDoNotTouch $net_kept
puts "[$spare getName]/B floating"
write_db $::env(OUT)

# A spare module that the spares check must miss: every cell and tie net of the first module
# by name is deleted.
read_db $::env(IN)
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z0-9]+_[0-9]{2})_} [$inst getName] -> module]} { lappend names $module }
}
if {![llength $names]} { error "no spare module in $::env(IN)" }
set module [lindex [lsort $names] 0]

# dont_touch forbids the deletion, so it is cleared first
foreach net [$block getNets] {
  if {[string match ${module}_tie* [$net getName]]} { $net setDoNotTouch 0 }
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match ${module}_* [$inst getName]]} continue
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
foreach net [$block getNets] {
  if {[string match ${module}_tie* [$net getName]]} { odb::dbNet_destroy $net }
}
puts "removed $module: $removed cells"
write_db $::env(OUT)

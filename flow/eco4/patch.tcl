# Release 1.4: the fix's connections on the 1.3 final database. Each claimed spare leaves its
# tie nets and takes the fix's nets; the connect edits move 1.3 pins; no cell is added, removed,
# moved or resized. Every net whose pins change loses its wires, to be routed again with every
# other wire held (flow/eco4/route.tcl).
source flow/common.tcl
source flow/eco4/common.tcl
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set edits [read_fix $eco4_fix_file]
set kinds [read_modules $eco4_module_file]
set claims [read_claims $::env(CLAIMS)]
set cells_before [llength [$block getInsts]]

# nets whose pins change, by name, with what happened to them
set touched {}
proc touch {net why} {
  global touched
  dict lappend touched [$net getName] $why
}
proc net_for {name} {
  set net [find_net $name]
  if {$net ne ""} { return $net }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  touch $net "new"
  return $net
}

# Claimed spares leave their tie nets. 1.3 set them and their tie nets dont_touch, which the
# database enforces on every connection: the edits lift it, and it is set again at the end.
set untouched {}
dict for {gate spare} $claims {
  set inst [find_inst $spare]
  $inst setDoNotTouch 0
  lappend untouched $inst
  set kind [spare_kind $spare]
  set group [lindex [dict get $kinds $kind] 1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne [tie_net_name $spare $group]} {
        fail "$spare/[[$iterm getMTerm] getName] is not on its tie net: the spare is not free"
      }
      touch $net "loses $spare/[[$iterm getMTerm] getName]"
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend untouched $net
      }
      $iterm disconnect
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      fail "$spare/[[$iterm getMTerm] getName] drives [$net getName]: the spare is not free"
    }
  }
}

foreach edit $edits {
  if {[lindex $edit 0] eq "connect"} {
    lassign $edit - name pin before after
    set inst [find_inst $name]
    set iterm [find_iterm $inst $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [sta_name [$old getName]] ne $before} { fail "$name/$pin is not on $before" }
    set new [net_for $after]
    touch $old "loses $name/$pin"
    $iterm disconnect
    $iterm connect $new
    touch $new "gains $name/$pin"
  } else {
    lassign $edit - gate kind pin netname
    if {![dict exists $claims $gate]} { fail "gate $gate has no claimed spare" }
    set spare [dict get $claims $gate]
    if {[spare_kind $spare] ne $kind} { fail "gate $gate is a $kind, and $spare is not" }
    set iterm [find_iterm [find_inst $spare] $pin]
    set net [net_for $netname]
    $iterm connect $net
    touch $net "gains $spare/$pin"
  }
}

# every touched net loses its wires; a net must keep one driver and a load
set out [open $stage_dir/touched.txt w]
puts $out "# nets whose pins change in release 1.4, written by flow/eco4/patch.tcl"
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  incr loads [llength [$net getBTerms]]
  if {$drivers != 1 || $loads < 1} { fail "$name has $drivers drivers and $loads loads after the fix" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $out "[sta_name $name]\t[join [dict get $touched $name] {, }]"
  puts "eco4 patch: [sta_name $name]: [join [dict get $touched $name] {, }]"
}
close $out
foreach object [lsort -unique $untouched] { $object setDoNotTouch 1 }
if {[llength [$block getInsts]] != $cells_before} { fail "the cell count changed" }
puts "eco4 patch: [dict size $touched] nets touched, [dict size $claims] spares claimed, no cell added or removed"

write_db $stage_dir/1_patch.odb
write_def $stage_dir/1_patch.def
write_verilog $stage_dir/1_patch.v
puts "stage time: [expr {[clock seconds] - $stage_start}] s"

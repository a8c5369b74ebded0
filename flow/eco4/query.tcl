# Release 1.4: the spares that the fix claims. For each spare gate of flow/eco4/fix.tsv, in the
# file's order, the free spare of its kind whose summed distance to the nearest pin of each of
# the gate's nets (as the fix leaves them, with the gates chosen before it) is least.
source flow/common.tcl
source flow/eco4/common.tcl
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set edits [read_fix $eco4_fix_file]
set kinds [read_modules $eco4_module_file]

proc centre {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# pins of each net that the fix touches: net name -> list of {inst/pin x y}, as in 1.3
set pins {}
proc load_net {name} {
  global pins
  if {[dict exists $pins $name]} return
  dict set pins $name {}
  set net [find_net $name]
  if {$net eq ""} return
  foreach iterm [$net getITerms] {
    dict lappend pins $name [list "[sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" \
      {*}[centre [$iterm getBBox]]]
  }
}
foreach edit $edits {
  if {[lindex $edit 0] eq "connect"} {
    lassign $edit - inst pin before after
    load_net $before
    load_net $after
    set inst [find_inst $inst]
    set iterm [find_iterm $inst $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [sta_name [$net getName]] ne $before} {
      fail "$inst/$pin is not on $before in the start database"
    }
    set key "[sta_name [$inst getName]]/$pin"
    set kept {}
    foreach entry [dict get $pins $before] { if {[lindex $entry 0] ne $key} { lappend kept $entry } }
    dict set pins $before $kept
    dict lappend pins $after [list $key {*}[centre [$iterm getBBox]]]
  } else {
    load_net [lindex $edit 4]
  }
}

# free spares by kind: every input on its group's tie net
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind [spare_kind $name]
  if {$kind eq "" || ![dict exists $kinds $kind]} continue
  set group [lindex [dict get $kinds $kind] 1]
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [tie_net_name $name $group]} { set tied 0 }
  }
  if {!$tied} continue
  lassign [centre [$inst getBBox]] x y
  dict lappend free $kind [list $name $x $y]
}

# gates in the file's order, each with its nets
set gates {}
set gate_nets {}
foreach edit $edits {
  if {[lindex $edit 0] ne "gate"} continue
  lassign $edit - gate kind pin net
  if {![dict exists $kinds $kind]} { fail "gate $gate: no spare kind $kind in $eco4_module_file" }
  dict set gates $gate $kind
  dict lappend gate_nets $gate [list $pin $net]
}

set out [open $::env(CLAIM_OUT) w]
puts $out "# Claimed spares of release 1.4, written by flow/eco4/query.tcl from flow/eco4/fix.tsv on the"
puts $out "# 1.3 final database: for each gate the free spare of its kind nearest to its nets (um, the sum"
puts $out "# of Manhattan distances from the spare's centre to each net's nearest pin)."
puts $out "gate\tkind\tspare\tmaster\tx_um\ty_um\tdistance_um\tnets"
set claimed {}
dict for {gate kind} $gates {
  set best ""
  foreach candidate [dict get $free $kind] {
    lassign $candidate name x y
    if {[dict exists $claimed $name]} continue
    set total 0.0
    set parts {}
    foreach pin_net [dict get $gate_nets $gate] {
      lassign $pin_net pin net
      set nearest ""
      foreach other [dict get $pins $net] {
        lassign $other - px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest eq "" || $d < $nearest} { set nearest $d }
      }
      if {$nearest eq ""} continue
      set total [expr {$total + $nearest}]
      lappend parts [format "%s=%s:%.2f" $pin $net $nearest]
    }
    if {$best eq "" || $total < [lindex $best 1] - 1e-9} { set best [list $name $total $x $y $parts] }
  }
  if {$best eq ""} { fail "gate $gate: no free spare of kind $kind" }
  lassign $best name total x y parts
  dict set claimed $name $gate
  # the gate's own pins join its nets for the gates after it
  foreach pin_net [dict get $gate_nets $gate] {
    lassign $pin_net pin net
    dict lappend pins $net [list "$name/$pin" $x $y]
  }
  set master [[[find_inst $name] getMaster] getName]
  puts $out [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.2f\t%s" $gate $kind $name $master $x $y $total [join $parts " "]]
  puts "eco4 query: $gate ($kind) takes $name at ([format %.2f $x], [format %.2f $y]), [format %.2f $total] um: [join $parts { }]"
}
close $out
puts "eco4 query: [dict size $claimed] spares claimed of [llength [dict get $free nor2]] free NOR2 and [llength [dict get $free inv1]] free INVx1"
puts "stage time: [expr {[clock seconds] - $stage_start}] s"

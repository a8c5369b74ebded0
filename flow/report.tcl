# Placement report: slack per clock and corner, area, cell counts, layout picture
source flow/common.tcl
load_checkpoint 7_repair.odb
read_constraints
set_parasitics
estimate_parasitics -placement

set block [ord::get_db_block]
set out [open $stage_dir/report.txt w]
proc line {text} { puts $text; puts $::out $text }

line [slack_table]

# area and utilization, taps and macros included
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / [$block getDbUnitsPerMicron] ** 2}]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu ** 2}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match SDF* $name] || [string match DFF* $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind clock_gate
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffer
  } elseif {[string match INV* $name]} {
    set kind inverter
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[lookup $areas $kind] + $area}]
  if {$kind ni {macro tap}} {
    dict incr counts cells
    if {[string match *_SL $name]} { dict incr counts slvt }
  }
}
set used [tcl::mathop::+ {*}[dict values $areas]]
line ""
line [format "die %.2f x %.2f um, core %.2f x %.2f um, core area %.0f um2" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
line [format "utilization %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $used / $core_area}]]
foreach kind {logic buffer inverter flop clock_gate tap macro} {
  line [format "%-11s %7d %10.1f um2" $kind [lookup $counts $kind] [lookup $areas $kind]]
}
line [format "standard cells %d, SLVT %d (%.1f%%)" [dict get $counts cells] [lookup $counts slvt] \
  [expr {100.0 * [lookup $counts slvt] / [dict get $counts cells]}]]
close $out

# layout picture, supply grid hidden
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $stage_dir/placed.png
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $stage_dir/placed_small.png

save_checkpoint 8_report.odb

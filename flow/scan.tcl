# Scan flop substitution, ahead of placement so that timing sees the scan mux
source flow/common.tcl
load_checkpoint 3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> base suffix]} continue
  if {![dict exists $scan_swap $base]} {
    if {[regexp {^(DFF|DHL|DLL)} $base]} { lappend left [$inst getName] }
    continue
  }
  set twin [$db findMaster [dict get $scan_swap $base]$suffix]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set group [$inst getGroup]

  set scan [odb::dbInst_create $block $twin ${name}_scan]
  foreach pin {CLK D QN VDD VSS} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$scan findITerm QN] connect $output
  }
  # Until the chains are stitched, SI takes the flop's own output: the shift path then
  # gets hold repair like a short chain link, and no input floats.
  [$scan findITerm SI] connect $output
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  if {$group ne "NULL"} { $group addInst $scan }
  incr swapped
}

puts "scan flops substituted: $swapped"
if {[llength $left]} {
  puts "flops without a scan twin: [llength $left], first [lrange $left 0 9]"
}
global_connect
check_supplies
report_design_area
save_checkpoint 4_scan.odb

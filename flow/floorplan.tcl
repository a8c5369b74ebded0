# Floorplan: outline, macros, pins, lane regions, taps
source flow/common.tcl

read_platform
read_libraries
read_verilog $stage_dir/synth/$design.v
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# Core size from the netlist, with every flop at the area of its scan twin, since scan
# substitution comes before the first placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> base suffix] && [dict exists $scan_swap $base]} {
    set master [$db findMaster [dict get $scan_swap $base]$suffix]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Taps add about one cell every tap distance in each row.
set tap [$db findMaster $tap_master]
set tap_density [expr {[um [$tap getWidth]] / $tap_distance}]
set core_area [expr {($cell_area + $macro_area) / ($target_utilization - $tap_density)}]
set site_width 0.054
set row_height 0.27

# The die, not the core, is 3:2, since the LEF outline that integration sees is the die. The
# core keeps the margin on every side, so its own ratio comes out slightly over 1.5.
set margin $core_margin
set die_height [expr {(5 * $margin + sqrt(25 * $margin ** 2 - 6 * (4 * $margin ** 2 - $core_area))) / 3}]
set core_height [expr {floor(($die_height - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [expr {round(($die_height * $aspect_ratio - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.3f x %.3f um (%.4f)" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

set x0 $margin
set y0 $margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl
set_parasitics

# Macros by master and hierarchy
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# place_macro puts the M4 pins on tracks (0.048 um in y); round inward so the macro stays
# inside the core.
proc place {inst x y orient} {
  set height [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
  set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
  if {$y + $height > $::y1} { set y [expr {floor(($::y1 - $height) / 0.048 + 1e-6) * 0.048}] }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc size {master} {
  set cell [[ord::get_db] findMaster $master]
  list [um [$cell getWidth]] [um [$cell getHeight]]
}
lassign [size fakeram_256x64] bank_width bank_height
lassign [size fakeregfile_64x64] cir_width cir_height
lassign [size fakeregfile_32x46] buffer_width buffer_height

# History banks: four mirrored pairs per row over the eastern span, pins facing a shared
# channel. Banks 0 to 7 stand along the south edge, 8 to 15 along the north edge.
set banks [find_macros fakeram_256x64 {(^|\.)u_hist\.}]
if {[llength $banks] != 16} { fail "expected 16 history banks, found [llength $banks]" }
set pair_width [expr {2 * $bank_width + $bank_channel}]
set pair_gap [expr {($bank_row_span - 4 * $pair_width) / 3.0}]
set bank_x0 [expr {$x1 - $bank_row_span}]
foreach bank $banks {
  if {![regexp {bank[^0-9]*([0-9]+)} [$bank getName] -> index]} { fail "no bank index in [$bank getName]" }
  set pair [expr {($index % 8) / 2}]
  set x [expr {$bank_x0 + $pair * ($pair_width + $pair_gap)}]
  if {$index % 2} {
    set x [expr {$x + $bank_width + $bank_channel}]
    set orient R0
  } else {
    set orient MY
  }
  set y [expr {$index < 8 ? $y0 : $y1 - $bank_height}]
  place $bank $x $y $orient
}

# The band between the bank rows
set band_y0 [expr {$y0 + $bank_height + 2 * $macro_keepout}]
set band_y1 [expr {$y1 - $bank_height - 2 * $macro_keepout}]

# Tracker state RAM against the east edge, at the south end of the band; the timing port
# pins take the east edge above it.
set tracker_ram [find_macros fakeram_256x64 {(^|\.)u_track\.}]
if {[llength $tracker_ram] != 1} { fail "expected one tracker RAM, found [llength $tracker_ram]" }
place $tracker_ram [expr {$x1 - $bank_width}] $band_y0 R0
set tmg_y0 [expr {$band_y0 + $bank_height + $macro_keepout}]

# CIR ping-pong buffers in the band, west of the history unit, pins facing west
set cir_buffers [find_macros fakeregfile_64x64 {(^|\.)u_comb\.}]
if {[llength $cir_buffers] != 2} { fail "expected two CIR buffers, found [llength $cir_buffers]" }
set band_middle [expr {($band_y0 + $band_y1) / 2}]
set cir_x [expr {$bank_x0 - $cir_width - 2 * $macro_keepout}]
set cir_y [expr {$band_middle - $cir_height - $macro_keepout}]
foreach buffer $cir_buffers {
  place $buffer $cir_x $cir_y R0
  set cir_y [expr {$cir_y + $cir_height + 2 * $macro_keepout}]
}

# Lane clusters down the west edge, lane 0 at the north. Each holds the lane's pins,
# receiver, elastic buffer and read side, so both ends of its Gray buses stay close.
lassign $lane_cluster cluster_width cluster_height
set slot [expr {$core_height / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set top [expr {$y1 - $lane * $slot - ($slot - $cluster_height) / 2}]
  set cluster($lane) [list $x0 [expr {$top - $cluster_height}] [expr {$x0 + $cluster_width}] $top]
}

set buffers [find_macros fakeregfile_32x46 {^u_eb[0-9]}]
if {[llength $buffers] != 4} { fail "expected four elastic buffers, found [llength $buffers]" }
foreach buffer $buffers {
  regexp {^u_eb([0-9])} [$buffer getName] -> lane
  lassign $cluster($lane) cx0 cy0 cx1 cy1
  place $buffer [expr {$cx1 - $buffer_width - $macro_keepout}] [expr {($cy0 + $cy1 - $buffer_height) / 2}] R0
}

check_macros

# Placement regions for the lane clusters, west of each elastic buffer and its keep-out.
# The keep-outs are rows cut by tapcell, not placement blockages: the global placer counts
# every blockage of the core into each region and gets a negative free area (GPL-0304).
foreach lane {0 1 2 3} {
  set region [odb::dbRegion_create $block lane_cluster$lane]
  lassign $cluster($lane) cx0 cy0 cx1 cy1
  set cx1 [expr {$cx1 - $buffer_width - 2 * $macro_keepout}]
  set cx1 [expr {$x0 + round(($cx1 - $x0) / $site_width) * $site_width}]
  set cy0 [expr {$y0 + round(($cy0 - $y0) / $row_height) * $row_height}]
  set cy1 [expr {$y0 + round(($cy1 - $y0) / $row_height) * $row_height}]
  lassign [lmap value [list $cx0 $cy0 $cx1 $cy1] {expr {round($value * $dbu)}}] cx0 cy0 cx1 cy1
  odb::dbBox_create $region $cx0 $cy0 $cx1 $cy1
  set group($lane) [odb::dbGroup_create $region lane_cluster$lane]
}
set pattern "^u_([join $lane_groups |])_?(\[0-3\])\[./\]"
set members {0 0 0 0}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp $pattern [$inst getName] -> unit lane]} {
    $group($lane) addInst $inst
    lset members $lane [expr {[lindex $members $lane] + 1}]
  }
}
puts "lane cluster members: $members"
if {0 in $members} { fail "a lane cluster has no cells" }

# Pins: lanes west, timing port east, AHB-Lite and report north, core clock, reset and scan south
set east {}
set ahb {}
set report {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^lane_[a-z_]+?([0-3])(\[|$)} $name -> lane]} {
    lappend lane_pins($lane) $name
  } elseif {[string match tmg_* $name]} {
    lappend east $name
  } elseif {[string match ahb_* $name] || $name eq "hclk"} {
    lappend ahb $name
  } elseif {[string match rpt_* $name]} {
    lappend report $name
  } elseif {[regexp {^(core_clk|core_rst_n|scan_)} $name]} {
    lappend south $name
  } else {
    fail "port $name has no side"
  }
}
foreach lane {0 1 2 3} {
  lassign $cluster($lane) cx0 cy0 cx1 cy1
  set_io_pin_constraint -pin_names $lane_pins($lane) -region left:[expr {$cy0 + 1}]-[expr {$cy1 - 1}]
}
set north_split [expr {$x0 + 0.55 * ($bank_x0 - $x0)}]
set_io_pin_constraint -pin_names $ahb -region top:[expr {$x0 + 2}]-$north_split
set_io_pin_constraint -pin_names $report -region top:$north_split-[expr {$bank_x0 - 2}]
set_io_pin_constraint -pin_names $east -region right:$tmg_y0-[expr {$band_y1 - 1}]
set_io_pin_constraint -pin_names $south -region bottom:[expr {$x0 + $cluster_width}]-[expr {$bank_x0 - 2}]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -corner_avoidance 2 -min_distance 0.2

# Taps and end caps; rows stop a keep-out short of every macro, which is the keep-out
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

report_design_area
save_checkpoint 2_floorplan.odb

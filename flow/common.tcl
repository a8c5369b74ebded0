# Shared setup of the OpenROAD stages
source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]

set stage_dir $::env(STAGE_DIR)
set stage_start [clock seconds]

proc read_platform {} {
  global tech_lef cell_lefs lef_dir macro_masters
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach master $macro_masters { read_lef $lef_dir/$master.lef }
}

# Slow and fast corners in every session, macros at their typical view in both
proc read_libraries {{corners {ss ff}}} {
  global macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libs [string toupper $corner] {L SL}] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_checkpoint {name {corners {ss ff}}} {
  global stage_dir
  read_libraries $corners
  read_db $stage_dir/$name
}

# The flow leaves scan_en free, so clock gates and shift paths stay timed; the hand-off
# views hold it as sign-off does. A query in the SDC that finds nothing stops the stage.
proc read_constraints {{mode func} {scan_en_free 1}} {
  if {$scan_en_free} { set ::scan_en_free 1 }
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::unchecked_QUERY {*}$args]
      if {![llength $found]} { error "SDC query matches nothing: QUERY $args" }
      return $found
    }]
  }
  set failed [catch { read_sdc constraints/$mode.sdc } message]
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$failed} { fail "constraints/$mode.sdc: $message" }
}

proc set_parasitics {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  # The platform's clock wire estimate (51 ohm/um) is far above that of M4 and M5, which
  # carry most of the tree.
  set_wire_rc -clock -layers {M4 M5}
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Clock port behind a net, through clock gates and buffers, and whether a gate was passed
proc clock_source {net} {
  set gated 0
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [list [[lindex $bterms 0] getName] $gated] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    } else {
      set gated 1
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [list "" $gated]
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Every supply pin of every instance must sit on a supply net.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { fail "$open supply pins unconnected" }
}

# Endpoints without a timing check, or paths that nothing constrains
proc check_constrained {} {
  sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
  set found [string trim $text]
  if {$found ne ""} {
    puts $found
    fail "check_setup reports problems"
  }
  sta::with_output_to_variable text { report_checks -unconstrained -path_delay max -format end -group_path_count 20 }
  if {[regexp {unconstrained} $text]} {
    puts $text
    fail "unconstrained paths"
  }
}

# Macros on the manufacturing grid, inside the core, apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set bad 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isFixed]} { puts "macro not fixed: $name"; incr bad }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { puts "macro off grid: $name"; incr bad }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro outside the core: $name"
      incr bad
    }
    foreach {other rect} $boxes {
      if {[$box xMin] < [lindex $rect 2] && [lindex $rect 0] < [$box xMax] && [$box yMin] < [lindex $rect 3] && [lindex $rect 1] < [$box yMax]} {
        puts "macros overlap: $name $other"
        incr bad
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$bad} { fail "$bad macro placement errors" }
}

proc lookup {values key} { expr {[dict exists $values $key] ? [dict get $values $key] : 0} }

# Worst and total negative slack for each capturing clock, corner and check
proc slack_table {{corners {ss ff}}} {
  set lines [list [format "%-10s %-6s %-5s %10s %12s %9s" clock corner check "WNS (ps)" "TNS (ps)" failing]]
  foreach corner $corners {
    foreach check {max min} {
      set worst {}
      set total {}
      set failing {}
      foreach end [find_timing_paths -path_delay $check -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
        set clock [get_property $end endpoint_clock]
        set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
        set slack [get_property $end slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} { dict set worst $clock $slack }
        if {$slack < 0} {
          dict incr failing $clock
          dict set total $clock [expr {[lookup $total $clock] + $slack}]
        }
      }
      foreach clock [lsort [dict keys $worst]] {
        lappend lines [format "%-10s %-6s %-5s %10.1f %12.1f %9d" $clock $corner [expr {$check eq "max" ? "setup" : "hold"}] \
          [dict get $worst $clock] [lookup $total $clock] [lookup $failing $clock]]
      }
    }
  }
  join $lines \n
}

# Clock arrival spread at every register and macro clock pin, per clock: late (SS) with
# max, early (FF) with min
proc clock_spread {side} {
  set corner [expr {$side eq "max" ? "ss" : "ff"}]
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
      set arrival [get_property $pin arrival_${side}_rise]
      dict lappend arrivals [get_name $clock] $arrival
    }
  }
  set lines [list [format "%-10s %-6s %7s %9s %9s %9s %9s" clock corner sinks "min (ps)" "mean" "max" "spread"]]
  dict for {clock values} $arrivals {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
  }
  join $lines \n
}

proc save_checkpoint {name} {
  global stage_dir stage_start
  write_db $stage_dir/$name
  puts "stage time: [expr {[clock seconds] - $stage_start}] s"
}

# Extraction of the routed wires. The technology LEF gives the cuts no resistance, so they
# get the values that sign-off's extraction uses (ohm). Extraction drops the router's patches
# from the database, so a session that extracts saves no database afterwards.
proc extract_routed {spef {corners {ss ff}}} {
  global platform_dir cut_resistance
  dict for {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  if {[llength $corners]} { read_corner_spef $spef }
}

# The kit has one rule set, and extraction annotates only the first corner of a session, so
# the SPEF is read into each.
proc read_corner_spef {spef {corners {ss ff}}} {
  foreach corner $corners { read_spef -corner $corner $spef }
}

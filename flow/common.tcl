# Shared setup of the OpenROAD stages
source flow/settings.tcl
set_thread_count $threads

set stage_dir $::env(STAGE_DIR)
set stage_start [clock seconds]

proc read_platform {} {
  global tech_lef cell_lefs lef_dir macro_masters
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach master $macro_masters { read_lef $lef_dir/$master.lef }
}

# Slow and fast corners in every session, macros at their typical view in both
proc read_libraries {} {
  global macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib [concat [cell_libs [string toupper $corner] {L SL}] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_checkpoint {name} {
  global stage_dir
  read_libraries
  read_db $stage_dir/$name
}

# The flow leaves scan_en free, so clock gates and shift paths stay timed.
# A query in the SDC that finds nothing stops the stage.
proc read_constraints {{mode func}} {
  set ::scan_en_free 1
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
  # The platform's clock wire estimate (51 ohm/um) is far above M5's.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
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

proc save_checkpoint {name} {
  global stage_dir stage_start
  write_db $stage_dir/$name
  puts "stage time: [expr {[clock seconds] - $stage_start}] s"
}

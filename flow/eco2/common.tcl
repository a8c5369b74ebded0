# Release 1.2: parts shared by the threshold-swap sessions. Sourced after flow/common.tcl.
source flow/eco2/settings.tcl

# One corner a session, as in the 1.1 ECO, so that the port budgets count from that corner's
# mean clock arrival. The RVT Liberty joins the released flavours here only.
proc eco2_load {database corner mode spef} {
  global platform_dir macro_libs eco2_vts eco2_rvt_lef
  source $platform_dir/liberty_suppressions.tcl
  define_corners $corner
  foreach lib [concat [cell_libs [string toupper $corner] $eco2_vts] $macro_libs] {
    read_liberty -corner $corner $lib
  }
  read_db $database
  # the RVT masters, unless the database already holds them
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} { read_lef $eco2_rvt_lef }
  set_parasitics
  read_spef -corner $corner $spef
  set ::clock_tree_built 1
  # sign-off's view of each mode: scan_en held by case analysis. A session that swaps before it
  # times passes mode "" and reads them after the swaps (eco2_constraints).
  if {$mode ne ""} { read_constraints $mode 0 }
}

# The port budgets count from the register clock pin nearest the mean clock arrival, which the
# swapped sinks' pin capacitance can move: a session that judges the swapped database reads
# the constraints after the swaps, as sign-off does on the final database.
proc eco2_constraints {mode} {
  read_constraints $mode 0
}

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} { return $vt }
  return ""
}
proc with_flavour {master vt} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master "_ASAP7_75t_$vt" name
  return $name
}

# The database escapes the brackets of bus bits in instance names; the timer does not. Swap
# lists and kept cells carry the timer's names.
proc sta_name {name} { string map {"\\\[" "\[" "\\\]" "\]"} $name }
proc odb_name {name} { string map {"\[" "\\\[" "\]" "\\\]"} $name }

proc is_sequential {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]
}

# Cells whose threshold stays as in 1.1, with the reason, as a dict name -> reason:
# - the clock network: every cell from a clock port to the register clock pins, buffers,
#   inverters, gates and muxes alike; the sinks' clock pins are not part of it;
# - synchronizer flops (stage1_q, stage2_q): their resolution time depends on the threshold;
# - the Gray pointer paths: the pointer flops and every cell from them to the first
#   synchronizer stage, whose delay and spread the own checks bound.
proc kept_cells {} {
  set block [ord::get_db_block]
  set kept [dict create]
  # clock network, from each clock port through every non-register cell
  foreach port {core_clk hclk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { fail "clock port $port missing" }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[[$inst getMaster] isBlock]} continue
          # a register's clock pin ends the network; a clock gate passes it on
          if {[is_sequential $master] && ![string match ICG* $master]} continue
          if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
          if {[dict exists $kept [$inst getName]]} continue
          dict set kept [$inst getName] "clock network"
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
      set nets $next
    }
  }
  # synchronizer flops and Gray pointer flops
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {\.stage[12]_q} $name]} {
      dict set kept $name "synchronizer"
    } elseif {[regexp {^u_eb[0-3]\.(wr|rd)_gray_q} $name]} {
      dict set kept $name "Gray pointer"
    }
  }
  # the cells between the pointer flops and the first synchronizer stage, found backwards
  # from each first stage's data pin
  foreach inst [$block getInsts] {
    if {![regexp {^u_eb[0-3]\.u_(wr|rd)_sync\.stage1_q} [$inst getName]]} continue
    set nets [list [[$inst findITerm D] getNet]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} continue
          set driver [$iterm getInst]
          set master [[$driver getMaster] getName]
          if {[[$driver getMaster] isBlock] || [is_sequential $master]} continue
          if {[dict exists $kept [$driver getName]]} continue
          dict set kept [$driver getName] "Gray pointer"
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
          }
        }
      }
      set nets $next
    }
  }
  set names {}
  dict for {name reason} $kept { dict set names [sta_name $name] $reason }
  return $names
}

# swaps file: instance, 1.1 master, new master, pass
proc read_swaps {file} {
  set swaps {}
  set f [open $file]
  while {[gets $f line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    lassign [split $line \t] name old new pass
    dict set swaps $name [list $old $new $pass]
  }
  close $f
  return $swaps
}

proc write_swaps {file swaps} {
  set f [open $file w]
  puts $f "# instance\t1.1 master\tnew master\tpass (written by flow/eco2)"
  foreach name [lsort [dict keys $swaps]] {
    puts $f [join [concat [list $name] [dict get $swaps $name]] \t]
  }
  close $f
}

# the swaps of a file, made in the timer (replace_cell), each checked against its 1.1 master
proc apply_swaps {swaps} {
  dict for {name entry} $swaps {
    lassign $entry old new
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    if {$master ne $old} { fail "$name is $master, the swap list expects $old" }
    replace_cell $inst $new
  }
}

proc eco2_leakage {file} {
  set table {}
  set f [open $file]
  while {[gets $f line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line \t] cell nw
    dict set table $cell $nw
  }
  close $f
  return $table
}

# endpoint, slack (ps) and the endpoint's clock, one line each
proc endpoint_slacks {check file} {
  set out [open $file w]
  foreach end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    puts $out "[get_full_name [get_property $end endpoint]]\t[get_property $end slack]\t$clock"
  }
  close $out
}

# Spare cells and their ties, dumped for scripts/spares_check.py
source flow/settings.tcl

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/eco3/final/$design.odb"}]
set dump [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/checks_eco3/spares.tsv"}]
if {![file exists $database]} { fail "no database $database" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no block" }
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  format %.4f [expr {double($value) / $::dbu}]
}

proc box_line {tag box} {
  return [join [list $tag [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
}

# Clock network
# Same walk as the kept cells of release 1.2: every cell from a clock port up to the register
# clock pins, with a clock gate passed through its CLK pin only.
set clock_cells [dict create]
foreach port {core_clk hclk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "clock port $port missing" }
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} continue
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
        if {[dict exists $clock_cells [$inst getName]]} continue
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
}

file mkdir [file dirname $dump]
set out [open $dump w]
puts $out "# spare cell dump of $database (scripts/spares.tcl)"
puts $out "units\t$dbu"
puts $out [box_line die [$block getDieArea]]
puts $out [box_line core [$block getCoreArea]]

# Instances
# We count filler per master instead of listing it, since half a million lines would tell the
# check nothing.
set fill {}
set masters {}
set special {}
set inst_lines 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $master_name]} {
    dict incr fill $master_name
    continue
  }
  set name [$inst getName]
  if {[string match spare_* $name]} {
    set class [expr {[regexp {_tie[0-9]+$} $name] ? "tie" : "spare"}]
    lappend special $inst
  } elseif {[$master isBlock]} {
    set class macro
  } elseif {[string match TAPCELL* $master_name]} {
    set class tap
  } elseif {[dict exists $clock_cells $name]} {
    set class clocknet
  } else {
    set class function
  }
  if {![dict exists $masters $master_name]} {
    dict set masters $master_name [list [microns [$master getWidth]] [microns [$master getHeight]]]
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  puts $out [join [list inst $name $master_name $x $y $class [$inst getPlacementStatus] [$inst isDoNotTouch]] \t]
  incr inst_lines
}
dict for {master_name size} $masters {
  puts $out [join [concat master $master_name $size] \t]
}
dict for {master_name count} $fill {
  puts $out "fill\t$master_name\t$count"
}

# Spare and tie pins
set nets {}
set pin_lines 0
foreach inst $special {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set net_name -
    if {$net ne "NULL"} {
      set net_name [$net getName]
      dict set nets $net_name $net
    }
    puts $out [join [list pin [$inst getName] [$mterm getName] [$mterm getIoType] $net_name] \t]
    incr pin_lines
  }
}

# Every pin of the nets that they touch
set net_lines 0
dict for {net_name net} $nets {
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  puts $out "net\t$net_name\t[expr {[llength $iterms] + [llength $bterms]}]"
  foreach iterm $iterms {
    set mterm [$iterm getMTerm]
    puts $out [join [list netpin $net_name [[$iterm getInst] getName] [$mterm getName] [$mterm getIoType]] \t]
  }
  foreach bterm $bterms {
    puts $out [join [list netport $net_name [$bterm getName] [$bterm getIoType]] \t]
  }
  incr net_lines
}

puts $out "end\t$inst_lines\t$pin_lines\t$net_lines"
close $out
puts "spares dump: $inst_lines instances, [llength $special] spares and ties, $pin_lines pins, $net_lines nets,\
  [tcl::mathop::+ 0 {*}[dict values $fill]] filler cells, [dict size $clock_cells] clock network cells -> $dump"

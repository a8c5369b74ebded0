# Release 1.4: parts shared by the stage's sessions. Sourced after flow/common.tcl.
source flow/eco4/settings.tcl

proc sta_name {name} { string map {"\\\[" "\[" "\\\]" "\]"} $name }
proc odb_name {name} { string map {"\[" "\\\[" "\]" "\\\]"} $name }

# the fix file: a list of {connect inst pin before after} and {gate name kind pin net}
proc read_fix {path} {
  set edits {}
  set file [open $path]
  set count 0
  while {[gets $file line] >= 0} {
    incr count
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [split $line "\t"]
    set kind [lindex $fields 0]
    if {!(($kind eq "connect" || $kind eq "gate") && [llength $fields] == 5)} {
      close $file
      fail "$path:$count: line not understood: $line"
    }
    lappend edits $fields
  }
  close $file
  if {![llength $edits]} { fail "$path holds no edit" }
  return $edits
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [odb_name $name]]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
  if {$inst eq "NULL"} { fail "no instance $name" }
  return $inst
}

# a net of the database, or "" when there is none of that name
proc find_net {name} {
  set net [[ord::get_db_block] findNet [odb_name $name]]
  if {$net eq "NULL"} { set net [[ord::get_db_block] findNet $name] }
  if {$net eq "NULL"} { return "" }
  return $net
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
  return $iterm
}

# a spare's kind from its name, spare_<region>_<nn>_<kind>
proc spare_kind {name} {
  if {[regexp {^spare_[a-z0-9]+_[0-9]{2}_([a-z0-9]+)$} $name -> kind]} { return $kind }
  return ""
}

# the tie net of a spare's group: spare_<region>_<nn>_tie<group>_net
proc tie_net_name {spare group} {
  regsub {_[a-z0-9]+$} $spare "_tie${group}_net" name
  return $name
}

# kind -> {master group} from the 1.3 module composition
proc read_modules {path} {
  set kinds {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign [split $line "\t"] kind master group
    dict set kinds $kind [list $master $group]
  }
  close $file
  return $kinds
}

# the claimed spares: gate -> spare name, from a claim file of flow/eco4/query.tcl
proc read_claims {path} {
  set claims {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "gate"} continue
    dict set claims [lindex $fields 0] [lindex $fields 2]
  }
  close $file
  if {![dict size $claims]} { fail "$path claims no spare" }
  return $claims
}

# Hand-off views of one corner (Liberty, SPEF) or one mode (SDC), each in its own session
source flow/common.tcl
set view $::env(VIEW)
set final $stage_dir/final
set handoff $stage_dir/handoff
file mkdir $handoff

# Only this corner's Liberty is loaded: with several corners in one session, every view
# gets the slow corner's clock-to-output.
source $platform_dir/liberty_suppressions.tcl
set corner [expr {$view in {func shift} ? "ss" : $view}]
foreach lib [concat [cell_libs [string toupper $corner] {L SL}] $macro_libs] { read_liberty $lib }
read_db $final/$design.odb
set_parasitics
set ::clock_tree_built 1

if {$view in {func shift}} {
  read_constraints $view 0
  write_sdc -no_timestamp $handoff/${design}_$view.sdc
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $handoff/${design}_$view.spef

  # The timing model is written without driving cells, since write_timing_model would
  # count the clock port's driver into every arc.
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  read_sdc constraints/func.sdc
  write_timing_model -library_name ${design}_$view $handoff/${design}_$view.lib

  if {$view eq "ss"} { write_abstract_lef -bloat_occupied_layers $handoff/$design.lef }
}
puts "stage time: [expr {[clock seconds] - $stage_start}] s"

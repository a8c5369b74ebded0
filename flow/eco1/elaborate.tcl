# Generic gates of an RTL before technology mapping, for the ECO's comparison of two releases.
# Before ABC the unchanged logic comes out gate for gate the same, which the mapped netlists
# do not: ABC restructures the whole flat design when any cone changes.
yosys -import
source flow/settings.tcl

foreach lib [concat [cell_libs SS $synth_vts] $macro_libs] { read_liberty -lib $lib }
set blackbox_args {}
foreach master $macro_masters { lappend blackbox_args --blackboxed-module $master }
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$blackbox_args -f $::env(FILELIST)
hierarchy -check -top $design

synth -flatten -top $design -run :fine
synth -top $design -noabc -run fine:check
splitnets
yosys rename -wire t:\$_*DFF* t:\$_*DFFE* t:\$_SDFF* t:\$_*DLATCH*
opt_clean
write_json $::env(OUT)

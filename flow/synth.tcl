# Synthesis, flat, mapped for delay at the core clock
yosys -import
source flow/settings.tcl

set out $::env(STAGE_DIR)/synth
file mkdir $out
set filelist $::env(FILELIST)

set libs [concat [cell_libs SS $synth_vts] $macro_libs]
set seq_lib [lsearch -inline [cell_libs SS [lindex $synth_vts 0]] *SEQ*]
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# cells that the RTL instantiates (clock gates, macros) stay black boxes
foreach lib $libs { read_liberty -lib $lib }
set blackbox_args {}
foreach master $macro_masters { lappend blackbox_args --blackboxed-module $master }
set parameters {}
if {$::env(NUM_PATHS) ne ""} { lappend parameters -G NUM_PATHS=$::env(NUM_PATHS) }
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$parameters {*}$blackbox_args -f $filelist
hierarchy -check -top $design

synth -flatten -top $design -run :fine
synth -top $design -noabc -run fine:check

# register names from the RTL, one bit each, for equivalence and constraints
splitnets
yosys rename -wire t:\$_*DFF* t:\$_*DFFE* t:\$_SDFF* t:\$_*DLATCH*
opt_clean

# The adder map of the platform is left out: ABC builds faster adders from gates.
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_[lindex $synth_vts 0]"
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib [cell_libs SS $synth_vts] { lappend liberty_args -liberty $lib }
abc -D $synth_period_ps {*}$liberty_args {*}$dont_use_args -constr $constraints \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf BUFx2_ASAP7_75t_[lindex $synth_vts 0] A Y
opt_clean

tee -o $out/check.txt check -mapped -assert
set stat_args {}
foreach lib $libs { lappend stat_args -liberty $lib }
tee -o $out/stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/$design.v

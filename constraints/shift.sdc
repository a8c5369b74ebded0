# Tumen-BTP scan shift mode (ps, fF)

# one scan clock on every clock port
create_clock -name scan_clk -period 10000 [get_ports {core_clk hclk lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source constraints/common.sdc

# The shift value goes on the scan flops' SE pins and not on scan_en, which also drives the
# SE pins of the ICG clock gates: OpenSTA passes no clock edge through an ICG whose SE is
# held at 1, and every register behind a gate would go untimed.
set scan_flop_enables {}
foreach pin [get_pins -of_objects [get_cells * -filter "ref_name =~ SDFH*"]] {
  if {[get_property $pin lib_pin_name] eq "SE"} { lappend scan_flop_enables $pin }
}
# shift: every scan flop takes its scan input
set_case_analysis 1 $scan_flop_enables

source /opt/signoff/sdc.tcl

# every port at 2 ns from the mean arrival of the scan clock
set scan [at_mean_arrival scan_clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan -max 2000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 2000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

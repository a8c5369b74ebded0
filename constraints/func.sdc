# Tumen-BTP functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name hclk -period 2000 [get_ports hclk]
create_clock -name lane_clk0 -period 4545.45 [get_ports lane_clk0]
create_clock -name lane_clk1 -period 4545.45 [get_ports lane_clk1]
create_clock -name lane_clk2 -period 4545.45 [get_ports lane_clk2]
create_clock -name lane_clk3 -period 4545.45 [get_ports lane_clk3]

set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -setup 136.36 [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
set_clock_uncertainty -hold 8 [all_clocks]

source constraints/common.sdc

# Sign-off holds scan_en low here. The flow sets scan_en_free and leaves it unfixed, so that
# clock gates and shift paths stay timed and get their repair.
if {![info exists ::scan_en_free]} {
  # functional operation: scan enable low
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en switches only between shift and capture, a 10 ns scan cycle apart, in every domain
  set_max_delay 9400 -from [get_ports scan_en]
  # scan_en is static while any clock runs at its functional rate
  set_false_path -hold -from [get_ports scan_en]
}

source /opt/signoff/sdc.tcl

# west: lane data and lock, from each lane clock at the pin
set_input_delay -clock lane_clk0 -max 2000 [get_ports {lane_data0[*] lane_lock0}]
set_input_delay -clock lane_clk0 -min 0 [get_ports {lane_data0[*] lane_lock0}]
set_input_delay -clock lane_clk1 -max 2000 [get_ports {lane_data1[*] lane_lock1}]
set_input_delay -clock lane_clk1 -min 0 [get_ports {lane_data1[*] lane_lock1}]
set_input_delay -clock lane_clk2 -max 2000 [get_ports {lane_data2[*] lane_lock2}]
set_input_delay -clock lane_clk2 -min 0 [get_ports {lane_data2[*] lane_lock2}]
set_input_delay -clock lane_clk3 -max 2000 [get_ports {lane_data3[*] lane_lock3}]
set_input_delay -clock lane_clk3 -min 0 [get_ports {lane_data3[*] lane_lock3}]

# core_clk ports, from the mean arrival at the core registers
set core [at_mean_arrival core_clk]

# east: timing port
set_input_delay {*}$core -max 612 [get_ports {tmg_sf_valid tmg_sf_awv[*] tmg_sf_start[*]}]
set_input_delay {*}$core -min 0 [get_ports {tmg_sf_valid tmg_sf_awv[*] tmg_sf_start[*]}]
set_output_delay {*}$core -max 612 [get_ports {tmg_corr_*}]
set_output_delay {*}$core -min 0 [get_ports {tmg_corr_*}]

# north: report stream
set_input_delay {*}$core -max 376 [get_ports rpt_ready]
set_input_delay {*}$core -min 0 [get_ports rpt_ready]
set_output_delay {*}$core -max 376 [get_ports {rpt_valid rpt_last rpt_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rpt_valid rpt_last rpt_data[*]}]

# south: scan ports, idle in this mode, at 20% of the period
set_input_delay {*}$core -max 188.24 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Each chain's scan_in and scan_out count from the clock of its own chain (chains 0 to 3 on
# the lane clocks, 4 on hclk, 5 to 15 on core_clk), so that no port path leaves its domain.
set scan_chain_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain < 5 ? [lindex $scan_chain_clocks $chain] : "core_clk"}]
  set budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
  set chain_clock [at_mean_arrival $clock]
  set_input_delay {*}$chain_clock -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# north: AHB-Lite
set ahb [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$ahb -max 1000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 1000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# resets: each port is given its own clock at zero delay only so that the synchronizer's
# first stage has a start point; the bound below then replaces the clock's setup check.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock hclk 0 [get_ports ahb_hresetn]
set_input_delay -clock lane_clk0 0 [get_ports lane_rst_n0]
set_input_delay -clock lane_clk1 0 [get_ports lane_rst_n1]
set_input_delay -clock lane_clk2 0 [get_ports lane_rst_n2]
set_input_delay -clock lane_clk3 0 [get_ports lane_rst_n3]
set resets [get_ports {core_rst_n ahb_hresetn lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}]
# Reset ports are asynchronous and enter reset synchronizers: bound the wire, no hold check.
set_max_delay 940 -ignore_clock_latency -from $resets
# asynchronous reset inputs, see the bound above
set_false_path -hold -from $resets

# crossings: Gray pointers and status flags between each lane and the core, bounded both ways
# lane 0 to core: Gray write pointer and lane status into two-flop synchronizers
set_max_delay 940 -ignore_clock_latency -from [get_clocks lane_clk0] -to [get_clocks core_clk]
# core to lane 0: Gray read pointer and handshakes into two-flop synchronizers
set_max_delay 940 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk0]
# lane 1 to core: Gray write pointer and lane status into two-flop synchronizers
set_max_delay 940 -ignore_clock_latency -from [get_clocks lane_clk1] -to [get_clocks core_clk]
# core to lane 1: Gray read pointer and handshakes into two-flop synchronizers
set_max_delay 940 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk1]
# lane 2 to core: Gray write pointer and lane status into two-flop synchronizers
set_max_delay 940 -ignore_clock_latency -from [get_clocks lane_clk2] -to [get_clocks core_clk]
# core to lane 2: Gray read pointer and handshakes into two-flop synchronizers
set_max_delay 940 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk2]
# lane 3 to core: Gray write pointer and lane status into two-flop synchronizers
set_max_delay 940 -ignore_clock_latency -from [get_clocks lane_clk3] -to [get_clocks core_clk]
# core to lane 3: Gray read pointer and handshakes into two-flop synchronizers
set_max_delay 940 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk3]
# hclk to core: configuration request and its held data, captured after synchronization
set_max_delay 940 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# core to hclk: acknowledge, status and counters, held while the request crosses
set_max_delay 940 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]

# the crossings above are asynchronous, so hold between the clocks has no meaning
set_false_path -hold -from [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk}] -to [get_clocks core_clk]
# the crossings above, core side launching
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk}]

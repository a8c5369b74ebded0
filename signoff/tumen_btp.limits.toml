# Tumen-BTP, one flat level: limits from the specification
kind = "block"
kit = "asap7"

# ceiling, twice the planned 50,000 placed instances
cells = 100000

[limits]
ir_drop_pct = 3.0

# worst case for static IR drop: every macro active at its estimated power
[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_64x64 = 3.0, fakeregfile_32x46 = 1.5 }

[routing]
top_layer = "M7"

# Gray pointer buses: every bit within 940 ps from source flop to first synchronizer
[timing]
max_delay_ns = 0.94

# clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.02824]

[[timing.clock]]
name = ["lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3"]
modes = ["func"]
period_ns = 4.54545
uncertainty_ns = [0.008, 0.13636]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

# clock, scan shift mode: one 100 MHz clock on every domain
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# west: lane data and lock, from the lane clock at the pin
[[timing.port]]
name = ["lane_data*", "lane_lock*"]
modes = ["func"]
input_ns = [0.0, 2.0]
against = "pin"

# east: timing port
[[timing.port]]
name = ["tmg_*"]
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

# north: report stream
[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# north: AHB-Lite
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan ports in functional mode, where they carry no data
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# throughput: two samples per core cycle, one update per subfield
[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

[[goal]]
figure = "bench_updates_per_subfield"
min = 1.0

# outline, fixed at RTL freeze: a 3:2 die at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 41403.0

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.497
max = 1.503

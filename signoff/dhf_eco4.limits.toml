# dhf_eco4: limits from the specification, the same as the block's
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power counted for static IR drop, at the slow corner
[power]
corner = "SS"
macro_mw = { fakeram7_64x256 = 1.5, fakeram7_128x64 = 0.8 }

# register port crossings and reset inputs
[timing]
max_delay_ns = 0.678

# core clock, 1.475 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

# configuration clock, asynchronous to clk
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# scan shift, on both clock ports
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.120]

# fabric router on the south edge
[[timing.port]]
name = ["cam_a_*", "cam_b_*", "eye_*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.27]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# register port, against cfg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# clocks, resets and scan pins in the functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# one tile per floor(1400 / lanes) cycles
[[goal]]
figure = "tile_lane_cycles"
value = "bench_tile_cycles * bench_lanes"
max = 1400

[[goal]]
figure = "bench_lanes"
min = 5
max = 8

# outline frozen at RTL freeze: die 314.874 x 224.910 um, 1.4:1, 56% starting utilization
[[goal]]
figure = "die_area_um2"
min = 70817
max = 70819
